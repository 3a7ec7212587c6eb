r24: the whole flow again on the mended ring parser
===================================================

Run r24 builds the block from an empty build folder with the RTL of ``be497e8``, in which the ring parser ends a
packet at its first idle cycle (design review case C5), and the flow of ``256919f`` (unchanged since r19's flow of
``26ef91b`` up to detailed routing, and since ``90e4870`` in its ECO stage)::

    make route FLOW_THREADS=12
    make eco FLOW_THREADS=12
    make signoff FLOW_THREADS=12 JOBS=10

The machine is of the same kind as r21's (15 cores, 48 GB, 16 GB of swap added by hand) but about 2.5 times
faster a core: synthesis took 4.3 minutes against r21's 11.1.

One RTL line, another netlist
-----------------------------

Synthesis gave 123,931 cells against r21's 123,414. The RTL of ``256919f``, before the mend, synthesized again on
this machine with the same tools gave 123,414 exactly, so the 517 cells come from the one-line change, which moves
ABC's mapping of the top module, and not from the tools. Every stage after it is therefore a new layout, not r19's
again.

Placement
---------

Global placement 7.9 minutes, resizing and detailed placement 2.3 minutes. From ``checks/detail_place_timing.txt``
(placement parasitics, ideal clocks)::

    wns_ps -31.3
    tns_ps -647.8
    hold_wns_ps -11.6

The worst unit is the estimate output (-31.3 ps), then pilot intake (-7.2 ps); r07 read -23.3 ps on the RTL of
``eafd60a``. Both are within the 41 ps that the placed budget allows. ``chain_fanout`` and ``vt_share`` (SLVT
11.4% of 124,357 cells) pass; scan stitching gave 17 chains of 1,009 to 1,021 flip-flops, 1.2% apart.

Clock tree
----------

The stage took 11.7 minutes (peak 2.9 GB). ``clock_balance`` moved 114, 44, 13, 11 and 4 gates in five passes
(ungated mean 346 to 366 ps), ``clock_port_balance`` moved 15 and then 1 leaf buffers and read 123 port registers
outside the window before and 9 after at its own estimate, ``scan_branch`` gave 3,586 scan inputs a branch buffer
(r19: 3,760), and hold repair stopped with 499 hold buffers at -23.4 ps (``RSZ-0064``, lane 3's
``stage5_products[2]``; r19: 4,429 buffers and +1.2 ps).

The clock report on the saved tree database (``make clock_report`` on ``4_1_cts_tree.odb``, ``func.sdc``) does not
agree with ``clock_port_balance``'s own count: 120 of the estimate output's 137 port registers lie outside the
40.7 ps window, all early, up to 56.5 ps. Read in a probe session on the same database, ``est_data[5]`` arrives at
328.0 ps against a register mean of 378.7 ps, behind ``clkbuf_leaf_292_clk_core_regs``, which
``clock_port_balance`` had hung on ``clknet_leaf_45_clk_core`` (292.8 ps at its input) because it read the leaf
buffer's registers 52 ps late before the move. The same figures come out with ``flow.sdc``, so the two constraint
files are not the cause. Why the script's count after its moves reads 9 and not about 120 was not found in this
run.

``checks/cts_timing.txt`` and ``cts_clocks.txt``, against r19:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r24
   * - Setup WNS
     - -28.4 ps (estimate output)
     - -4.2 ps (estimate output, pilot intake)
   * - Hold WNS
     - +1.2 ps
     - -21.5 ps
   * - ``clk_core`` register arrivals at SS
     - 270.5 to 499.3 ps (mean 377.1)
     - 270.6 to 472.7 ps (mean 378.7)
   * - Port registers outside 40.7 ps of the mean
     - 5
     - 124 (estimate output 120)
   * - SRAM clocks
     - 328.6 to 343.9 ps
     - 329.5 to 341.0 ps, every SRAM input meeting hold at FF on the typical-only SRAM view (worst +10.0 ps)

Global routing
--------------

``5_1_grt`` took 53.9 minutes at 12 threads (r19: 22.5 at 14), most of it in hold repair, which found 1,925
endpoints (r19: 754), the worst -72.3 ps at the pass-through's input registers, and worked them down ten at a
time. No overflow, 1.214 m of wire. From ``checks/grt_timing.txt``::

    wns_ps -38.6        (r19: -52.2)
    tns_ps -545.2       (r19: about -440)
    hold_wns_ps 0.4     (r19: -6.1)

Detailed routing
----------------

Pin access, then the router's passes at 12 threads::

    pass 1: 30,575 violations, 19.2 min, peak 43.2 GB
    pass 2:  3,215 violations, 24.9 min, peak 46.2 GB
    pass 3:  1,977 violations, 13.6 min
    pass 4:     40 violations,  6.9 min
    pass 5:      4 violations,  2.0 min
    pass 6:      4 violations,  0.2 min
    pass 7:      0 violations,  1.5 min

No violation after seven passes, 1 h 8 min of routing (r19: eight passes, 1 h 6 min at 14 threads, 47.9 GB). The
peak of 46.2 GB is again over the 40 GB aim. ``make route`` took 2 h 44 min from synthesis on.

ECO round
---------

The stage's default round (r19e's settings: no clock corrections, no slew margin, every net routed again) with the
hold mend, on the routed database with its extracted parasitics, ``make eco FLOW_THREADS=12``. From
``checks/eco_timing.txt``::

    round 1 before slow setup_wns_ps -42.8 setup_tns_ps -430.5 hold_wns_ps -4.2 hold_tns_ps -4.2
    round 1 before fast setup_wns_ps 162.1 setup_tns_ps 0.0 hold_wns_ps -3.2 hold_tns_ps -10.5
    round 1 ports_buffered 19 scan_en scan_in[16] scan_out[0] ... scan_out[9]
    round 1 unhold_removed 12 unhold_moved 12
    round 1 hold_mended 0 left 0
    round 1 repaired slow setup_wns_ps -4.4 setup_tns_ps -5.3 hold_wns_ps 20.6 hold_tns_ps 0.0
    round 1 repaired fast setup_wns_ps 162.1 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
    round 1 cells_added 534 cells_changed 138 nets_rerouted 1160
    round 1 nets_rerouted_all 140731

