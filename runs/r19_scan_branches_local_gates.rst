r19: scan branches, port balancing and local gates, routed with the ECO stage on the touched nets
================================================================================================

Run r19 takes run r18's synthesis, floorplan and placement (flow of ``88dd682``, RTL of ``98fd35a``; the placement
stages are unchanged since) and builds the tree with the scripts of ``26ef91b``: scan inputs that need hold repair
get a buffer of their own, the port registers' leaf buffers are balanced, and clock gates join only tree nets
within 40 um (runs/r18_tree_at_global_routing.rst). Global routing, detailed routing, the ECO stage, the final
stage and the stream follow with the flow of ``26ef91b``.

Commands, in a copy of r18's folder with its tree and routing removed::

    make cts FLOW_WORK=<r19's folder> FLOW_THREADS=4 -o <results>/3_place.odb     (scripts of 26ef91b)
    make grt FLOW_WORK=<r19's folder> FLOW_THREADS=14 -o <results>/4_cts.odb
    make gds FLOW_WORK=<r19's folder> FLOW_THREADS=14 -o <results>/4_cts.odb

The tree stage ran at 4 threads beside r18's global routing; ``-o`` keeps make from rebuilding the tree, whose
stamp gained the two new scripts after it ran (their content is the same).

Tree
----

The stage took 13.3 minutes (peak 2.8 GB). ``clock_balance``: 82, 7 and 0 gates moved in three passes (ungated
mean 344, 362 and 363 ps). ``clock_port_balance``: 14 leaf buffers moved, the port registers outside the window
from 127 to 24 at the stage's estimate. ``scan_branch``: 3,760 of the 17,161 scan inputs on shared nets given a
branch buffer. Hold repair added 4,429 hold buffers (r18: 11,504).

``checks/cts_timing.txt`` and ``cts_clocks.txt`` (placement parasitics, ``func.sdc``), against r18:

.. list-table::
   :header-rows: 1

   * - Figure
     - r18
     - r19
   * - Setup WNS, TNS
     - +0.1 ps, 0
     - -28.4 ps, -86.6 ps (estimate output)
   * - Hold WNS
     - +6.0 ps
     - +1.2 ps
   * - ``clk_core`` register arrivals at SS
     - 333.1 to 481.2 ps (mean 386.8)
     - 270.5 to 499.3 ps (mean 377.1)
   * - Port registers outside 40.7 ps of the mean
     - 149 (132 of the estimate output)
     - 5 (pilot intake 1, pass-through 2, estimate output 2)
   * - SRAM clocks
     - 315.3 to 378.2 ps
     - 328.6 to 343.9 ps, every input meeting hold at FF (worst +9.9 ps, window 0)
   * - Utilization
     - 58.1%
     - 57.6%

The register arrivals spread further (229 ps against 148): gates that find no net within 40 um keep the tree
builder's, and the estimate output's rotation gate copies came out 170 ps apart (below).

Global routing
--------------

``5_1_grt`` took 22.5 minutes at 14 threads (r18: 72.8), peak 4.5 GB. Repair of slew: 67 buffers on 45 nets.
Setup repair from -199.5 ps to -51.7 ps (976 cells resized, 865 of them to a faster flavour, 7 buffers, 21 pin
swaps). Hold repair found 754 endpoints (r18: 2,979) and met the 10 ps margin with 1,046 hold buffers. 1.244 m of
wire, no overflow. ``checks/grt_timing.txt`` (``func.sdc``, global-route parasitics), against r18:

::

                r18        r19
    wns_ps    -177.9      -52.2
    tns_ps   -5419.4     -438.2
    hold_wns_ps -26.7      -6.1
    hold_tns_ps -64.4    -262.3

    r19: u_estimate_output -52.2, gen_lane -40.6, every other unit positive

The worst setup path runs inside the estimate output between two copies of its rotation gate:

::

    launch  clkbuf_leaf_256_clk_core_regs -> u_rotate_gate.u_gate_part4/GCLK 430.8 -> register CLK 509.6
    capture clkbuf_leaf_40_clk_core (gate tree) -> u_rotate_gate.u_gate_part1/GCLK 284.6 -> register CLK 339.2
    data path 647.0 ps, slack -52.2 ps

