r05: placement of the offset unit, tracker and output restructure
=================================================================

This run placed the RTL of commit ``426f4c7`` with the working-tree changes that the next commit holds: the offset
unit's phase takes one more stage (point select and low carry, then the ten-bit add of the top bits) and registers
its Booth digits, the estimate output reads its sine table in quadrant 0 only, and the tracker registers its Horner
addends and the correlation ahead of the CORDIC. ABC's delay target was lowered from 813.8 to 720 ps, since placed
slack in r03 and r04 ran 80 to 150 ps below the slack that ABC mapped for. Scan chains were stitched by the global
placement hook.

The run synthesized 117,980 cells (r04: 119,811) and placed 125,643 instances at 54.9% utilization. The chains came
to 1,003 or 1,004 flip-flops on ``clk_core`` and 1,021 on ``clk_ring``, 1.8% apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - r04, detailed placement
     - -80.9
     - -2.55
   * - r05, global placement
     - -72.1
     - -1.12
   * - r05, detailed placement
     - -74.5
     - -1.34

Worst setup slack per unit after detailed placement (``timing_report.tcl``):

::

    u_pilot_intake          -27.7   1277 registers
    u_offset_unit           -74.5    585 registers
    u_offset_tracker        -42.9   1827 registers
    u_window                 35.0   2192 registers
    u_lane_sequencer          5.3   1150 registers
    gen_lane                 39.6   5284 registers
    u_estimate_output       -30.9   2193 registers

Every lane and window stage meets (worst +39.6 ps, stage 5), and the ramp loop has +44.1 ps. Three causes remain
above the -41 ps target:

* ``u_offset_unit.ramp_low_carry`` (-74.5 ps) still adds three 20-bit values, the ramp's low half, the timing step
  and the symbol phase, before the point select. The last two are constant through a slot and can be added once.
* ``pilot_ready`` (-66.2 ps at global placement) and ``slot_ready`` (-39.5 ps) are gated by the core reset, whose
  net starts at ``u_core_reset.second_stage`` and crosses the die through four buffers before the port gate.
* The tracker CORDIC's x and y adders (-35.0 ps at global placement, -42.9 ps at detailed placement).

SLVT is 11.0% of the cells, and the chain fanout check found no broadcast or issue register above 32 loads.
