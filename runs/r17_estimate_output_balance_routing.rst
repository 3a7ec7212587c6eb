r17: estimate output off its clock gate, settled gate balancing, lighter M2 at global routing
==============================================================================================

Run r17 rebuilt the block from synthesis in an empty flow folder, with the RTL of ``98fd35a`` (the estimate
output's port registers load by enable on the free clock) and the flow up to ``4a0f69e``: the stacked estimate
buffers 1.08 um apart, clock gate groups cut by span alone, gate balancing that moves a gate only for a predicted
gain and stops when settled, global routing with more of M2 to M4 kept back, and the repair on global-route
parasitics. Stages through the clock tree ran on 10 threads (``make place``, ``make cts``).

Synthesis and placement
-----------------------

123,414 synthesized cells (r15: 123,018; the 129 output registers' enable multiplexers make most of the
difference), 13,576 in each lane. Utilization 54.1% at the start, 54.9% after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Detailed placement
   * - Setup WNS (ps), ideal clocks
     - -24.3
     - -25.1
   * - Setup TNS (ns)
     - -0.49
     - -0.49
   * - SLVT share
     -
     - 11.1% of 124,090 cells

The first placement failed the floorplan check: the check wanted the upper estimate buffer to abut the lower one,
so the planned 1.08 um gap broke it. The check now allows a stacked macro up to that gap over a macro of its
column, and ``flow_tests`` lifts the buffer by 2.16 um and sees the check fail (``fde5753``).

Clock tree
----------

Cutting each gated group by its span alone gave 184 gate copies (r15: 106), among them 13 to 30 parts for each
lane's gate and 14 for the offset unit's advance gate.

A first tree (``r17a``) let each gate move once. The first pass moved 192 gates, the loads that they added raised
the ungated mean from 344 to 377 ps, and no gate could follow: 394 port registers fell outside the window. The
committed balancing (``c0efbd9``) moves a gate only where its registers are predicted to come nearer the mean by
more than half the 12 ps tolerance, again in later passes, and stops when a pass moves none. It settled:

::

    clock_balance: pass 1 moved 192 gates, ungated mean 344 ps
    clock_balance: pass 2 moved 75 gates, ungated mean 377 ps
    clock_balance: pass 3 moved 31 gates, ungated mean 375 ps
    clock_balance: pass 4 moved 27 gates, ungated mean 374 ps
    clock_balance: pass 5 moved 18 gates, ungated mean 373 ps

After the tree (placement parasitics, ``func.sdc``, ``checks/cts_timing.txt`` and ``cts_clocks.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r17a (gates moved once)
     - r17
   * - Setup WNS (ps)
     - -1.9
     - -6.5
     - +0.1
   * - Hold WNS (ps)
     - +2.1
     - +0.6
     - +6.0
   * - ``clk_core`` register arrivals at SS (ps)
     - 348.4 to 532.9
     - 290.9 to 513.8
     - 333.1 to 481.2
   * - Port registers outside 40.7 ps of the mean
     - 76
     - 394
     - 149 (132 of the estimate output)
   * - SRAM clocks (ps)
     - 339.9 to 356.2
     - 351.6 to 366.5
     - 315.3 to 378.2, every input meeting hold at FF (worst +9.2 ps)
   * - Hold buffers
     - 5,404
     - 4,147
     - 11,504 (3.0% of the area; r17a's 4,147 took 3.4%)

The estimate output's port registers are now ungated, yet 132 of its 136 stay outside the window. They stand at the
east edge (x 294 to 313 um, y 20 to 62 um), and all their leaf buffers hang on one level-5 buffer of the register
tree, ``clkbuf_5_20__f_clk_core_regs``, at (243, 51) um: 19 leaf buffers 50 to 90 um away, which take that level
from 362 ps to 450 to 467 ps at the leaf outputs, against 30 to 60 ps a level elsewhere (read from r17's
``4_cts.odb`` with the flow's clock wire estimate). Re-parenting keeps the tree builder's buffer places, so a
leaf's nearest driver can be far from it. Moving every tree buffer to the centre of its loads and driver, tried
on the same database as an estimate only (no legalization), made the spread worse (330.2 to 519.4 ps) and was
dropped.

Global routing
--------------

Two variants on r17's tree, side by side at 7 threads: the committed adjustments of r15 (M2 0.5, M3 0.35, M4 0.25)
and 0.6, 0.45, 0.3. Neither overflowed.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.5, 0.35, 0.25
     - 0.6, 0.45, 0.3
   * - M2 demand (tracks), usage
     - 340,814, 47.7%
     - 279,027, 52.7%
   * - M3 demand, usage
     - 400,301, 32.6%
     - 374,002, 37.3%
   * - M4 demand, usage
     - 444,943, 39.0%
     - 447,500, 44.1%
   * - M6 demand, usage
     - 400,505, 33.0%
     - 456,977, 37.7%
   * - Wire (m)
     - 1.237
     - 1.253
   * - Setup WNS before, after the stage's setup repair (ps)
     - ?, -26.0 (124 endpoints)
     - -215.7, -0.05 (1 endpoint)

The second was taken (``4a0f69e``), since r15's first detailed pass had 58% of its violations on M2.

The stage took 85 minutes (``5_1_grt``, 7 threads, peak 4.7 GB), 63 of them in the repair: setup went from
-215.7 ps to -0.05 ps, and hold repair on global-route parasitics then ran 3,230 iterations with its worst endpoint
stuck at -112.9 ps, then -78.7 ps, on a lane scan input (``stage5_products[32]/SI``), and ended there.

The stage's own report, timed again after the repair's last incremental routing (``checks/grt_timing.txt``,
``func.sdc``), reads setup -168.6 ps (TNS -5.52 ns) and hold -61.9 ps. The worst setup path shows where the
repair's gain went:

::

    372.2   stage5_products[76]/CLK (lane 0)
    437.0   .../QN (SDFHx1)
    469.8   hold28571/Y (BUFx2)
    501.1   hold28042/Y (BUFx2)
    543.0   place13631/Y (BUFx5, 38.0 fF)
    738.2   gen_lane[0].u_filter_lane/hold28043/Y (BUFx2, 14.5 fF, 122 ps slew, 195.1 ps)
    ...
    1339.6  stage6_accumulators[29]/D, required 1171.1, slack -168.6

A flip-flop's QN drives both the next stage's logic and the next flip-flop's scan input. The hold buffers that the
tree stage and this stage put in for the scan paths (11,504 after the tree) sit on nets that the functional paths
share, and on global-route parasitics a BUFx2 on such a net costs 195 ps.

Detailed routing
----------------

``make route`` from ``4a0f69e`` on the chosen global routes (started with ``make -o`` on ``5_1_grt.odb``, since
the committed ``global_route.tcl`` differs from the variant's copy in its comments only), 14 threads, the
router's own pass limit (64). Pin access took 4 min 57 s. The router ended with no violation after seven passes:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations
     - Wall time (min)
     - Memory after the pass (MB)
   * - 1
     - 32,892
     - 23.2
     - 42,351
   * - 2
     - 4,159
     - 28.4
     - 42,370
   * - 3
     - 2,585
     - 17.0
     - 41,033
   * - 4
     - 71
     - 9.5
     - 40,779
   * - 5 and 6
     - 7, 7
     - 1.2, 0.4
     - 40,781
   * - 7 (stubborn tiles)
     - 0
     - 5.3
     - 40,781

The stage took 1 h 32 min (``5_2_route``, 17 h 18 min of router CPU time) and peaked at 46.6 GB (47,703 MB in the
router's own count), with the machine's swap in use; r15 took 3 h 41 min at 10 threads, peaked at 43.3 GB and left
one violation. The first pass:

::

    [INFO DRT-0199]   Number of violations = 32892.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    384      0    308      0    100      0     76      0
    EOL                  0      0   1344      0    166      0    227      0     35      0     25      0      3
    Metal Spacing      236      0    648      0    610      0    500      0    278      0   1832      0      4
    Recheck             16      0   5554      0   3793      0   1230      0    375      0     51      0      5
    Short                0      1   1709     35    797     12    361     59    241     44    183     11     63
    eolKeepOut           0      0   9231      0    590      0   1134      0    205      0    358      0     34

M2 still holds 56% of the first pass's violations (18,486; r15: 19,554, 58%), though global routing left it 18%
less wire: they lie where cell pins meet the M2 rails and the end-of-line keep-outs, not in the through traffic.
The M4 spacing where the stacked estimate buffers abutted (r15's last violation) is gone with the 1.08 um gap.

Stage times
-----------

From ``scripts/flow/stage_times.py`` on the run's logs (the timing reports between stages come on top):

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Wall time (min)
     - Peak memory (GB)
   * - Synthesis (``1_1`` to ``1_synth``)
     - 10
     - 6.1
     - 1.0
   * - Floorplan (``2_1`` to ``2_4``)
     - 10
     - 1.0
     - 1.3
   * - Global placement (``3_1``, ``3_3``)
     - 10
     - 9.3
     - 2.4
   * - Resizing and detailed placement (``3_4``, ``3_5``)
     - 10
     - 3.4
     - 1.5
   * - Clock tree and repair (``4_1_cts``)
     - 10
     - 13.2
     - 2.7
   * - Global routing and its repair (``5_1_grt``)
     - 7
     - 85.4
     - 4.5
   * - Detailed routing (``5_2_route``)
     - 14
     - 92.0
     - 46.6
   * - Fill, final report and extraction (``5_3``, ``6_report``)
     - 14
     - 7.4
     - 4.7
   * - All stages
     -
     - 218.1
     - 46.6

Synthesis, placement and the tree took half of r15's times (r15: 11.9, 25.5 and 27.6 minutes on 8 threads); the
two runs stood on different machines, so the figures show this run's budget, not a gain of the flow. Global
routing's hold repair (63 minutes) is now the second longest step.

Routed and extracted, without the ECO round
-------------------------------------------

The final stage was run on the routed database itself, copied as the ECO stage's output (``make final gds -o``
on it), so that the extracted figures of the routing stage stand on their own. ``checks/final_timing.txt``
(``func.sdc``, extracted, both corners):

::

    wns_ps -136.1
    tns_ps -3867.2
    hold_wns_ps -42.9
    hold_tns_ps -284.7

    gen_lane -136.1, u_offset_tracker -95.2, u_coef_path -4.4, u_estimate_output -9.0, u_offset_unit -1.2

Stage slack (``checks/stage_slack.txt``, extracted): lane stages 3, 5 and 6 at -30.3, -39.6 and -136.1 ps, every
other stage and the phase loop positive. SLVT share 10.7% of 144,496 cells; utilization 58.9%; chain fanout and the
floorplan and scan targets pass (``make flow_checks`` on ``6_final.odb``).

The clock report on the extracted database (``checks/clocks_6_final.txt``, SS):

::

    clk_core   registers    16158     306.5     366.8     512.5     206.0
    clk_core   macros           7     281.1     321.6     357.0      75.9
    clk_ring   registers     1021     143.9     197.6     208.4      64.5

    clk_core   u_pilot_intake            78      40.7        34     -88.4      13.4
    clk_core   u_estimate_output        136      40.7       113    -123.0      52.2
    clk_core   u_pass_through          1028      40.7         3    -133.4      44.2

152 port registers lie outside the window (r15: 73), and every SRAM input meets hold at FF but window 3's
(-0.4 ps; r15: -15.5 ps at window 2). The port window is worse than r15's: the estimate output's registers, now
ungated, hang on a distant level of the register tree (above), and the pilot intake's on gate copies that the
balancing left early.

ECO round, touched nets only (stopped)
--------------------------------------

``make eco`` with ``FLOW_ECO_REROUTE = touched`` on a copy of the routed folder, 14 threads
(``checks/eco_timing.txt``):

::

    round 1 before slow setup_wns_ps -136.1 setup_tns_ps -3867.2 hold_wns_ps 12.4 hold_tns_ps 0.0
    round 1 before fast setup_wns_ps 163.6 setup_tns_ps 0.0 hold_wns_ps -53.6 hold_tns_ps -410.4
    round 1 ports_buffered 20 scan_en scan_in[16] scan_in[4] scan_out[0] ... scan_out[16]
    round 1 repaired slow setup_wns_ps 0.6 setup_tns_ps 0.0 hold_wns_ps 19.4 hold_tns_ps 0.0
    round 1 repaired fast setup_wns_ps 163.6 setup_tns_ps 0.0 hold_wns_ps -27.8 hold_tns_ps -27.8
    round 1 cells_added 699 cells_changed 35 nets_rerouted 1400

The ECO stage reads the flow's constraints (test controls free), so its hold figures include the shift paths that
``func.sdc`` holds constant. Extraction and repair took 6 minutes. The router's first pass then found no
violation in the first 20% of the block, unlike run r16's (1,483,707 at 30%), but its memory rose from 10.0 GB
after pin access to 30.4 GB at 10% and 47.1 GB at 20%, the whole machine. The run was stopped there. On a
small block of the platform's own (the flow's gcd design, 463 nets, 20 buffers added on 40 nets by the same
sequence) the same routing of touched nets took 15 violations to none in four passes, so the sequence is sound and
its memory is what this block's size breaks.

ECO round, every net routed again (r17e)
----------------------------------------

The same round with ``FLOW_ECO_REROUTE = all`` (the stage's default) on another copy of the routed folder, 14
threads: after the same repair (699 cells added, 35 changed), every signal and clock wire was removed and the
block routed again from the global routes. ``checks/eco_timing.txt``:

::

    round 1 nets_rerouted_all 145231
    round 1 routing_violations 0
    round 1 step detailed_route        6103 s   46.6 GB
    round 1 after slow setup_wns_ps -37.2 setup_tns_ps -371.2 hold_wns_ps 19.3 hold_tns_ps 0.0
    round 1 after fast setup_wns_ps 162.7 setup_tns_ps 0.0 hold_wns_ps -12.3 hold_tns_ps -12.3
    eco_report: PASS

The router ended with no violation (32,909 after its first pass, 3,832 after the second, 0 after the seventh) in
1 h 42 min, with the ECO session's timing data on top of the router's memory and 6 GB in swap. Extracted again,
setup went from -136.1 ps to -37.2 ps at SS (total -0.37 ns) and hold at FF from -53.6 ps to -12.3 ps (one
endpoint), with the flow's constraints (test controls free). The repair's own estimate (+0.6 ps) was 38 ps
optimistic, since the rerouted nets came out longer than their global routes. The round took 1 h 53 min, so the
flow with it runs about 5 h 30 min before any sign-off check.

The final stage and stream on the ECO round's database (``make final gds``), then the own checks on
``6_final.odb``. ``checks/final_timing.txt`` (``func.sdc``, extracted, both corners):

::

    wns_ps -37.2
    tns_ps -376.9
    hold_wns_ps -9.9
    hold_tns_ps -9.9

    gen_lane -37.2, u_estimate_output -18.5, u_offset_unit -17.4, every other unit positive
    hold: u_window2.queue_first_word[37]$_DFF_P_/SI -9.9 ps, the next endpoint +3.5 ps

Stage slack, extracted: lane stages 5, 6 and 8 at -37.2, -24.4 and -0.5 ps, every other stage and the phase loop
positive. SLVT share 10.7% of 145,195 cells, utilization 59.0%; chain fanout and the floorplan and scan targets
pass. The clock report (SS): ``clk_core`` registers 308.0 to 510.2 ps, SRAM clocks 281.5 to 357.0 ps with every
SRAM input meeting hold at FF (worst +9.3 ps, window 3), and 157 port registers outside the window (116 of the
estimate output, 36 of the pilot intake), since the round changes no clock net.

Sign-off checks on r17e (subset)
--------------------------------

``signoff run signoff/hanoi_chest.toml -D work=<r17e's flow folder> -j 12 --only
lock,routing,slack,electrical,clocks``, no ``--record``, since the run is not whole. Slack and electrical ended
first:

::

    OPEN  electrical   7 of 13 items passed, 861 s
            fail slew/func/SS: 67 pins over; worst port_buffer_scan_out_15_32092/A 0.8017 ns (at most 0.32),
                 port_buffer_scan_out_13_32090/A 0.7506 ns (at most 0.32)
            (the same at TT and FF, and in shift)
    OPEN  slack        33 of 36 items passed, 862 s
            fail setup/func/SS: -0.037242 ns (at least 0), gen_lane[0].u_filter_lane/stage4_carry[98]$_DFF_P_/QN to
                 gen_lane[0].u_filter_lane/stage5_products[117]$_DFF_P_/D; 26 of 35452 endpoints miss, by 0.3715 ns
                 in all
            fail hold/func/FF: -0.012337 ns (at least 0), gen_lane[0].u_filter_lane/stage5_products[80]$_DFF_P_/QN
                 to u_window2.queue_first_word[37]$_DFF_P_/SI; 1 of 35313 endpoints miss
            fail hold/shift/FF: the same path

The clock check ended next:

::

    OPEN  clocks       11 of 16 items passed, 2168 s
            fail port_skew/func/SS/clk_core: 0.091278 ns (at most 0.04069),
                 gen_lane[0].u_filter_lane/stage5_products[32]$_DFF_P_/CLK at 0.432, mean 0.3407;
                 93 of 1252 port registers over
            fail slew/func/TT: 76.875 ps (at most 60), gen_lane[0].u_filter_lane/stage6_accumulators[98]$_DFF_P_/CLK;
                 21 of 17179 pins over
            (port skew also at TT, 35 over, and FF, 1 over; clock slew also in shift)

Against r15 the clock slew fell from 107.5 ps on 27 pins to 76.9 ps on 21, and the port registers outside the
window rose from 66 to 93 in sign-off's count (the own report, which counts the clock gates' enables too, reads
157). The worst now is a lane register on a gate copy, not the estimate output.

The routing check ended last, 56 minutes in:

::

    OPEN  routing      4 of 20 items passed, 3350 s
            fail rules/Min_Area/M2: 31992 in .../routing/violations.txt
            fail rules/Corner_Spacing/M3: 8634, M4: 3493, M5: 1646, M2: 932, M6: 19, M7: 2
            fail rules/Lef58EolKeepOut/M4: 18, M2: 3; Lef58SpacingEndOfLine/M4: 6; Metal_Spacing/M4: 2, M2: 1
            and 4 more in report.json
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage wrote its database after its closing extraction, which dropped the router's patch wires, so the
router's clean result (no violation) does not survive in ``5_4_eco.odb``. ``flow/eco.tcl`` now writes the
database before that extraction; no run has used it yet, and r17e's routing stands failed.

Shift-mode setup now passes (r15: -3.1 ps from ``rst_ring_n``). Sign-off's slack agrees with the ECO stage's own
extraction to the picosecond in setup and reads hold 2.4 ps worse. The slew misses fell from r15's 231 to 67, and
the worst are the ECO stage's own scan_out port buffers: they stand at the ports, and the stage had repaired slew
before inserting them, so their input nets stay long and weakly driven. ``flow/eco.tcl`` now repairs after the
port buffers are in; no run has used that order yet.

What follows
------------

- Hold repair on scan paths: a flip-flop's QN feeds the next stage's logic and the next scan input, so a hold
  buffer on that net delays the functional path too. The scan inputs' hold fixes belong on their own branch.
- The gate copies of one lane now number 13 to 30, and their arrivals spread, which makes hold misses on the
  lanes' functional paths as well. Fewer, larger parts (a floor between r15's 48 sinks and none) are to be judged
  after the tree, by the hold endpoints and the port window together.
- The estimate output's register leaves need a driver near them: a tree level 50 to 90 um from its loads costs
  about 90 ps.
- Routing the touched nets alone needs less memory than this block's router takes in its first pass; the ECO
  stage's choice stands between that and routing every net again from its guides, a full detailed routing (92
  minutes here).
