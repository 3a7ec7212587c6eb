r07: placed timing within 5% of the period, and its clock tree
==============================================================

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
more than 32 loads, and the floorplan check passed with 17 chains of 1,009 to 1,021 flip-flops (1.2% apart).

Clock tree
----------

The clock tree stage ran with the scripts of run r04 (``clock_balance.tcl`` with an 80 um reach). It bypassed 54
delay buffers and moved 68, 25 and 14 gates in its three passes. Repair found 309 setup and 6,548 hold endpoints,
ended setup at +0.1 ps in its own view and hold at -31.9 ps with 42 hold buffers (RSZ-0064), in 16 minutes.
``timing_report.tcl`` and ``clock_report.tcl`` on the result:

::

    wns_ps -40.9
    tns_ps -176.1
    hold_wns_ps -26.7
    hold_tns_ps -124.9

    clock      sinks        count    min_ps   mean_ps    max_ps   skew_ps
    clk_core   registers    16158     329.1     388.1     554.2     225.1
    clk_core   macros           7     173.3     299.6     456.7     283.4
    clk_ring   registers     1021     194.4     201.4     209.3      14.9

Every unit's registers meet setup within 5.1 ps; the worst setup paths end at the estimate buffers' data inputs
(-40.9 ps) and the worst hold paths at estimate buffer 0's address inputs (-26.7 ps). The macros' clock arrivals
spread over 283 ps, since each joins the input net of the nearest leaf buffer, whatever that net's arrival. Compared
with r04 after its tree (-43.6 ps setup, -131.2 ps hold), the scan-input hold misses are gone; r04's came from the
late gated groups next to ungated ones in a chain.

Global routing
--------------

Global routing (the stage's first step, before its repair) ran with the new ``flow/global_route.tcl``, which keeps half of M2 and 35% of M3 from the global
router (stock: a quarter of every layer), because run r04's first detailed pass left most of its violations on M2.
It needed 15 extra iterations to remove overflow and then reported none:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              714879        358068           50.09%             0 /  0 /  0
    M3             1234566        447274           36.23%             0 /  0 /  0
    M4             1143272        520270           45.51%             0 /  0 /  0
    M5             1207585        175542           14.54%             0 /  0 /  0
    M6              934251        322850           34.56%             0 /  0 /  0
    M7              904201         22621            2.50%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1319854 um

M2 carries 21% less wire than in r04 (358,068 against 454,152 units of demand), M4 24% more, and the total wire grew
by 4%. With global routing parasitics, the stage's timing repair found 689 setup endpoints and began at -306.5 ps,
at the lane accumulators (``stage6_accumulators``), against -40.9 ps after the tree with placement estimates; it had
reached -135.4 ps after 1,418 iterations when the session's work stopped, so the stage did not finish. The gap
between the two estimates is the next thing to read: the detours that the tighter M2 forces, or the global router's
layer resistances, on the lane paths. Whether that is enough room for the detailed router is not known yet: detailed routing was not started in
this session, since its first pass alone took 78 minutes and 41 GB in r04.

``signoff run --only gatesim`` with this run's synthesized netlist and its netlist after the clock tree passed all
36 runs on each (26 minutes), and ``--only size,structure,crossings`` passed on the netlist after the tree.
