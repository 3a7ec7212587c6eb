r25: port register groups and routing marker by a second ECO round on r24
=========================================================================

Run r25 is run r24's routed database after its first ECO round (``5_4_eco_1.odb``, RTL of ``be497e8``) with a
second ECO round. The round ran with the ECO scripts of ``2ec7622`` from a worktree whose clock tree scripts are
still those of r24, so that the flow's content stamps left every stage before the ECO alone::

    make eco FLOW_ECO_ROUNDS=2 FLOW_ECO_FIRST=2 FLOW_ECO_MARKERS=runs/r24_routing_markers.txt FLOW_THREADS=12

(At ``2ec7622`` two rounds were the default.) The round routed clean but lost setup, so no sign-off run was made on
it and r24 stays the block's layout.

The layout therefore keeps r24's clock tree, built before the tree mend of ``079a538``. That mend was tried at the
tree stage only (below).

Why the tree's port balancing read 9 and the clock report 120
-------------------------------------------------------------

The tree stage of r24 was run again on r24's placement in a probe folder (4 threads), with the port balancing's
estimate printed for each moved leaf buffer after each step. Before its moves, ten leaf buffers of the estimate
output hung on ``clknet_5_23__leaf_clk_core_regs`` with a slew of 109 to 130 ps at their inputs, and their
registers arrived 40 to 52 ps after the mean. The script moved them onto ``clknet_leaf_38_clk_core`` and
``clknet_leaf_45_clk_core``, and its own estimate then put them within 10 ps of the mean (9 port registers
outside). The same leaf buffers read 56 ps earlier right after ``macro_clocks.tcl``::

    diag pass 1 after estimate leaf clkbuf_leaf_292_clk_core_regs dev +0.7 A 348.8 ... net clknet_leaf_45_clk_core
    diag after macro clocks leaf clkbuf_leaf_292_clk_core_regs dev -50.7 A 292.8 ... net clknet_leaf_45_clk_core

While the gates and the port registers were balanced, each SRAM clock pin (25 fF) hung directly on the input net of
the nearest leaf buffer. Two of them sat on the estimate output's branch and slowed it. ``macro_clocks.tcl`` then
put every SRAM behind a clock buffer of its own, the branch sped up by 56 ps, and the registers that had just been
balanced against the slow branch came out early. The saved tree, read afresh, gives 124 outside by the script's own
measure and 120 of the estimate output's 137 by the clock report, so the two counts never disagreed on one database.

``079a538`` creates the SRAM clock buffers before the balancing, fed from the nearest leaf buffer's input net, and
leaves ``macro_clocks.tcl`` only the choice of their input nets. The tree stage run again with it on r24's placement
(``checks/clocks_4_1_cts_tree.txt`` of each, slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree stage on r24's placement
     - r24
     - Mended tree
   * - Port registers outside, the script after the SRAM clocks
     - 9 (counted before the SRAM clocks moved)
     - 5
   * - Port registers outside, clock report
     - 120 (estimate output), 124 in all
     - 5
   * - Register arrivals at SS
     - 270.6 to 472.7 ps, mean 378.7 ps
     - 319.3 to 427.3 ps, mean 375.0 ps
   * - SRAM clocks at SS
     - 329.3 to 340.9 ps
     - 321.7 to 333.3 ps

No layout was built on the mended tree in this run.

Second ECO round
----------------

The round reads r24's extracted timing, moves the groups of port registers that sit outside the window by their
gate or leaf buffer (``flow/eco_clock.tcl``, rule 3), then single port registers (rule 4), sizes up scan enable
leaf buffers near the slew limit, repairs, routes every net again and extracts. Three attempts stopped before
routing, each on a fault of the stage, mended before the next:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Stop
     - Mend
   * - 1, 5% slew margin
     - ``repair_design``: RSZ-0074 on ``scan_enable_leaf_122_output``, its global route reaching 31 of 32 pins
     - no slew margin, and the scan enable leaf buffers sized up on their own (``c6f58a8``)
   * - 2
     - ``repair_design``: EST-0104, inconsistent parasitics state, since the sizing followed the estimates
     - sizing before the estimates (``2636cfc``)
   * - 3
     - ``repair_design``: RSZ-0074 on the same net without a margin
     - fresh global routes of every net (``fe4cd5c``, ``2ec7622``)

The net's guides in ``5_4_eco_1.odb`` came from round 1's incremental global route and miss two scan flip-flops
that round 1's legalization had moved (``stage4_carry[73]`` and ``[74]`` of lane 3). A round that draws every net
anew now removes the signal wires, runs pin access and a full global route at the stage's layer use (505 s,
1.227 m, no overflow), and only then starts the incremental mode.