The copies of one gate feed each other's registers, so their arrivals must match each other as well as the
mean; with a 40 um reach, copy 1 found no nearer net. The worst hold path is a pass-through input
(``pass_in_data[472]``, -6.1 ps at FF).

Detailed routing
----------------

``5_2_route`` at 14 threads, the router's own pass limit: no violation after eight passes (31,068, 3,118, 1,870,
32, 6, 3, 3, 0) in 1 h 6 min (r17: seven passes, 1 h 32 min), peak 47.9 GB with the machine's swap in use
(the 40 GB aim is missed; the first two passes took 16.5 and 25.5 minutes). 1.000 m of wire, 1,433,153 vias.
The first pass, by layer (M2 holds 58% of it, as in r17):

::

    [INFO DRT-0199]   Number of violations = 31068.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    395      0    253      0     84      0     77      0
    EOL                  0      0   1277      0    132      0    173      0     20      0     21      0      0
    Metal Spacing      248      0    617      0    510      0    441      0    210      0   1934      0      2
    Recheck             21      0   5455      0   3664      0   1140      0    315      0     49      0      2
    Short                0      1   1743     43    669      7    330     59    174     38    213      8     61
    eolKeepOut           0      0   8871      0    412      0    793      0    135      0    352      0     14
    (and Corner Spacing 3, NS Metal 1, Rect Only 101 on M4)

ECO round on the touched nets (stopped by the router)
-----------------------------------------------------

The ECO stage (``make gds`` continued into ``make eco``) ran with ``FLOW_ECO_REROUTE = touched`` on r19's
routed database, its input extracted in a session of its own (``flow/eco_extract.tcl``).
``checks/eco_timing.txt``, the flow's constraints (test controls free), in picoseconds:

::

    round 1 before slow setup_wns_ps -32.8 setup_tns_ps -220.7 hold_wns_ps -0.4 hold_tns_ps -0.4
    round 1 before fast setup_wns_ps 193.1 setup_tns_ps 0.0 hold_wns_ps -14.1 hold_tns_ps -90.2
    round 1 step read_input             112 s    4.4 GB
    round 1 ports_buffered 21 scan_en scan_in[16] scan_in[4] scan_in[5] scan_out[0] ... scan_out[16]
    round 1 unhold_removed 1 unhold_moved 1
    round 1 step repair_setup            46 s    5.7 GB
    round 1 step repair_hold             25 s    5.7 GB
    round 1 repaired slow setup_wns_ps -40.6 setup_tns_ps -158.9 hold_wns_ps 13.6 hold_tns_ps 0.0
    round 1 repaired fast setup_wns_ps 182.6 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
    round 1 cells_added 576 cells_changed 139 nets_rerouted 1232

