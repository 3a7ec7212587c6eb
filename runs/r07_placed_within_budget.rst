r07: placed timing within 5% of the period
==========================================

This run placed the RTL of commit ``eafd60a``, in which each of the estimate output's four symbol phases has a phase
table of its own, so that the stream, symbol and antenna selects follow the tables. The flow settings were those of
r05 and r06. It synthesized 123,018 cells (r06: 118,729; the three added tables account for most of the growth) and
placed 122,965 logic cells, taps aside, in a core of 312.4 x 156.3 um at 54.8% utilization.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - r06, detailed placement
     - -43.5
     - -0.66
   * - r07, global placement
     - -21.3
     - -0.25
   * - r07, detailed placement
     - -23.3
     - -0.36

Worst setup slack per unit after detailed placement:

::

    u_pilot_intake          -11.6   1277 registers
    u_offset_unit           -16.9    677 registers
    u_offset_tracker         -3.3   1828 registers
    u_window                 68.1   2192 registers
    u_lane_sequencer         40.1   1150 registers
    gen_lane                 28.6   5284 registers
    u_estimate_output       -23.3   2193 registers

Worst slack per pipeline stage (``make flow_checks``):

::

    stage0 window        552        175.5
    stage2 window        512        491.1
    stage3 lane          396        160.8
    stage4 lane          972         68.5
    stage5 lane          524         28.6
    stage6 lane          772         74.3
    stage7 lane         1284         86.0
    stage8 lane          420         55.2
    stage9 lane          204         85.3
    stage10 lane         124        130.8
    stage11 lane         172        203.3
    phase loop           164         15.9

The worst path is the estimate output's second rotation stage (-23.3 ps), within the -41 ps that 5% of the period
allows, and no output port is among the 20 worst endpoints. SLVT is 11.0% of the cells, no chain register drives
more than 32 loads, and the floorplan check passed with 17 chains of 1,009 to 1,021 flip-flops (1.2% apart). This
run has not yet gone through the clock tree.
