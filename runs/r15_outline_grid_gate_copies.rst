r15: fixed outline, power grid fixes and clock gate copies
==========================================================

Run r15 rebuilt the block from synthesis in a flow folder of its own with the flow of commit ``672d428``: the
outline fixed at RTL freeze, the power grid's M8 straps moved clear of the via stacks, M9 straps added at the row
ends, and every clock gate whose registers spread over 50 um copied once per part. Synthesis gave the same netlist
as runs r08 to r14 (the files compare equal). Stages ran on 8 threads; a bench run added to ``design.json`` after
placement would have redone synthesis under the old stamp, so the later stages were started with ``make -o`` on
the placed database (the stamp now covers only the RTL file list).

Outline and power grid
----------------------

``flow/floorplan.py`` now takes the outline as given: core 312.39 x 156.33 um, die 316.71 x 160.65 um
(50,880 um2 against the locked 51,000). The frozen netlist starts at 53.9%.

In run r10's sign-off, the M8 straps stood 35 nm from the M8 pads of the M2-to-M9 via stacks on the rail below
(178 M8.S.1 and 90 V8.S.1-2 markers). pdngen's offset counts to a strap's centre line, so r10's 5.225 um put
each strap 40 nm off the midpoint between two rails. At 5.265 um the strap lies midway, 75 nm from the pads on
either side (read from the database at r10's marker (258.6, 115.3)):

::

    r10  VDD M8 258.566 115.27 258.754 115.31 (pad)   VSS M8 2.16 115.345 314.55 115.425 (strap)
    r15  VDD M8 258.566 115.27 258.754 115.31 (pad)   VSS M8 2.16 115.385 314.55 115.465 (strap)

r10's worst VSS drop, 3.05% (21.3 mV at ``clkbuf_1_0_0_clk_core``, (122.1, 83.2)), lay at the east end of the
rows between windows 0 and 1. Those rows end at window 1's halo at x = 122.69 um, and their last VSS strap was
at 112.86 um; the next one, at 123.66 um, stands over the halo and reaches no rail. The rails there were fed from
one side over 9.8 um, while the VDD rails ended 4.4 um past theirs (1.81%). ``flow/pdn.tcl`` now gives each net a
0.6 um M9 strap within 5.4 um of every row end. A first try with 1.6 um and 0.8 um straps, 1.1 and 1.2 um from
their neighbours, was dropped by pdngen without a message; at 0.6 um with 1.6 um of clearance all were placed:

::

    pdn: VSS strap added at 164.160 um, 3.7 um from the row end at 160.488 um
    pdn: VDD strap added at 169.560 um, 0.7 um from the row end at 170.262 um
    pdn: VSS strap added at 196.560 um, 5.2 um from the row end at 191.376 um
    pdn: VDD strap added at 239.760 um, 3.8 um from the row end at 243.540 um
    pdn: VDD strap added at 7.560 um, 5.4 um from the row end at 2.160 um
    pdn: VSS strap added at 309.960 um, 4.6 um from the row end at 314.550 um
    pdn: VDD strap added at 45.360 um, 4.1 um from the row end at 49.464 um
    pdn: VDD strap added at 282.960 um, 1.6 um from the row end at 281.340 um
    pdn: VSS strap added at 72.360 um, 1.8 um from the row end at 70.524 um
    pdn: VSS strap added at 120.960 um, 1.7 um from the row end at 122.688 um

Clock gate copies
-----------------

Flat synthesis gives one gate to each enable, and placement spreads some groups across the die: each lane's gate
drove 1,217 registers over 270 by 60 um, the estimate rotation's 814, the offset unit's advance gate 421 over
200 um. The tree builder drew one gated tree for each, with level-3 nets of about 100 um, and those trees set the
worst paths of runs r09 to r14. ``flow/clock_gate_split.tcl`` cuts each such group in halves along its longer side
until a part spans at most 50 um or holds at most 48 sinks, and gives each part a copy of the gate at its centre:

::

    clock_gate_split: gen_lane\[0\].u_filter_lane/u_lane_gate.u_gate, 1217 sinks in 16 parts
    clock_gate_split: u_estimate_output.u_rotate_gate.u_gate, 814 sinks in 8 parts
    clock_gate_split: 77 gates, 106 copies added
    [INFO RSZ-0038] Inserted 47 buffers in 12 nets.

After the tree (placement parasitics, ``func.sdc``), against run r14 on the same placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Setup WNS (ps)
     - -27.7
     - -1.9
   * - Hold WNS (ps)
     - -4.5
     - +2.1
   * - ``clk_core`` register arrivals at SS (ps)
     - 304.9 to 653.9
     - 348.4 to 532.9
   * - Port registers outside 40.7 ps of the mean
     - 138
     - 76 (72 of the estimate output, worst +77.7 ps)
   * - SRAM clocks (ps)
     - 354.7 to 381.1
     - 339.9 to 356.2, every input meeting hold at FF (worst +9.6 ps)
   * - Hold buffers
     - 2,240
     - 5,404

The gate balancing (``clock_balance.tcl``) did not settle: its three passes moved 170, 104 and 104 gates while
the ungated mean moved from 349 to 396 and 379 ps, because each move loads the tree net it joins. The spread that
it left between copies of one gate is what the hold repair paid for with 5,404 buffers.

Global routing
--------------

No overflow after 9 extra passes, 1.208 m of wire. With global-route parasitics:

::

    wns_ps -134.6
    tns_ps -10547.3
    hold_wns_ps -37.6
    hold_tns_ps -8854.3

    worst setup per unit (ps): u_pilot_intake -43.2, u_offset_unit -52.9, u_offset_tracker -34.5, u_window +36.1,
    u_lane_sequencer -11.0, u_coef_path +73.5, gen_lane -134.6, u_estimate_output -32.5, u_pass_through +226.9,
    u_ring_node +23.2

The clock changed little from the tree stage (register arrivals 350.6 to 543.9 ps with global-route parasitics),
so the loss lies in the data wires. On the worst path, lane 0's stage 6 accumulator feedback, the data part grew
from 679 ps after the tree to 776 ps at global routing (``INVx1`` and ``AO221x1`` outputs driving 14 to 16 fF at
130 to 160 ps of slew), and the launching copy's clock from 397 to 449 ps. Each lane's 13,500 cells are spread
over most of the die's width, so many of its stage-to-stage nets are long, and the repair after the tree saw them
only with placement estimates.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (min)
     - Peak memory (GB)
   * - Synthesis (``1_1`` to ``1_synth``)
     - 11.9
     - 1.0
   * - Floorplan (``2_1`` to ``2_4``)
     - 2.4
     - 1.3
   * - Global placement (``3_1``, ``3_3``)
     - 25.5
     - 2.3
   * - Resizing and detailed placement (``3_4``, ``3_5``)
     - 5.0
     - 1.5
   * - Clock tree and repair (``4_1_cts``)
     - 27.6
     - 2.7
   * - Global routing (``5_1_grt``)
     - 25.7
     - 3.8

From ``scripts/flow/stage_times.py`` on the run's logs; the timing reports between stages come on top.

Repair at global routing
------------------------

The stage skipped timing repair on global-route parasitics since run r07, where it began at -306.5 ps and had not
finished after 1,418 iterations. On r15's global routes, in a session of its own (4 threads, ``repair_timing
-setup -repair_tns 100`` with the flow's constraints), it went fast while the worst paths were few:

::

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -134.608
          10* |       0 |       8 |        0 |      0 |     1 |    +0.0% |  -59.469
          49* |       0 |      39 |       10 |      0 |     5 |    +0.0% |  -36.967
         550* |       1 |     329 |       45 |      2 |    19 |    +0.0% |  -32.136

The 550 iterations took about 9 minutes, and total slack crept on from there (-28.7 ns to -25.0 ns), so the run
was stopped. ``flow/global_route.tcl`` now runs the stage's repair with the total-slack phase bounded to the worst
tenth of the endpoints. r15 itself was detail-routed from its unrepaired global routes, which had been started
before this result.

Detailed routing
----------------

Ten threads, the router's own pass limit (64). The first pass:

::

    [INFO DRT-0199]   Number of violations = 33648.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing      235      0    782      0    594      0    447      0    118      0   1804      0      1
    Recheck             26      0   6512      0   3919      0    926      0    141      0      8      0      0
    Short                0      1   2273     57    860      8    350     17     92     18     93     11     36
    eolKeepOut           0      0   9987      0    627      0    805      0     79      0    185      0     24
    [INFO DRT-0267] cpu time = 09:56:39, elapsed time = 01:04:01, memory = 40319.08 (MB), peak = 42250.02 (MB)

Against r10 (12 threads: 32,337 violations, 51 minutes, 42.6 GB), two fewer threads saved no memory and cost 13
minutes, so the router's memory does not follow its thread count here. The later passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Wall time (min)
   * - 1
     - 33,648
     - 64
   * - 2
     - 3,948
     - 80
   * - 3
     - 2,540
     - 35
   * - 4
     - 89
     - 23
   * - 5 and 6
     - 14, 14
     - under 1 each

Passes 6 to 64 took the count from 14 to 1 and no further. The router stopped at its limit after 3 h 41 min
(33 h 28 min of CPU), peak 43.3 GB, with one violation left:

::

    violation type: Metal Spacing
        srcs: net:u_estimate_output.u_estimate1.read_data\[0\] inst:u_estimate_output.u_estimate0.u_macro
        bbox = (279.1440, 44.1600) - (279.1680, 44.2080) on Layer M4

The two estimate buffers stand stacked and abut at y = 44.16 um, and estimate buffer 1's lowest pin on M4 lies
within spacing of estimate buffer 0's top edge. The router has no room to move that pin's wire, so the fix is a
gap between the two macros in the floorplan, which no run has tried yet.

Final stage
-----------

The final stage ran on the routed database without the ECO round (by hand, ``do-6_1_fill do-6_1_fill.sdc
do-6_final.sdc do-6_report do-gds``), because the ECO's detailed routing could not finish within this session.
With extracted parasitics (the ECO stage's own report, one SPEF read per corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r15
   * - Setup WNS at SS (ps)
     - -220.8
     - -115.8
   * - Setup TNS at SS (ns)
     - -22.1
     - -3.6
   * - Hold WNS at FF (ps)
     - -129.4
     - -40.4
   * - Hold TNS at FF (ns)
     - -15.3
     - -5.5
   * - ``clk_core`` register arrivals at SS (ps)
     - 299.8 to 548.1
     - 321.6 to 499.9 (mean 371.1)
   * - Port registers outside 40.7 ps
     - 136
     - 73 (70 of the estimate output, worst +71.3 ps)
   * - SRAM clocks at SS (ps)
     - 328.9 to 373.9
     - 318.6 to 341.0
   * - Worst SRAM input hold at FF (ps)
     - -3.9
     - -15.5 (window 2), -6.8 (window 3), -5.8 (estimate buffer 1)

Stage slack with extracted parasitics (``stage_slack.tcl``): window stage 0 +78.5 ps (r10 -64.8), lane stages 4 to 8
-5.0, -57.9, -115.8, +5.6 and -10.8 ps (r10 stage 5 to 8: -112.9, -215.9, -28.4, -86.4), phase loop -2.2 ps.
Chain fanout, SLVT share (10.8% of 136,740 cells) and the floorplan and scan targets (utilization 57.6%) pass.

ECO estimate
------------

The ECO stage's repair, run on r15's routed database up to legalisation and stopped there (its detailed routing
would have needed another hour and more), reads:

::

    round 1 before slow setup_wns_ps -115.8 setup_tns_ps -3562.3 hold_wns_ps -35.1 hold_tns_ps -2867.9
    round 1 before fast setup_wns_ps 174.4 setup_tns_ps 0.0 hold_wns_ps -40.4 hold_tns_ps -5453.3
    round 1 step repair_setup           145 s    5.6 GB
    round 1 step repair_hold            174 s    5.6 GB
    round 1 repaired slow setup_wns_ps -0.3 setup_tns_ps -0.3 hold_wns_ps 10.4 hold_tns_ps 0.0
    round 1 repaired fast setup_wns_ps 173.7 setup_tns_ps 0.0 hold_wns_ps -1.1 hold_tns_ps -1.1

The repaired figures use global-route estimates for the nets that repair touched, so they are estimates until the
round's routing has run. Most first-pass violations lie on M2, where
the rails and the cell pins' end-of-line keep-outs meet.

Flavour-only ECO (dropped)
--------------------------

Routing the nets of an ECO's new and resized cells costs the router a pass over the whole block, so a round that
only swaps threshold-voltage flavours, which share every pin shape, was tried on r10's routed database: walk the
failing setup paths at SS and swap their cells to SLVT while the hold slack through them stays above 10 ps, then
walk the hold paths at FF and swap to RVT while the setup slack allows. The resizer's own flavour move crashed on
the extracted parasitics (signal 11), and so did reading the returned paths after the first swap, until they were
read out before any swap. A single swap gave sane figures (r10's worst path from -220.8 ps to -215.9 ps), but over
a pass the session's worst slack swung after every fifty swaps:

::

    before -220.8 97.6            (worst setup at SS, at FF, ps)
    after 50 swaps: -1183.7 -824.2
    after 200 swaps: -747.6 -470.0
    after 700 swaps: -613.8 -354.4
    final -456.8 -262.7

With the extracted parasitics read, ``replace_cell`` leaves the session's timing of the touched nets unreliable, so
the choices of such a round could not be trusted. The script was dropped, and the ECO stage keeps the resizer's
sizing round with its routing.

Sign-off checks
---------------

``signoff run`` ran on r15's final database and GDS (``-D work=`` r15's flow folder) in two parts, each with its own
output folder: the layout and timing checks (``--only lock,placement,macros,grid,routing,antenna,power,ir,corners,
parasitics,slack,clocks,electrical,goals``) and the decks (``--only drc,lvs``), six jobs each. The function and logic
checks were not run on r15, and no ``--record`` was written, since the run is not whole.

::

    PASS  placement    4 of 4 items passed, 81 s
    PASS  grid         7 of 7 items passed, 112 s
    PASS  macros       11 of 11 items passed, 803 s
    OPEN  electrical   6 of 13 items passed, 915 s
    PASS  parasitics   3 of 3 items passed, 919 s
    OPEN  slack        28 of 36 items passed, 924 s
    PASS  corners      11 of 11 items passed, 925 s
    PASS  power        4 of 4 items passed, 1029 s
    FAIL  ir           2 of 3 items passed, 1595 s
            fail pending/*: nothing fails under the pending row hanoi_chest:ir: remove the row
    FAIL  lvs          7 of 8 items passed, 376 s
            fail pending/*: nothing fails under the pending row hanoi_chest:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1558 s
            fail pending/*: nothing fails under the pending row hanoi_chest:drc: remove the row
            note: 52960 markers lie in 17 rules that stock blocks break too, and are not judged

IR, LVS and DRC failed only on their stale pending rows, which are removed: the grid's M8 and V8 spacing misses are
gone, and the static drop reads 1.29% on VSS (9.0 mV at ``clkbuf_2_3_0_clk_core``) and 1.54% on VDD (r10: 3.05% and
1.81%). VDD lies 0.04 points over the block's own budget of 1.5% from the specification. The shift-mode setup from
``rst_ring_n`` fell from -322.2 ps to -3.1 ps (4 endpoints), since the flow now times that path.

The clock check, last of the layout part to end:

::

    OPEN  clocks       11 of 16 items passed, 2807 s
            fail port_skew/func/SS/clk_core: 0.060943 ns (at most 0.04069), u_estimate_output.est_data[115]$_DFF_P_/CLK
                 at 0.4057, mean 0.3448; 66 of 1250 port registers over
            fail slew/func/TT: 107.46 ps (at most 60), u_offset_unit.split_ramp_high[8]$_DFF_P_/CLK; 27 of 17179 pins over

Against r10 (136 port registers outside, worst +111.6 ps; clock slew 161.6 ps on 47 pins), both halved. The
routing check found the router's one leftover violation and nothing else:

::

    OPEN  routing      4 of 5 items passed, 2972 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_estimate_output.u_estimate0.u_macro
                 and u_estimate_output.u_estimate1.read_data[0] at 279.156 44.184 um
    ERROR goals        1 of 2 items passed, 0 s
            error bench_slot_cycles: this run measured no figure bench_slot_cycles
    figures: die_area_um2=50879 core_area_um2=48836 cell_area_um2=19509 wire_length_um=9.7277e+05 power_mw=103.01
             period_ns=0.8138 setup_slack_ns=-0.11577 hold_slack_ns=-0.040396

The goals error comes from the subset itself, which ran no bench; the die area goal passes.

Still failing: setup -115.8 ps in func at SS (203 endpoints, lane stage 6); hold -35.1 ps at SS and -40.4 ps at FF on
lane scan paths (QN to SI of the next register, 269 and 634 endpoints); 231 pins over the slew limit at SS (worst
0.398 ns against 0.32 ns at lane data pins) and 21 scan ports (``scan_in``, ``scan_out``) that meet logic with no
buffer. The scan chains are stitched after global placement, once the port buffers are in, so the stitch connects
those ports to the first and last scan flip-flops directly; the stitch has to buffer them, which no run has tried.

Own scripts on r15's final database: scan shift through all 17 chains PASS; netlist latency PASS (both bad cases
fail as expected, 639 s); chain fanout, SLVT share and the floorplan and scan targets PASS; stage slack and the
clock report as above.
