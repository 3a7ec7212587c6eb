r08: SRAM clocks on buffers of their own, and the first routed pass
====================================================================

This run rebuilt the RTL of commit ``eafd60a`` from a clean flow folder with the flow of commit ``8987928``
(``make place``, ``make cts``, ``make grt``, ``make route`` at 8 threads, 6 for detailed routing). Synthesis
and placement repeated run r07 exactly: 123,018 synthesized cells, detailed placement WNS -23.3 ps, TNS -0.36 ns,
the same stage slack table and the same 17 chains (1,009 to 1,021 flip-flops).

Clock tree
----------

The tree was built as in r07 (``clock_balance.tcl``: 54 delay buffers bypassed, 68, 25 and 14 gates moved in three
passes). The SRAM clocks then went through ``flow/macro_clocks.tcl``: each SRAM gets a BUFx12 beside its clock pin,
and four passes choose the buffer's input net by the arrival measured at the pin, for a target of the ungated
register mean less 30 ps at SS. A first trial without the buffers, hanging each pin on a tree net directly, loaded
those nets: three macros shared one net and arrived 72 to 180 ps after its 342 ps. A second trial with buffers but
without reading the nets' arrivals again in each pass left three macros about 80 ps early. Both trials were stopped
before repair.

Repair then found 319 setup and 6,256 hold endpoints, inserted 602 hold buffers and stopped with RSZ-0064 (hold not
repaired everywhere within the 10 ps margin); the stage took 21 minutes. ``timing_report.tcl`` and
``clock_report.tcl`` on ``4_cts.odb`` (SS for setup, FF for hold, placement parasitics, clock wires estimated on M5):

::

    wns_ps -3.5
    tns_ps -3.5
    hold_wns_ps -94.2
    hold_tns_ps -842.4

    clock      sinks        count    min_ps   mean_ps    max_ps   skew_ps
    clk_core   registers    16158     329.1     384.8     554.2     225.1
    clk_core   macros           7     332.6     352.3     370.2      37.6
    clk_ring   registers     1021     194.4     201.4     209.3      14.9

    sram                                     arrival_ps   inputs  worst_hold_ps worst_setup_ps
    u_coef_path.u_coef_bank.u_macro               350.8       10           11.6          473.7
    u_estimate_output.u_estimate0.u_macro         370.2       74           10.4          124.8
    u_estimate_output.u_estimate1.u_macro         366.1       74           10.0          129.5
    u_window0.u_memory.u_macro                    332.6      138           25.1          485.9
    u_window1.u_memory.u_macro                    346.5      138           14.2          498.8
    u_window2.u_memory.u_macro                    343.3      138           10.2          411.4
    u_window3.u_memory.u_macro                    356.7      138            9.4          459.8

Against r07 after its tree, setup improved from -40.9 to -3.5 ps and every SRAM input now meets hold at FF (r07:
-26.7 ps at estimate buffer 0's address); the SRAM clocks spread over 38 ps instead of 283. The hold misses left
are five scan inputs (SI) in the estimate output, where a chain passes between a late gated group and an early one
(-94.2 ps worst). The register arrivals still spread over 225 ps.

Registers on port paths against their clock's mean (``clock_report.tcl``, SS, window 40.7 ps for clk_core):

::

    clock      unit                 port_regs window_ps   outside   min_dev   max_dev
    clk_core   u_pilot_intake            77      40.7        34     -46.5      49.9
    clk_core   u_pass_through          1027      40.7         1    -164.1      26.0
    clk_core   u_estimate_output        136      40.7       131     -31.0     164.0
    clk_ring   u_ring_node              452     250.0         0      -7.0       7.8

166 port registers lie outside the window, most of them the estimate output's, clocked by the east edge's late
leaves (the slowest register arrivals of the tree).

Global routing
--------------

Global routing ran with the layer adjustments of r07 and, from this run on, without the stage's timing repair
(``flow/global_route.tcl``). No overflow; 26 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              714878        352899           49.36%             0 /  0 /  0
    M3             1234566        438184           35.49%             0 /  0 /  0
    M4             1143272        511876           44.77%             0 /  0 /  0
    M5             1207585        166222           13.76%             0 /  0 /  0
    M6              934251        327616           35.07%             0 /  0 /  0
    M7              904201         21130            2.34%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1298481 um

With global-route parasitics (``timing_report.tcl`` on ``5_1_grt.odb``):

::

    wns_ps -271.0
    tns_ps -32149.5
    hold_wns_ps -184.7
    hold_tns_ps -21841.2

The gap against the tree's -3.5 ps is in the clock, not the data. The worst path (lane 0, ``stage5_products`` to
``stage6_accumulators``, -271.0 ps) launches from a leaf whose input net, ``clknet_3_3__f`` of lane 0's gated
clock, carries 67.9 fF and adds 256 ps in the leaf buffer's stage, so that the launching register is clocked 250 ps after the capturing one. The worst
hold path (-184.7 ps at FF) captures under the same net, 260 ps after its launch. That net's driver stands 103 um from the farthest
of its eight leaf buffers (HPWL 107 um), and its global route is two to four times the HPWL, so its wire
resistance, which the tree's M5 estimate does not see, sets the delay. Among all clock buffers the farthest sink
lies a median 5 um from a leaf buffer, but up to 148 um from some upper buffers, most of them in the lanes'
gated subtrees and the offset unit's.

Detailed routing
----------------

Detailed routing (``make route FLOW_THREADS=6``) started from this global routing. Pin access and track assignment
took 22 minutes; the first pass took 82 minutes at a peak of 41.5 GB and left 32,797 violations, 17% fewer than
r04's 39,486 but again mostly on M2:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      2      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    284      0    156      0     58      0     31      0
    EOL                  0      0   1614      0    215      0    163      0     15      0      3      0      2
    Metal Spacing      267      0    702      0    509      0    353      0     87      0   1191      0      4
    Recheck             17      0   6139      0   3811      0   1021      0    458      0    143      0     29
    Short                0      5   2442     46    718     10    321     26     80      1     58      4     18
    eolKeepOut           0      0  10104      0    697      0    797      0     92      0     92      0     12
    [INFO DRT-0267] cpu time = 07:51:48, elapsed time = 01:21:42, memory = 40612.33 (MB), peak = 41534.59 (MB)

Keeping half of M2 from the global router cut its global demand by a fifth but M2's end-of-line keep-outs only
from 12,354 to 10,104, so they point at the cells' pin access rather than at wire crowding. The second pass reached 10% in 9 minutes (about 90 minutes a pass on 6 threads) and was stopped there: the run
could not have converged within the session, and with -271.0 ps at global routing its timing was far from met, so
its routed database would not have been the one to sign off. A site of padding on each side of a cell in detailed
placement was tried as the next change to judge: the detailed placer could not legalize the fenced pass-through
stages with it (DPL-0033, stage 2 registers), so padding, if used, has to spare the fences. A 24 GB swap
file was added on the machine (not in the flow) once the first pass reached 39 GB of its 47.
