Runs
====

Each run of the flow that decided something is listed here, with a record of its own. Setup slack is at the slow
corner (SS, 0.63 V, 100 C) and hold slack at the fast corner, with placement parasitics; before the tree the clocks
are ideal, after it they are propagated, with clock wires estimated on M5. Cells are the synthesized
count (buffers and ties included) and the placed instance count (taps and repair buffers included).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Synthesized cells
     - Placed instances
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core (um)
   * - r01
     - working tree before ``0305bfd``
     - global placement
     - about 185,000
     - 185,256
     - -196.8
     - -57.7
     - -11.8
     - not routed
     - not routed
     - not kept
   * - r02
     - working tree shortly before ``0305bfd``
     - detailed placement
     - 149,913
     - 163,570
     - -179.6
     - -26.7
     - -11.9
     - not routed
     - not routed
     - 327.2 x 163.6
   * - r03
     - ``843b1d7``
     - detailed placement
     - 119,145
     - 127,995
     - -139.6
     - -8.1
     - -12.1
     - not routed
     - not routed
     - 309.7 x 155.0

   * - r04
     - ``426f4c7``
     - detailed routing, stopped in its second pass
     - 119,811
     - 136,149 after the tree
     - -43.6 after the tree (-80.9 placed)
     - -1.76 (-2.55 placed)
     - -131.2 after the tree
     - 0 at global routing
     - 39,486 after the first pass
     - 309.7 x 155.0
   * - r05
     - ``7421133``
     - detailed placement
     - 117,980
     - 125,643
     - -74.5
     - -1.34
     - -11.6
     - not routed
     - not routed
     - 309.2 x 154.7
   * - r06
     - ``2db60c0``
     - detailed placement
     - 118,729
     - 118,236 logic cells
     - -43.5
     - -0.66
     - -11.9
     - not routed
     - not routed
     - 310.0 x 155.0
   * - r07
     - ``eafd60a``
     - global routing, repair unfinished
     - 123,018
     - 122,965 logic cells placed
     - -40.9 after the tree (-23.3 placed)
     - -0.18 (-0.36 placed)
     - -26.7 after the tree
     - 0 at global routing
     - not routed
     - 312.4 x 156.3
   * - r08
     - ``eafd60a``
     - detailed routing, stopped in its second pass
     - 123,018
     - 57.2% of the core after the tree
     - -3.5 after the tree (-271.0 at global routing)
     - -0.004 (-32.1 at global routing)
     - -94.2 after the tree (-184.7 at global routing)
     - 0 at global routing
     - 32,797 after the first pass
     - 312.4 x 156.3
   * - r09
     - ``eafd60a``
     - global routing (r08's placement, buffers re-parented)
     - 123,018
     - 57.4% of the core after the tree
     - -5.3 after the tree (-254.1 at global routing)
     - -0.005 (-25.9 at global routing)
     - -1.2 after the tree (-126.2 at global routing)
     - 0 at global routing
     - not routed
     - 312.4 x 156.3
   * - r10
     - ``eafd60a``
     - GDS and the whole sign-off run (r09's global routing, 4 detailed routing passes)
     - 123,018
     - 57% of the core after routing (28,013 um2)
     - -220.8 extracted
     - -22.1 extracted
     - -125.4 extracted
     - 0 at global routing
     - 6 after the router (2 shorts to VDD)
     - 312.4 x 156.3
   * - r11
     - ``eafd60a``
     - global routing (r08's placement, CTS_BUF_DISTANCE 50)
     - 123,018
     - not measured
     - 0.0 after the tree (-216.5 at global routing)
     - 0.0 (-27.4 at global routing)
     - +2.8 after the tree (-125.6 at global routing)
     - 0 at global routing
     - not routed
     - 312.4 x 156.3
   * - r12
     - ``eafd60a``
     - global routing (r11's tree, M5 to M7 adjustment 0.1)
     - 123,018
     - not measured
     - -60.8 at global routing
     - -4.3 at global routing
     - -45.7 at global routing
     - 0 at global routing
     - not routed
     - 312.4 x 156.3
   * - r13
     - ``eafd60a``
     - global routing (r09's tree, M5 to M7 adjustment 0.1)
     - 123,018
     - 57.4% of the core after the tree
     - -44.1 at global routing
     - -4.1 at global routing
     - -38.4 at global routing
     - 0 at global routing
     - not routed
     - 312.4 x 156.3
   * - r14
     - ``eafd60a``
     - global routing (flow reads the test controls free)
     - 123,018
     - 57.7% of the core after the tree
     - -21.2 after placement, -27.7 after the tree (-142.5 at global routing)
     - -0.31 after placement (-11.1 at global routing)
     - -4.5 after the tree (-35.5 at global routing)
     - 0 at global routing
     - not routed
     - 312.4 x 156.3
   * - r15
     - ``eafd60a``
     - final and GDS without the ECO round (fixed outline, grid fixes, clock gate copies)
     - 123,018
     - 57.6% of the core after routing
     - -21.2 after placement, -1.9 after the tree, -134.6 at global routing, -115.8 extracted
     - -0.31 after placement, -10.5 at global routing, -3.6 extracted
     - +2.1 after the tree, -37.6 at global routing, -40.4 extracted (FF)
     - 0 at global routing
     - 1 router violation after 64 passes; signoff DRC passes
     - 312.4 x 156.3
   * - r16
     - ``eafd60a``
     - ECO round on r15's routed database: repair done, its routing not finished
     - 123,018
     - 2,772 cells added by the repair
     - +0.1 repaired (estimate, touched nets on global routes)
     - 0.0 repaired (estimate)
     - +10.0 repaired at FF (estimate)
     - not run
     - not routed (first pass stopped, second interrupted)
     - 312.4 x 156.3
   * - r17
     - ``98fd35a``
     - final and GDS without the ECO round (estimate output ungated, settled gate balancing, lighter M2)
     - 123,414
     - 58.9% of the core after routing
     - -25.1 after placement, +0.1 after the tree, -168.6 at global routing (after its repair), -136.1 extracted
     - -0.49 after placement, -5.52 at global routing, -3.87 extracted
     - +6.0 after the tree, -61.9 at global routing, -42.9 extracted
     - 0 at global routing
     - 0 after 7 router passes (1 h 32 min, 14 threads)
     - 312.4 x 156.3
   * - r17e
     - ``98fd35a``
     - ECO round on r17 (every net routed again), final and GDS
     - 123,414
     - 59.0% of the core after the round
     - -37.2 extracted
     - -0.38 extracted
     - -9.9 extracted (one endpoint)
     - 0 at global routing
     - 0 after 7 router passes (1 h 42 min, 14 threads)
     - 312.4 x 156.3
   * - r17f
     - ``98fd35a``
     - ECO round on r17 with repair on global-route estimates: repair done, its routing cut off
     - 123,414
     - 735 cells added by the repair
     - -24.3 repaired (estimate)
     - -0.12 repaired (estimate)
     - -15.9 repaired at FF (estimate, one endpoint)
     - not run
     - not routed (machine shut down in the first pass)
     - 312.4 x 156.3
   * - r18
     - ``98fd35a``
     - global routing; stopped as its detailed routing began (r19 took its placement)
     - 123,414
     - 58.1% of the core after the tree
     - +0.1 after the tree, -177.9 at global routing (after its repair)
     - -5.42 at global routing
     - +6.0 after the tree, -26.7 at global routing
     - 0 at global routing
     - not routed
     - 312.4 x 156.3
   * - r19
     - ``98fd35a``
     - r18's placement; tree with scan branches, port balancing and local gates; final and GDS without the ECO round (its round on the touched nets stopped)
     - 123,414
     - 57.6% of the core after the tree
     - -28.4 after the tree, -52.2 at global routing (after its repair), -32.8 extracted
     - -0.09 after the tree, -0.44 at global routing, -0.22 extracted
     - +1.2 after the tree, -6.1 at global routing, -14.3 extracted (signoff, FF)
     - 0 at global routing
     - 0 after 8 router passes (1 h 6 min, 14 threads); signoff's routing and DRC pass
     - 312.4 x 156.3
   * - r19e
     - ``98fd35a``
     - ECO round on r19 (every net routed again), final and GDS
     - 123,414
     - 57.9% of the core after the round
     - -24.2 extracted (signoff)
     - -0.07 extracted
     - +1.0 extracted (signoff, every corner)
     - 0 at global routing
     - 0 after 8 router passes (69.5 min, 14 threads); signoff's routing and DRC pass
     - 312.4 x 156.3
   * - r19f
     - ``98fd35a``
     - second ECO round on r19e with clock corrections (flow of ``9dbc6eb``): corrections printed, repair not finished (machine replaced)
     - 123,414
     - 27 leaf buffers, 1 gate copy and 6 port registers moved
     - -14.5 after the corrections (estimate)
     - -0.05 after the corrections (estimate)
     - -27.7 after the corrections at FF (estimate, before hold repair)
     - not run
     - not routed
     - 312.4 x 156.3
   * - r20
     - ``98fd35a``
     - ``make signoff`` from a clean clone of ``9dbc6eb`` at 8 threads: equal to r19 through global routing and the router's first pass; still routing when recorded
     - 123,414
     - 57.6% of the core after the tree
     - -28.4 after the tree, -52.2 at global routing
     - -0.09 after the tree, -0.44 at global routing
     - +1.2 after the tree, -6.1 at global routing
     - 0 at global routing
     - 31,068 and 3,118 after the first two passes (2 h 6 min, 8 threads, peak 44.7 GB)
     - 312.4 x 156.3
   * - r21
     - ``98fd35a``
     - the flow of ``705837f`` by its stage targets to detailed routing at 14 threads, on a new machine: equal to r19 at every stage read; the router's memory read as it grows (runs/r21_route_memory_batches.rst)
     - 123,414
     - 57.6% of the core after the tree
     - -28.4 after the tree, -52.2 at global routing
     - -0.09 after the tree, -0.44 at global routing
     - +1.2 after the tree, -6.1 at global routing
     - 0 at global routing
     - 0 after 8 passes (31,068, 3,118, 1,870, 32, 6, 3, 3, 0) in 2 h 53 min at 14 threads, peak 46.1 GB
     - 312.4 x 156.3
   * - r22
     - ``98fd35a``
     - ECO round with clock corrections on r21's routed database (flow of ``ba0bf20``): repaired on estimates, stopped in detailed routing's third pass with DRT-1231 (runs/r22_eco_clock_round.rst)
     - 123,414
     - 693 cells added, 220 changed, 37 clock corrections
     - -25.2 after the corrections, +10.5 after repair (estimate)
     - -0.15 after the corrections, 0.0 after repair (estimate)
     - -74.0 after repair at FF, one endpoint (estimate)
     - not read
     - 19,455 and 1,904 after two passes of 11,387 touched nets (42.7 and 49.6 min, 14 threads, peak 47.8 GB); stopped
     - 312.4 x 156.3
   * - r23
     - ``98fd35a``
     - ECO round with clock corrections, 5% slew margin and the hold mend on r21's routed database, every net routed again (flow of ``90e4870``; runs/r23_eco_clock_all_nets.rst)
     - 123,414
     - 667 cells added, 220 changed, 37 clock corrections, 8 hold mend buffers
     - +4.8 after repair (estimate), -101.9 extracted
     - 0.0 after repair (estimate), -1.61 extracted
     - +10.0 after repair at FF (estimate), -107.4 extracted at FF
     - 0 (global routes kept)
     - 0 after 8 passes (31,689, 3,350, 2,022, 41, 6, 3, 3, 0) in 3 h 7 min at 14 threads, peak 47.8 GB
     - 312.4 x 156.3
   * - r24
     - ``be497e8``
     - the whole flow from an empty folder on the mended ring parser (flow of ``256919f``, 12 threads), the ECO stage's default round and the whole sign-off run (runs/r24_ring_parser_rebuild.rst)
     - 123,931
     - 57.5% of the core after the tree; 534 cells added and 138 changed by the ECO round
     - -4.2 after the tree, -38.6 at global routing, -42.8 routed and extracted, +6.2 after the ECO round
     - -0.05 after the tree, -0.55 at global routing, 0.0 after the ECO round
     - -21.5 after the tree, +0.4 at global routing, +2.0 after the ECO round
     - 0 at global routing
     - 0 after 7 passes (30,575, 3,215, 1,977, 40, 4, 4, 0) in 1 h 8 min at 12 threads, peak 46.2 GB; after the ECO round 0 after 7 passes in 1 h 5 min, peak 47.8 GB
     - 312.4 x 156.3
   * - r25
     - ``be497e8``
     - second ECO round on r24's result: port register groups moved by gate or leaf buffer, scan enable leaves sized up, fresh global routes, every net routed again (ECO scripts of ``2ec7622``; runs/r25_port_groups_eco.rst); tree stage rerun with the mended SRAM clocks of ``079a538`` (probe)
     - 123,931
     - 69 cells added and 47 changed, 16 clock moves, 8 buffers sized up
     - -4.1 after repair (estimate), -60.1 extracted
     - -5.3 after repair (estimate), -1.69 extracted
     - +10.0 after repair at FF (estimate), -33.7 extracted at SS
     - 0 (fresh global routes)
     - 0 after 7 passes (30,509, 3,181, 2,004, 49, 4, 4, 0) in 1 h 23 min at 12 threads, peak 46.7 GB
     - 312.4 x 156.3
   * - r26
     - ``be497e8``
     - the tree stage again on r24's placement with the SRAM clock buffers placed before balancing (flow of ``fdf9e36``, 12 threads), global and detailed routing and the ECO stage's default round (runs/r26_tree_mend_layout.rst)
     - 123,931
     - 57.4% of the core after the tree; 1,066 cells added and 39 changed by the ECO round
     - -6.4 after the tree, -9.7 at global routing, +0.1 routed and extracted, +12.7 after the ECO round
     - -0.01 after the tree, -0.01 at global routing, 0.0 after the ECO round
     - +9.5 after the tree, -16.9 at global routing, -27.7 routed and extracted at FF, -6.2 at FF after the ECO round
     - 0 at global routing
     - 0 after 5 passes (19,558, 2,861, 1,791, 37, 0) in 59 min at 12 threads, peak 46.3 GB; after the ECO round 0 after 7 passes (19,544, 2,811, 1,698, 50, 4, 4, 0) in 1 h 18 min, peak 47.8 GB
     - 312.4 x 156.3
   * - r27
     - ``be497e8``
     - second ECO round on r26's result: one leaf buffer and six port registers moved, seven scan enable leaves sized up, fresh global routes, every net routed again (flow of ``9ea7ff8``; runs/r27_second_round_fresh_routes.rst)
     - 123,931
     - 196 cells added and 38 changed, 7 clock moves
     - +20.2 after repair (estimate), -76.0 extracted
     - 0.0 after repair (estimate), -0.55 extracted
     - +10.0 after repair at FF (estimate), -1.4 extracted at FF
     - 0 (fresh global routes)
     - 0 after 7 passes (30,920, 3,058, 1,796, 50, 14, 14, 0) in 1 h 18 min at 12 threads, peak 47.8 GB
     - 312.4 x 156.3
   * - r28
     - ``be497e8``
     - second ECO round on r26's result as r27's, with the untouched nets' wires kept through fresh global routes and the touched nets routed alone (runs/r28_second_round_kept_wires.rst); stopped in routing
     - 123,931
     - 196 cells added and 44 changed, 7 clock moves
     - -6.9 after repair (estimate)
     - -0.01 after repair (estimate)
     - +10.0 after repair at FF (estimate)
     - 0 (fresh global routes)
     - stopped in the third pass on two pins without an access point (DRT-1231), after 10,832 and 1,771 violations in 23.3 and 22.0 min; no routed result
     - 312.4 x 156.3

Hold figures before the tree are those of the SRAM inputs, which the clock tree stage repairs. Runs r01 and r02 were made with the flow
scripts of commit ``da30cc8`` in their working state of the time; r03 with that commit's scripts.

Run r08 is the first made from a clean flow folder by the stage targets alone (``make place``, ``make cts``,
``make grt``, ``make route``), with the flow of commit ``8987928``.

Runs r04 and r07 ran their stages after placement with the flow's own stage targets (``do-4_1_cts``,
``do-5_1_grt`` and so on) and the committed scripts, not through ``make cts``: the constraints had been edited in
between, and the content stamp of synthesis, which covers the SDC, would have redone the whole run.
