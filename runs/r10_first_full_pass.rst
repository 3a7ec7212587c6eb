r10: the first full pass, from run r09's global routing to GDS and the whole sign-off run
=========================================================================================

This run took run r09's global routing (RTL of commit ``eafd60a``, placement of r08, clock tree of r09, flow of
commit ``5ce9f5b``) through detailed routing, filler cells, extraction, the GDS and the whole ``signoff run`` of
both modes. It is the dirty first pass that the flow was missing: its timing at global routing (-254.1 ps) was far
from met, and it was routed anyway so that every class of sign-off violation is known before closure.

Commands: ``make route FLOW_THREADS=12 FLOW_ROUTE_PASSES=4``, then ``make final gds FLOW_ROUTE_PASSES=4``,
``signoff run signoff/hanoi_chest.toml -j 8 --record --out build/signoff/full``, and the project's own scripts on
``6_final.odb``. ``FLOW_ROUTE_PASSES`` (``flow/flow.mk``) gives the detailed router's pass limit; the flow's
default is the router's own 64, and this run set 4 so that the whole pass fitted in one working session.

Detailed routing
----------------

Twelve threads, 2 h 50 min for the router (3 h 05 min for the step), 46.8 GB peak. Pin access took 11 minutes.

::

    pass                      elapsed    violations after it
    0                         51 min     32,337
    1                         67 min      3,754
    2                         33 min      2,422
    3                         17 min         46
    guide-tile pass            1 min          6

The six that remain (``5_route_drc.rpt``): two M3 shorts of signal nets to VDD at (215.4, 127.2) and (215.4, 127.7),
an M3 spacing of a scan-enable net to VSS, an M4 spacing at estimate buffer 0's pins, and two M2 spacings at an
estimate output register. The router converged fast once past its second pass, so the pass limit, not the
layout, left them: the router's own limit would probably have cleared them in a few more passes. 1.043 m of wire
and 1,413,415 vias; no antenna violation (the kit has no antenna rules).

Timing after extraction
-----------------------

``timing_report.tcl`` on ``6_final.odb`` with the flow's extraction (``6_final.spef``), SS for setup and FF for
hold (``build/flow/checks/final_timing.txt``):

::

    wns_ps -220.8
    tns_ps -22145.9
    hold_wns_ps -125.4
    hold_tns_ps -15826.1

    worst setup slack per unit (ps)
    u_pilot_intake            2.7
    u_offset_unit          -118.8
    u_offset_tracker        -59.5
    u_window                -64.8
    u_lane_sequencer         20.3
    u_coef_path            -220.8
    gen_lane               -215.9
    u_estimate_output       -60.5
    u_pass_through          223.2
    u_ring_node             -28.1

Extraction reads 33 ps better than global routing's estimate (-254.1 ps) but keeps its picture: the lanes' gated
clock trees and long data nets out of the SRAMs set the worst paths. The worst path now ends in the coefficient
path (a lane sequencer register driving 77.7 fF of broadcast wire, 264 ps of slew). No timing repair ran after
the tree: global routing does not repair (``flow/global_route.tcl``) and the scripted repair of the routed
database is not written yet.

Why global routing loses 250 ps
-------------------------------

Three global-routing trials on the same placement (records in ``runs/r11_upper_layer_capacity.rst``) found the
cause. A script compared each violating path at global routing with the same path after the tree: in the lanes
the launching register's clock came 117 ps later on average, the capturing one 26 ps later and the data 62 ps
later; in the coefficient path and window 3 the data came 255 to 287 ps later. The clock nets behind that are
the lanes' level-3 nets: ``clknet_3_0_0`` of lane 2 has an HPWL of 99 um and a global route of 356 um, lane 0's
``clknet_3_3_0`` 102 um and 296 um. Global routing needed 13 extra passes to remove overflow, and the overflow
it removed lay over the SRAMs (M2 and M4 blocked there), in gcells with six horizontal tracks left on M6 by the
0.25 adjustment, while M5 and M7 were 15% and 3% used. The nets that crossed the macros were sent round them.

Sign-off
--------

``signoff run signoff/hanoi_chest.toml -j 8 --record --out build/signoff/full`` on ``6_final.odb``, ``6_final.gds``
and the synthesized netlist, both modes, SS, TT and FF; 81 minutes. It wrote ``runs/signoff.csv``. Verdict and the
open items (each now in ``signoff/pending``):