The repair's estimate reads setup 7.8 ps worse than its input at a lower total: the nets that it changed are timed
on global-route estimates, which read longer than their extracted wires. The router kept the wires of every
other net. Its first pass counted 5,430 violations (the full routing's: 31,068) in 15.3 minutes, the second 1,688
in 14.8 minutes, at 47.8 GB with 2 to 6 GB of swap, so routing the touched nets alone took no less memory than
routing the block. 20% into the third pass it stopped:

::

    [ERROR DRT-1231] Pin gen_lane\[3\].u_filter_lane/stage8_products\[67\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 335 DRT-1231

The stage's retry for such a pin (remove the net's wires and route again) looked for another wording of the
message, and the error raised to the script names only its code, so the round failed. ``flow/eco.tcl`` now reads
the pin from the session's log and retries; that has not been run on the block. The round took 48 minutes up to
the error.

Final stage without the ECO round
---------------------------------

The routed database was copied as the ECO stage's output and ``make final gds -o`` run on it, so that the
figures below are those of the routing stage, extracted. The final report took 6 minutes. ``checks/final_timing.txt``
(``func.sdc``, extracted, both corners loaded in one session):

::

    wns_ps -32.8
    tns_ps -220.7
    hold_wns_ps -26.3
    hold_tns_ps -1138.7

    gen_lane -32.8, u_estimate_output -25.6, every other unit positive (the offset unit +6.9)
    hold: u_pass_through.stage1_data[511]/D -26.3 ps, then bits 509, 473, 463, 455 (pass-through inputs)

Against r17 extracted without its ECO round: setup -136.1 ps (TNS -3.87 ns) and hold -42.9 ps. The setup miss is
lane 0's stage 5 to stage 6 path, the hold misses are pass-through inputs, whose registers the routed tree clocks
later than the global routes did; the ECO round had repaired them to +10.0 ps in its estimate.

Own checks on ``6_final.odb`` (``make flow_checks``, ``clock_report``, ``scan-shift``, ``netlist-latency``):

- Stage slack (extracted): lane stage 6 -32.8 ps and stage 5 -0.2 ps; every other stage and the phase loop
  positive (``checks/stage_slack.txt``).
- SLVT share 11.6% of 137,321 cells (L 21.6%, R 66.8%); chain fanout passes (87 chain register outputs, at most
  32 loads); floorplan and scan targets pass; utilization 57.8%.
- Scan shift through all 17 chains passes.
- Clock report, extracted, SS (``checks/clocks_6_final.txt``):

::

    clk_core   registers    16158     250.7     353.7     465.4     214.7
    clk_core   macros           7     296.5     311.2     324.2      27.6
    clk_ring   registers     1021     145.6     198.2     210.7      65.1

    13 port registers outside 40.7 ps of the mean (r17e: 157): estimate output 6, pass-through 2, lane 0 2,
    lane 3 1, pilot intake 1, coefficient path 1 (+91.7 ps)
    SRAM inputs at FF: every one meets hold, worst +1.8 ps (estimate buffer 1)
- Netlist latency (lane latency and the pass-through's two cycles, cycle-exact against the RTL) and the four-state
  reset simulation pass, each with its bad cases failing as expected.

Whole sign-off run
------------------

``signoff run signoff/hanoi_chest.toml -D work=build/r19 -j 10 --record --out build/signoff/r19`` on the final
database without the ECO round: 36 minutes wall time, peak 14.4 GB, figures recorded in ``runs/signoff.csv``.
The verdict:

::

    SIGNOFF FAIL hanoi_chest (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The routing check failed only on its pending row: ``nothing fails under the pending row hanoi_chest:routing:
remove the row``; its own items passed (0 opens of 137,357 signal nets, 0 shorts, 0 rule violations, nothing
above M7). The row is removed. Passing besides: lock, size, placement, structure, design, bench, grid, coverage,
equiv, crossings, LVS, parasitics, corners, macros, gatesim, mutants (the same three survivors), DRC (0
violations; 58,461 markers in 18 rules that stock blocks break too), exceptions, constrained, power (104.6 mW on
the workload at TT; r15: 103.0), sdc, rtl, IR (VDD 1.30%, VSS 0.98% against 3%; r15: 1.54% and 1.29%) and goals.

::

    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.032833 ns, gen_lane[0].u_filter_lane/stage5_first$_DFF_P_/QN to
                 gen_lane[0].u_filter_lane/stage6_accumulators[33]$_DFF_P_/D; 17 of 35452 endpoints miss, by 0.2207 ns
            fail hold/func/FF: -0.014254 ns, pass_in_data[511] to u_pass_through.stage1_data[511]$_DFF_P_/D;
                 17 of 35313 endpoints miss (TT: -8.5 ps, 5 endpoints; SS: -0.4 ps, 1; the same in shift)
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.085594 ns (at most 0.04069), u_coef_path.staging1[1]$_DFF_P_/CLK
                 at 0.4147, mean 0.3291; 3 of 1252 port registers over (TT and FF: 2)
            fail slew/func/TT: 118.97 ps (at most 60), u_coef_path.staging0[20]$_DFF_P_/CLK; 35 of 17179 pins over
    OPEN  electrical   6 of 13 items passed
            fail slew/func/SS: 32 pins over; worst scan_enable_leaf_161/A 0.3473 ns (at most 0.32)
                 (TT: 10, FF: 12, the same in shift; the rest at clock gate SE pins)
            fail port_buffers: 20 ports meet logic with no buffer or pad between: scan_in[16], scan_in[4],
                 scan_in[5], scan_out[0], scan_out[10] and 15 more

Against r17e's subset (after its ECO round): setup -32.8 against -37.2 ps, hold -14.3 against -12.3 ps, port
registers outside the window 3 against 93, clock slew 119.0 ps on 35 pins against 76.9 on 21, slew misses 32
against 67. The hold misses and the bare scan ports are what the ECO round repairs; the setup miss is lane 0's
stage 5 to 6 path; the clock slew misses are at the coefficient path's staging registers.

Hand-off views
--------------

``make views`` and ``make views-check`` on the same database (``-o`` on ``6_final.gds``, two threads). The
abstract's size equals the die (316.71 by 160.65 um), all 1,316 RTL port bits are pins of the abstract and of
both timing models, and every setup and hold figure of the models equals the block's own timing of its corner
(difference 0.00 ps). The check fails, as on r10, on the clock-to-output figures: the models read up to 11.72 ps
later at SS (ring outputs; the bus outputs 10.29, the estimates 11.46) and up to 5.29 ps at FF than the block's
own timing, against a tolerance of 1 ps. The cause is not found.

A mistaken ``make views`` without ``-o`` found the tree stage's stamp changed (``26ef91b`` added the two new
scripts to it after this tree was built) and removed ``4_cts.odb`` and its logs before it was stopped; the tree's
reports above were written before that, and no later stage was touched.

What follows
------------

- The worst setup path after routing (-32.8 ps, lane 0 stage 5 to 6) has a data path of 702 ps and a launch clock
  117.5 ps later than its capture clock (432.3 against 314.8 ps at SS): the lane's gate copies still arrive apart
  after routing. The copies of one gate feed each other's registers, so they need one local branch of their own,
  matched among themselves, rather than each its nearest tree net; the estimate output's rotation gate copies
  (170 ps apart on global routes) are the other case.
- The ECO round's repair read its own changes 7.8 ps worse than its input; with the hold misses at the
  pass-through inputs repaired (+10.0 ps estimated) and the scan ports buffered, it is the next step on r19.
- Clock slew at TT (119.0 ps on 35 pins) sits at the coefficient path's staging registers: ``staging0[20]`` at
  (167.9, 5.9) um hangs on a leaf buffer of its gate copy's own subtree at (191.5, 22.4) um, 40 um away with nine
  loads (read from r19's ``6_final.odb``). The subtrees under the gate copies need their leaves beside their
  registers.

ECO round with every net routed again (r19e)
--------------------------------------------

After the whole sign-off run above, the ECO stage ran again on r19's routed database with ``FLOW_ECO_REROUTE =
all`` (flow of ``af0df8f``), 14 threads:

::

    make eco FLOW_WORK=<r19's folder> FLOW_THREADS=14 FLOW_ECO_REROUTE=all -o <results>/5_route.odb

Its repair was the same as the touched round's, to the cell (576 added, 139 changed). Every signal and clock wire
(137,932 nets) was then removed and the block routed again from the global routes: no violation after eight passes
(31,352, 3,240, 1,954, 51, 14, 13, 13, 0) in 69.5 minutes at 46.6 GB. ``checks/eco_timing.txt``, extracted
again, the flow's constraints:

::

    round 1 routing_violations 0
    round 1 step detailed_route        4170 s   46.6 GB
    round 1 after slow setup_wns_ps -24.2 setup_tns_ps -68.5 hold_wns_ps 12.9 hold_tns_ps 0.0
    round 1 after fast setup_wns_ps 185.5 setup_tns_ps 0.0 hold_wns_ps 0.7 hold_tns_ps 0.0
    eco_report: PASS

Setup went from -32.8 ps to -24.2 ps (total -220.7 to -68.5 ps) and hold at FF from -14.1 ps to +0.7 ps. The repair's
estimate (-40.6 ps) was 16 ps pessimistic, against r17e's 38 ps optimism. The round took 1 h 20 min in all. The
final stage (``make final gds -o`` on ``5_4_eco.odb``, after the database without the round had been moved aside)
follows.

Final stage after the round (r19e)
----------------------------------

``checks/final_timing.txt`` (``func.sdc``, extracted, both corners loaded in one session):

::

    wns_ps -24.2
    tns_ps -68.5
    hold_wns_ps -11.4
    hold_tns_ps -167.6

    u_estimate_output -24.2, every other unit positive (the lanes +5.9)
    hold: u_pass_through.stage1_data[511]/D -11.4 ps, then bits 485, 473, 463 (pass-through inputs)

The own report's hold, with both corners in one session, reads the pass-through inputs 11 ps worse than the ECO
stage's own extraction (+0.7 ps) and than the sign-off run below, which passes hold at every corner.

Own checks on the round's ``6_final.odb``, all passing where they judge: stage slack positive in every lane stage
(stage 5 +5.9 ps, stage 6 +13.0 ps) and the phase loop (+19.7 ps); SLVT 11.6% of 137,896 cells; chain fanout,
floorplan and scan targets (utilization 57.9%); scan shift through all 17 chains; netlist latency; four-state reset.
The clock report (extracted, SS): ``clk_core`` registers 250.0 to 466.9 ps (mean 353.5), SRAM clocks 296.1 to
321.0 ps with every SRAM input meeting hold at FF (worst +7.0 ps, window 3), and 9 port registers outside the
window (the coefficient path's one at +88.2 ps).

The views and their read-back on this database give the same picture as before the round: outline, pins, supply
straps and every setup and hold figure pass; clock-to-output fails, up to 11.69 ps at SS and 5.29 ps at FF.
Its cause, read in the block's own session at SS (no derates, clock source latency 0) by setting one output's load
in turn, is the block's timing, not the models:

::

    load (fF)              0      1.44   2.88   4      5.76   11.52  23.04
    ring_out_data[3]       322.1  322.1  322.1  322.1  325.6  340.5  369.7
    ring_out_frame         332.8  332.8  332.8  332.8  336.7  351.5  380.7
    est_data[5]            403.1  403.1  403.1  403.1  403.3  418.1  447.5
    pass_out_data[100]     458.1  458.1  458.1  458.1  458.1  458.1  458.1

With the extracted parasitics on a port's net, the block's own timing does not move until the outside load passes
some femtofarads (between 4 and 5.76 fF at the ring outputs and ``est_data[5]``, beyond 23 fF at
``pass_out_data[100]``, whose buffer drives 27.7 fF), while the model's table grows from its first point
(``ring_out_data[0]``: 301.5 ps at 1.44 fF, 313.3 ps at 5.76 fF, about 2.6 ps a femtofarad). At the constraints'
4 fF the block's own timing therefore reads as if the outside load were absent, and the model, which counts it,
reads about 10 ps later. How the timer combines the port's load with the extracted net is not settled; the model's
figure is the one that grows with the load.

Whole sign-off run after the round (r19e)
-----------------------------------------

``signoff run signoff/hanoi_chest.toml -D work=build/r19 -j 10 --record --out build/signoff/r19e`` on the round's
final database, 35 minutes, figures recorded in ``runs/signoff.csv`` (they replace the run before the round):

::

    SIGNOFF OPEN hanoi_chest (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.024153 ns (at least 0), u_estimate_output.gen_stream[0].rotate1_partial[8]$_DFF_P_/QN
                 to u_estimate_output.gen_stream[0].rotate2_real[14]$_DFF_P_/D; 5 of 35452 endpoints miss, by 0.06851 ns
    OPEN  clocks       11 of 16 items passed
            fail port_skew/func/SS/clk_core: 0.082256 ns (at most 0.04069), u_coef_path.staging1[1]$_DFF_P_/CLK at
                 0.4111, mean 0.3289; 3 of 1252 port registers over (TT and FF: 2)
            fail slew/func/TT: 120.22 ps (at most 60), u_coef_path.staging0[20]$_DFF_P_/CLK; 26 of 17179 pins over
    OPEN  electrical   9 of 13 items passed
            fail slew/func/SS: 25 pins over; worst u_offset_tracker.gen_point[1].frequency_value[31]$_DFF_P_/SE
                 0.3271 ns (at most 0.32)
            fail slew/func/FF: 5 pins over; worst _068525_/A 0.3208 ns (at most 0.32)

Hold now passes at every corner in both modes (worst +1.0 ps; before the round -14.3 ps at FF), and every port has
its buffer. Setup misses at five endpoints, all in the estimate output between copies of its rotation gate (the
lanes are positive, +5.9 ps). The routing check passes with no pending row (0 opens, 0 shorts, 0 rule violations),
and so do DRC, LVS, IR (VDD 1.28%, VSS 0.98%), power (104.8 mW at TT), gatesim, equiv, rtl, mutants and the rest.
