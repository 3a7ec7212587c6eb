r09: clock buffers hung on the nearest driver of the level above
=================================================================

This run took run r08's placement (RTL of commit ``eafd60a``) and rebuilt the clock tree with
``flow/clock_reparent.tcl`` added to the tree stage, ahead of ``clock_balance.tcl`` (``make cts``, then
``make grt``, 8 threads). The script hangs each tree buffer on the nearest buffer of the level above in its own
subtree, with at most 1.5 times the level's mean fanout on each, the buffers farthest from their present driver
choosing first. It answers r08's finding that a level-3 net of lane 0's gated clock had its driver 70 um from its
leaf buffers and, with global-route parasitics, made the worst setup and hold paths.

A trial of the same script on r08's tree alone, without repair, could not be judged: its global routing finished
without overflow (1.27 m) but the stage then stopped at the placement check, since the trial had left the SRAM
clock buffers unlegalized. The script therefore went into the flow for this run.

Clock tree
----------

The script moved 171 buffers and removed none; the farthest buffer from its driver stayed at 147.7 um (a level
with a single driver above, which the script leaves alone). Clock balancing then moved 66, 30 and 24 gates, and
the SRAM clocks arrived at 347 to 392 ps. Repair found 366 setup and 6,552 hold endpoints and inserted 3,638 hold
buffers (r08: 602), in 20 minutes. ``timing_report.tcl`` and ``clock_report.tcl`` on ``4_cts.odb`` (placement
parasitics):

::

    wns_ps -5.3
    tns_ps -5.3
    hold_wns_ps -1.2
    hold_tns_ps -4.2

    clock      sinks        count    min_ps   mean_ps    max_ps   skew_ps
    clk_core   registers    16158     300.5     394.7     552.7     252.3
    clk_core   macros           7     347.1     370.6     391.5      44.4
    clk_ring   registers     1021     193.2     201.2     208.1      14.9

    clock      unit                 port_regs window_ps   outside   min_dev   max_dev
    clk_core   u_pilot_intake            77      40.7         1     -59.6      36.8
    clk_core   u_pass_through          1027      40.7         1    -171.1       3.7
    clk_core   u_estimate_output        136      40.7       132     -48.5     153.3

    sram                                     arrival_ps   inputs  worst_hold_ps worst_setup_ps
    u_coef_path.u_coef_bank.u_macro               368.6       10           12.7          473.1
    u_estimate_output.u_estimate0.u_macro         391.5       74           11.3          124.2
    u_estimate_output.u_estimate1.u_macro         387.4       74           10.3           66.2
    u_window0.u_memory.u_macro                    358.2      138           10.0          490.4
    u_window1.u_memory.u_macro                    347.1      138            9.4          513.5
    u_window2.u_memory.u_macro                    365.9      138            9.9          478.0
    u_window3.u_memory.u_macro                    375.4      138           10.4          491.7

Against r08 the hold misses after repair fell from -94.2 to -1.2 ps, setup stayed near zero (-5.3 ps), and every
SRAM input still meets hold at FF; but the register arrivals spread over 252 ps instead of 225, repair needed six
times the hold buffers, and 136 port-path registers (r08: 166) still lie outside the 40.7 ps window, nearly all the
estimate output's.

Global routing
--------------

No overflow, 1.28 m of wire (r08: 1.30 m), 26 minutes. With global-route parasitics (``timing_report.tcl`` on
``5_1_grt.odb``):

::

    wns_ps -254.1
    tns_ps -25900.6
    hold_wns_ps -126.2
    hold_tns_ps -16695.6

    worst setup slack per unit (ps)
    u_pilot_intake          -26.0   1277 registers
    u_offset_unit          -254.1    677 registers
    u_offset_tracker        -55.5   1828 registers
    u_window                -48.9   2192 registers
    u_lane_sequencer         -7.6   1150 registers
    u_coef_path            -160.0    667 registers
    gen_lane               -228.1   5284 registers
    u_estimate_output       -76.5   2193 registers

Re-parenting narrowed the gap only a little: setup -254.1 ps against r08's -271.0, TNS -25.9 ns against -32.1,
hold -126.2 ps against -184.7. The worst endpoint moved to the offset unit, with the lanes close behind. The full
clock path of this run's worst endpoint was not printed: the report's expanded path took the last path group
(clk_ring), which ``timing_report.tcl`` now fixes to clk_core. The clock tree still needs its own structure, and
its nets an estimate during the tree stage that matches their routes, before detailed routing is worth a run.