::

    SIGNOFF FAIL hanoi_chest (not signed off): 10 passed; failed: gatesim, equiv, structure, crossings, placement,
    macros, grid, antenna, power, corners, parasitics, record; open: rtl, routing, ir, drc, lvs, slack, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults

    slack       setup/func/SS -0.2208 ns, 390 of 35269 endpoints; setup/shift/SS -0.32224 ns (rst_ring_n);
                hold/func/FF -0.12942 ns, 719 of 35130 endpoints; output_setup/func/SS -0.022621 ns (pilot_ready)
    clocks      port_skew/func/SS 0.11157 ns (at most 0.04069), 136 of 1251 port registers over;
                slew/func/TT 161.56 ps (at most 60), 47 of 17179 pins over
    electrical  slew/func/SS 3595 pins over, worst u_estimate_output.u_rotate_gate.u_gate/SE 6.524 ns (at most
                0.32); capacitance 4 pins over, worst 27.98 fF (at most 23.04)
    routing     Short/M3 2 (VDD and _007586_, VDD and net11458), Metal_Spacing/M3 1, Metal_Spacing/M4 1
    lvs         1 short: VDD to _007586_ to net11458
    drc         M8.S.1 178, V8.S.1-2 90 (deck on 109 of the die's 544 windows)
    ir          drop/VSS 3.0496 % (at most 3); drop/VDD 1.806 %
    rtl         7 of 17497 registers' next states differ; 14 registers of the RTL have no partner

Every check marked failed passed its own items and failed only on a row of the earlier pending list under which
nothing failed any more (``nothing fails under the pending row ...: remove the row``); those rows are removed. The
power check read 102.3 mW on the workload run at TT. Of the 3,596 pins over the slew limit, 2,795 are scan enable
pins: the ``scan_en`` port net itself (6.5 ns) and the 32-load leaf nets of the scan enable tree (median 0.42 ns
against 0.32 ns), which no repair has looked at since placement.

Own scripts on ``6_final.odb``
------------------------------

- ``make scan-shift``: PASS, a pattern through all 17 chains of the routed netlist.
- ``make netlist-latency``: PASS, 1,728 and 26,208 beats and 14,020 and 74,537 pass-through words cycle-exact
  against the RTL on the absent_point and workload cases; both bad cases caught.
- ``make four-state``: PASS, with both bad cases failing as expected.
- ``make flow_checks``: chain fanout PASS (87 chain register outputs, 32-load limit), SLVT share 10.6% of 137,057
  cells PASS, floorplan and scan targets PASS (utilization 57.4%), and the stage slack table, now on extracted
  parasitics: windows' stage 0 -64.8 ps, lane stages 5 to 8 -112.9, -215.9, -28.4 and -86.4 ps, the ramp loop
  +2.4 ps.
- ``make clock_report`` (extracted): clk_core registers 299.8 to 548.1 ps (skew 248.3 ps), SRAMs 328.9 to
  373.9 ps, clk_ring 183.6 to 199.9 ps; SRAM input hold at FF -3.9 ps at estimate buffer 1 and -3.5 ps at the
  coefficient bank, the others +3.0 to +7.5 ps; 138 port-path registers outside the 40.7 ps window (131 of them
  the estimate output's).
- ``make views``: GDS, abstract LEF, slow and fast timing models, netlist, SPEF and both SDC files.

A repair stage that reran the detailed router on ``5_2_route.odb`` to clear the six violations went into a full
first pass (17.8 GB three minutes into it, like a fresh route) and was stopped; it is not part of the flow.

RTL check with the registers that synthesis left out
----------------------------------------------------

The rtl check named 14 RTL registers without a partner in the netlist and seven registers fed by them whose next
states differed. They are registers that synthesis replaced by the constant they always load or merged with an
equal register (``slot_last_subcarrier[1:0]`` always loads 2'b11, since the slot's last subcarrier is twelve times
the PRB count less one). With them listed under ``[[retimed]]`` in ``signoff/hanoi_chest.toml``, ``signoff run
--only rtl --out build/signoff/rtl`` on the same netlist passed all its items in 953 s (its only failure was the
pending row, now removed); 24 of 53,646 compare points rest on 20,000 random cycles instead of a proof.
