r26: a new layout from the clock tree stage with the SRAM clock buffers placed before balancing
===============================================================================================

Run r26 builds the block again from run r24's placement (RTL of ``be497e8``, synthesis, floorplan and placement
unchanged, as the flow's content stamps found) with the flow of ``fdf9e36``, whose tree stage creates each SRAM's
clock buffer before the gates and port registers are balanced (``079a538``)::

    make route FLOW_THREADS=12
    make eco FLOW_THREADS=12

The machine is r24's (15 cores, 48 GB, 16 GB of swap). The stamp of the tree stage changed, so the tree, global
routing, detailed routing and the ECO stage were redone; r24's results were kept in a copy outside the build folder.

Clock tree
----------

The stage took 11.5 minutes (peak 2.9 GB). ``clock_balance`` moved 84, 29, 16, 15 and 15 gates in five passes
(ungated mean 346 to 356 ps), ``clock_port_balance`` moved 15 and then 1 leaf buffers and read 5 port registers
outside the window after its moves, and ``post_cts`` read the same 5 with the SRAM clocks in place (mean 375.0 ps).
``scan_branch`` gave 3,681 of 17,161 scan inputs a branch buffer, and hold repair met its margin with 2,945 hold
buffers (r24: stopped at -23.4 ps with 499, ``RSZ-0064``).

``checks/cts_timing.txt`` and ``cts_clocks.txt`` (slow corner, placement parasitics, propagated clocks), against
r24:

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r26
   * - Setup WNS
     - -4.2 ps
     - -6.4 ps (pilot intake, TNS -6.4 ps)
   * - Hold WNS
     - -21.5 ps
     - +9.5 ps
   * - ``clk_core`` register arrivals at SS
     - 270.6 to 472.7 ps (mean 378.7)
     - 319.3 to 427.3 ps (mean 375.0)
   * - Port registers outside 40.7 ps of the mean
     - 124 (estimate output 120)
     - 5 (pilot intake 1, estimate output 2, pass-through 2)
   * - SRAM clocks
     - 329.5 to 341.0 ps
     - 321.7 to 333.3 ps, all ahead of the mean; worst SRAM input hold at FF +9.6 ps (window 1)

These are the figures of the tree stage's probe on the same placement (runs/r25_port_groups_eco.rst), now in the
flow's own folder.

Global routing
--------------

``5_1_grt`` took 37.7 minutes at 12 threads (r24: 53.9). Timing repair found 564 setup endpoints and 1,486 hold
endpoints and inserted 295 hold buffers, stopping short of its 10 ps hold margin (``RSZ-0064``, -18.0 ps at lane 0's
``stage11_data[58]`` scan input). No overflow, 1.215 m of wire. From ``checks/grt_timing.txt``::

    wns_ps -9.7        (r24: -38.6)
    tns_ps -11.2       (r24: -545.2)
    hold_wns_ps -16.9  (r24: 0.4)

Detailed routing
----------------

Pin access, then the router's passes at 12 threads::

    pass 1: 19,558 violations
    pass 2:  2,861 violations
    pass 3:  1,791 violations
    pass 4:     37 violations
    pass 5:      0 violations

No violation after five passes, 59 min 24 s of routing, peak 46.3 GB (r24: seven passes, 1 h 8 min, 46.2 GB).
The detailed routing stage with its fill cells took 1 h 4 min. Total wire 0.974 m, most on M4 (270 mm), M6 (238 mm)
and M3 (224 mm).

ECO round
---------

The stage's default round (as in r24: no clock corrections, no slew margin, every net routed again),
``make eco FLOW_THREADS=12``. From ``checks/eco_timing.txt``::

    round 1 before slow setup_wns_ps 0.1 setup_tns_ps 0.0 hold_wns_ps -25.5 hold_tns_ps -330.8
    round 1 before fast setup_wns_ps 169.9 setup_tns_ps 0.0 hold_wns_ps -27.7 hold_tns_ps -2118.6
    round 1 ports_buffered 22 scan_en scan_in[16] scan_in[2] scan_in[5] scan_in[6] scan_out[0] ... scan_out[9]
    round 1 repaired slow setup_wns_ps -0.1 setup_tns_ps -0.1 hold_wns_ps 15.5 hold_tns_ps 0.0
    round 1 repaired fast setup_wns_ps 169.9 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
    round 1 cells_added 1066 cells_changed 39 nets_rerouted 2150
    round 1 nets_rerouted_all 138691
    round 1 routing_violations 0
    round 1 after slow setup_wns_ps 12.7 setup_tns_ps 0.0 hold_wns_ps 17.0 hold_tns_ps 0.0
    round 1 after fast setup_wns_ps 162.8 setup_tns_ps 0.0 hold_wns_ps -6.2 hold_tns_ps -22.1