Moves on the extracted timing of r24 (late arrivals at SS, mean 362.4 ps):

.. list-table::
   :header-rows: 1

   * - Rule
     - Moved
     - Before
     - Predicted after
   * - 3, gates
     - ``u_pass_through.u_stage1_gate.u_gate`` and ``u_gate_part1`` (256 registers each) to ``clknet_3_3_0_clk_core_regs``
     - +23.6 and +39.9 ps
     - +11.7 and +20.6 ps
   * - 3, leaf buffers
     - ten estimate output leaf buffers (9 to 14 registers each) from ``clknet_leaf_38`` and ``45`` to ``clknet_leaf_37``, ``43`` and ``287``
     - -60.9 to -67.4 ps
     - -12.9 to +25.2 ps
   * - 4, registers
     - lane 3 ``stage6_accumulators[17]`` and ``[39]`` to the gate copy ``lane_clock_part1``; ``phase_step[2]``; ``skid_data[97]``
     - -108.7 to +106.2 ps
     - 369.3, 372.5, 346.7 and 377.7 ps read after the move

Eight scan enable leaf buffers went from ``BUFx4`` to ``BUFx6f``, which took their worst scan input from 304.2 to
324.9 ps down to 241.5 to 271.9 ps at SS (aim 304 ps). Repair then added 69 cells and changed 47, and ended at setup
-4.1 ps (total -5.3 ps) and hold +10.0 ps at FF on its estimate (round 1: -4.4 ps). The routing check's marker named
two nets of lane 1, whose wires went with every other net's.

Routing and extraction
----------------------

Detailed routing of all 140,800 nets ended with no violation after seven passes (30,509, 3,181, 2,004, 49, 4, 4, 0)
in 1 h 23 min at 12 threads, peak 46.7 GB with 4.6 GB of swap in use, about 18 minutes slower than r24's round
because of the swap. Extracted (``checks/eco_timing.txt``)::

    round 2 after slow setup_wns_ps -60.1 setup_tns_ps -1689.7 hold_wns_ps -33.7 hold_tns_ps -180.1
    round 2 after fast setup_wns_ps 172.2 setup_tns_ps 0.0 hold_wns_ps -16.1 hold_tns_ps -322.1

The stage then stopped in its report check on the line ``round 2 ports_buffered 0 `` (a trailing space, since no
port was bare), mended in ``1ec39a7``; the round's database, ``5_4_eco_2.odb``, was read as it stood.

``timing_report.tcl`` and ``clock_report.tcl`` on ``5_4_eco_2.odb`` with the round's SPEF, against r24's final
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r25
   * - Setup at SS, extracted
     - +6.2 ps
     - -60.1 ps (filter lanes; estimate output -19.7 ps, every other unit met)
   * - Hold, extracted (own report)
     - +1.6 ps at FF
     - -16.7 ps
   * - Port registers outside the window, clock report
     - 290 (estimate output 119, pass-through 169)
     - 6 (pass-through 2, estimate output 2, pilot intake 1, lane 3 1)
   * - Register arrivals at SS
     - 251.1 to 469.2 ps, mean 362.4 ps
     - 251.8 to 520.1 ps, mean 359.8 ps
   * - SRAM clocks at SS
     - 306.7 to 375.0 ps
     - 295.6 to 322.2 ps, all ahead of the mean

The group moves did what they aimed at: the estimate output and the pass-through came inside the window, and the
SRAM clocks all lead the register mean. The setup loss is in the filter lanes, where the round moved no clock, and
the latest register arrival rose by 51 ps. It comes with the fresh global routes and the full rerouting, which
replaced the guides from r24's global routing stage (routed with that stage's timing repair) with guides from a
global route without timing repair, judged by the repair on estimates (-4.1 ps) that routing did not bear out. Which
lane paths and which clock nets moved was not read.

Not run: the sign-off run, the views and the own scripts on r25. The mended tree of ``079a538`` has no routed
layout yet. r24's signoff figures and pending rows stand.
