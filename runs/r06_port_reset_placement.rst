r06: placement with slot-constant carry sums and register-driven core ports
============================================================================

This run placed the RTL of commit ``2db60c0``: the offset unit adds the timing step and the symbol phase once per
change, the core ports are gated by a reset register of their own, and the CORDIC selects its adder operand from a
register. The flow settings were those of r05. It synthesized 118,729 cells; detailed placement holds 119,320 logic
cells (taps aside) at 54.8% utilization, and the chains came to 1,009 or 1,010 flip-flops on ``clk_core`` and 1,021
on ``clk_ring``, 1.2% apart.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - r05, detailed placement
     - -74.5
     - -1.34
   * - r06, global placement
     - -44.5
     - -0.70
   * - r06, detailed placement
     - -43.5
     - -0.66

Worst setup slack per unit after detailed placement:

::

    u_pilot_intake           -5.1   1277 registers
    u_offset_unit           -16.2    677 registers
    u_offset_tracker          5.2   1828 registers
    u_window                 42.3   2192 registers
    u_lane_sequencer         22.2   1150 registers
    gen_lane                 72.5   5284 registers
    u_estimate_output       -43.5   2193 registers

``pilot_ready``, ``slot_ready`` and ``est_valid`` left the list of the 20 worst endpoints, and the ramp carry went
from -74.5 to better than -16.2 ps. Every remaining path over 30 ps ends at ``u_estimate_output.read1_rising`` or
``read1_falling``: the stream and symbol selects, then the antenna select and a 36-load buffer tree, come ahead of
the single phase table, which run r07 addresses. Every lane and window stage meets (worst +72.5 ps, stage 6), and
the ramp loop has +28.0 ps. SLVT is 11.5% of the cells, and no chain register drives more than 32 loads.