The routed block read setup +0.1 ps at SS on its extracted parasitics (r24: -42.8 ps), so the tree with its SRAM
clocks in place took most of r24's setup loss away, but hold -25.5 ps at SS and -27.7 ps at FF (r24: -4.2 and
-3.2 ps), the global routing stage's unrepaired hold. The repair met its margins on the estimate (hold +10.0 ps at
FF; 1,066 cells added, 354 of them hold buffers). Routing of all 138,691 nets after the repair, at 12 threads::

    pass 1: 19,544 violations, 21.3 min, peak 47.8 GB
    pass 2:  2,811 violations, 30.6 min
    pass 3:  1,698 violations, 14.9 min
    pass 4:     50 violations,  7.2 min
    pass 5:      4 violations,  1.5 min
    pass 6:      4 violations,  0.5 min
    pass 7:      0 violations,  1.9 min

No violation after seven passes, 1 h 18 min of routing, and the stage took 95 minutes with its extractions. On the
extraction of the result, setup at SS is +12.7 ps (r24's final stage: +6.2 ps) and hold at SS +17.0 ps, but hold at
FF is -6.2 ps (TNS -22.1 ps): routing the hold buffers' nets took 16.2 ps from the repair's estimate at FF, where
r24's round lost 8 ps.

The final stage's report (``checks/final_timing.txt``, the flow's own timing) reads setup +12.7 ps and hold
-3.6 ps, all four misses at the pass-through's first stage (``stage1_data[455]``, ``[507]``, ``[196]``, ``[505]``),
on paths from ``pass_in_data`` pins.

Sign-off, in part
-----------------

No whole sign-off run was made on r26. On the ECO stage's result, ``signoff run signoff/hanoi_chest.toml -j 8 --only
slack,clocks,electrical,routing -D final=5_4_eco --out build/signoff/r26_partial`` read::

    OPEN  electrical   11 of 13 items passed, 568 s
            fail slew/func/SS: 17 pins over; worst u_window1.stage2_read_data[102]$_DFF_P_/SE 0.328 ns (at most 0.32) ...
            fail slew/shift/SS: 17 pins over; (the same)
    FAIL  slack        34 of 36 items passed, 569 s
            fail hold/func/FF: -0.006374 ns (at least 0), pass_in_data[455] to u_pass_through.stage1_data[455]$_DFF_P_/D; 8 of 35290 endpoints miss, by 0.02387 ns in all
            fail hold/shift/FF: (the same)
    FAIL  routing      5 of 6 items passed, 1127 s
            fail pending/*: nothing fails under the pending row hanoi_chest:routing: remove the row
    OPEN  clocks       13 of 16 items passed, 1634 s
            fail port_skew/func/SS/clk_core: 0.043745 ns (at most 0.04069), gen_lane[3].u_filter_lane/stage6_accumulators[39]$_DFF_P_/CLK at 0.3775, mean 0.3338; 1 of 1251 port registers over
            fail slew/func/TT: 91.797 ps (at most 60), gen_lane[0].u_filter_lane/stage6_accumulators[17]$_DFF_P_/CLK; 7 of 17179 pins over
            fail slew/shift/TT: (the same)
    SIGNOFF FAIL hanoi_chest (not signed off): 0 passed; failed: routing, slack; open: clocks, electrical; not run: ...

Routing fails only on its pending row, which r24's marker needs and r26 does not. Slack's other items pass: setup +12.7 ps at SS, +121.8 ps at TT and +162.4 ps at FF in func, +28.9 ps at SS in
shift; hold +17.0 ps at SS and +5.2 ps at TT. Against r24's whole run, the routing check is now clean (r24: one M3
corner spacing marker) and setup is 6.5 ps better, but hold at FF is 8.0 ps worse (r24: +1.6 ps) and 17 pins exceed
the slew limit at SS (r24: 7), and clock slew reads 91.8 ps against r24's 63.6 ps, so r26 takes three sign-off figures backwards and is not the block's layout; r24 stays
it.

The clocks check puts 1 of the 1,251 port registers of ``clk_core`` outside the window at SS (lane 3's
``stage6_accumulators[39]``, 43.7 ps late against 40.7 ps; r24: 220, worst 101.4 ps), so the tree mend holds after
routing. Clock slew at TT is over its limit on the same 7 lane 0 pins as r24's, but at 91.8 ps (r24: 63.6 ps); its
cause was not read.

Not done in this run: a second ECO round on r26's result for the pass-through input hold and the scan enable pins'
slew (the default round's scan enable sizing, with no margin, found no pin over its 320 ps aim on the
stage's estimate and sized none), the whole sign-off
run, the views and their read-back, and the own scripts on its final database.