The routed block read setup -42.8 ps and hold -4.2 ps (SS) and -3.2 ps (FF) on its extracted parasitics, against
r19's -32.8 ps and -14.1 ps at FF. The repair took 5 minutes and ended at -4.4 ps on its estimate, under its 20 ps
margin. The hold repair met the 10 ps margin at FF by itself, so the hold mend had no pin to mend; this is its first
run in the default round, and it inserted nothing.

Routing of all 140,731 nets after the repair, at 12 threads::

    pass 1: 30,759 violations, 17.7 min, peak 47.8 GB
    pass 2:  3,212 violations, 23.9 min
    pass 3:  2,019 violations, 13.1 min
    pass 4:     59 violations,  6.5 min
    pass 5:      2 violations,  2.0 min
    pass 6:      2 violations,  0.1 min
    pass 7:      0 violations,  1.3 min

No violation after seven passes, 1 h 5 min of routing, and the stage took 79 minutes with its extractions. The
final stage's report (``checks/final_timing.txt``, extracted parasitics, the flow's own timing)::

    wns_ps 6.2     (estimate output, gen_stream[0].phase[49])
    tns_ps 0.0
    hold_wns_ps 2.0  (offset tracker correlator scan input)

So setup is met on the flow's own extraction, 10.6 ps better than the repair's estimate of -4.4 ps (r19e: the
estimate 16 ps pessimistic).

Whole sign-off run
------------------

``make signoff`` wrote the final stage, the GDS and the views, then ran ``signoff run signoff/hanoi_chest.toml -j 10
--record --out build/signoff/full`` (38 minutes) and the own scripts. Excerpts::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst u_offset_tracker.gen_point[0].frequency_value[28]$_DFF_P_/SE 0.3249 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row hanoi_chest:slack: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.10141 ns (at most 0.04069), gen_lane[3].u_filter_lane/stage6_accumulators[39]$_DFF_P_/CLK at 0.2355, mean 0.3369; 220 of 1251 port registers over
            fail slew/func/TT: 63.637 ps (at most 60), gen_lane[0].u_filter_lane/stage6_accumulators[17]$_DFF_P_/CLK; 7 of 17179 pins over
    PASS  ir           2 of 2 items passed
    FAIL  routing      4 of 5 items passed
            fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: gen_lane[1].u_filter_lane/_07483_ and gen_lane[1].u_filter_lane/_07488_ at 171.459 123.057 um
    SIGNOFF FAIL hanoi_chest (not signed off): 24 passed; failed: routing, slack; open: clocks, electrical

Slack's items all pass: setup +6.2 ps at SS, +119.8 ps at TT and +163.2 ps at FF in func, +29.3 ps at SS in shift;
hold +20.4 ps at SS, +12.6 ps at TT and +1.6 ps at FF in both modes. Its one failure is the pending row of r19e's
setup miss, which this run no longer has, so the row is removed. The routing check's corner spacing violation is
new, a pending row now, and has no ECO step yet. Clocks and electrical have new figures in their pending rows.
IR drop: VDD 1.27%, VSS 0.98%. Power 106.0 mW at TT on the workload. 140,739 placed cells, SLVT 11.3%.

Against r19e, on the RTL before the mend:

.. list-table::
   :header-rows: 1

   * - Figure
     - r19e
     - r24
   * - Setup at SS (func)
     - -24.2 ps
     - +6.2 ps
   * - Hold, worst corner
     - +1.0 ps
     - +1.6 ps (FF)
   * - Port registers outside the window at SS
     - 3
     - 220
   * - Clock slew at TT
     - 120.2 ps on 26 pins
     - 63.6 ps on 7 pins
   * - Slew pins over the limit at SS
     - 25
     - 7
   * - Routing check
     - pass
     - 1 corner spacing violation
   * - Power at TT
     - 104.8 mW
     - 106.0 mW

Own scripts on the final database: ``chain_fanout`` and ``vt_share`` pass, ``floorplan_check`` passes (17 chains,
1,316 ports against the edge table), the four-state reset simulation passes on the RTL with both bad cases failing,
and scan shift passes through all 17 chains. The netlist latency simulation passes on the final netlist (workload:
26,208 beats and 74,537 pass-through words cycle-exact against the RTL) with both bad cases failing. The views
read-back fails as on r19e: 1,307 outputs' clock-to-output in the models reads later than the block's own timing,
by up to 11.7 ps at SS and 5.3 ps at FF; its other steps pass. ``make signoff`` therefore ended with an error after
62 minutes, having run every part.

With r19e's slack row removed and the new rows in ``signoff/pending``, ``signoff run signoff/hanoi_chest.toml -j 4
--only slack,clocks,electrical --out build/signoff/pending_check`` on the same final database read::

    OPEN  electrical   11 of 13 items passed, 398 s
    PASS  slack        36 of 36 items passed, 398 s
    OPEN  clocks       11 of 16 items passed, 1337 s
    SIGNOFF PARTIAL hanoi_chest (not signed off): 1 passed; open: clocks, electrical

The routing check (35 minutes in the whole run) was not run again with its new pending row.

Not checked in this run: the cause of ``clock_port_balance``'s low count, a repair of the routing check's marker,
and the integration notes' figures, which still come from r19e's views.
