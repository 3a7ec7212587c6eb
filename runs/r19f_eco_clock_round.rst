r19f: a second ECO round with clock corrections, on run r19e (not run to its end)
==============================================================================

Run r19f is a second ECO round on run r19e's routed database (``5_4_eco_1``), with the clock corrections of
``flow/eco_clock.tcl`` ahead of the repairs, a 5% margin below the slew and capacitance limits, and detailed routing
of the touched nets with their row neighbours. It aims at the three items that r19e's whole sign-off run left open
(signoff/pending): setup -24.2 ps between two copies of the estimate output's rotation gate, three port registers
outside the skew window (worst +82.3 ps at SS), clock slew up to 120.2 ps at TT on 26 pins, and 25 pins up to 0.327 ns
of slew at SS.

The flow is that of commit ``9dbc6eb`` (``FLOW_ECO_ROUNDS=2``; the default stays one round). The round ran as the
stage's own command, 14 threads::

    ECO_INPUT=5_4_eco_1 ECO_OUTPUT=5_4_eco_2 ECO_ROUND=2 ECO_REROUTE=touched ECO_SLEW_MARGIN=5 ECO_CLOCK=1 \
      ECO_CLOCK_SLEW=50 ECO_NEIGHBOUR_PINS=40 ... make -C $FLOW_HOME ... run RUN_SCRIPT=flow/eco.tcl

No attempt reached detailed routing. The last one, with every failure below mended, was cut off when the machine
was replaced, and its folder went with it; so the round has no result, and the block's figures stay those of r19e.
The figures below are the round's own estimates, printed by the stage (extracted parasitics of r19e for unchanged
nets, global-route estimates for changed ones); none is a sign-off figure.

The corrections
---------------

``flow/eco_clock.tcl`` reads the routed block with its extracted parasitics and applies three rules, each printed to
the stage's report:

1. A leaf buffer whose registers lie within 40 um of each other but which stands more than 10 um from their centre
   moves to the centre when a register clock pin reads more than 50 ps of slew at SS, or when its wire to them
   crosses an SRAM. On r19e, the coefficient path's leaf buffers stood at x = 191.5 um, east of window SRAM 2 (x 172.47
   to 189.19 um), while their registers sat in the channel at x 160 to 170 um; sign-off read 120.2 ps there. The
   moved buffers are legalized with every other cell locked.
2. A clock gate copy whose registers fail setup (capture or launch below 0), and whose capture and launch slacks
   differ by more than twice the margin, is re-hung on the ungated tree net within 40 um that shifts it by half the
   difference.
3. A port register (found from the ports through the logic cones; the test controls and clocks left out) outside
   the window of 5% of the period about the mean is moved onto a net under a copy of the same gate (same enable and
   test enable) within 40 um whose arrival is nearest the mean.

The changed nets are estimated from their global routes; the others keep r19e's extracted parasitics
(``flow/spef_drop.py`` writes the SPEF without the changed nets).

What the last attempt to print its corrections showed
-----------------------------------------------------

- Rule 1 moved 27 leaf buffers.
- Rule 2 moved the rotation gate copy ``part4`` from ``clknet_leaf_256_clk_core_regs`` (clock pin 361.8 ps) to
  ``clknet_leaf_274_clk_core_regs`` (about 314 ps).
- Rule 3 moved the estimate output's lane 0 ``stage5_products[32]`` (402.0 to 351.8 ps), lane 3
  ``stage4_partial[63]``, the coefficient path's ``staging0[68]`` (417.6 to 349.3 ps) and ``staging1[1]`` (441.7 to
  383.1 ps), ``lane_valid[0]`` and estimate data registers by 5 to 10 ps.
- After the corrections, at the stage's estimate: setup -14.5 ps (TNS -49.4 ps) at SS, hold -27.7 ps (TNS
  -131.6 ps) at FF, which the round's hold repair was to mend.

Failures, in order, each with its cause and fix
-----------------------------------------------

Each stopped the round before detailed routing; each fix is in ``9dbc6eb``.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What the stage printed
     - Cause
     - Fix
   * - 1
     - rule 1: no leaf found
     - leaves were searched for only among nets with ``clkload`` dummy loads
     - registers count as loads too
   * - 2
     - a Tcl error on a NULL net
     - a clock gate's ``GCLK`` without a net
     - gates without an output net are skipped
   * - 3
     - slacks of the order of 1e13
     - slacks were scaled to ps, but the SDC's unit is already ps
     - the scale taken out
   * - 4
     - gates with +96 ps moved
     - rule 2 moved any gate with a large capture-launch difference
     - only gates whose registers fail setup
   * - 5
     - clock gates moved by rule 3
     - the port cone reached the gates' enables
     - ICG cells left out of the cones
   * - 6
     - ``all_fanout`` not found
     - not available in the flow's OpenROAD
     - own cone traversal over the database
   * - 7
     - EST-0104, inconsistent parasitics state
     - the edits came after ``estimate_parasitics``
     - the corrections moved ahead of the estimates
   * - 8
     - RSZ-0074 in the repair
     - a global route end and restart around the corrections
     - removed; the single incremental global route holds them
   * - 9
     - GRT-0232 in ``repair_design``
     - a moved leaf buffer's centre fell on an SRAM
     - moved cells are legalized, with the others locked
   * - 10
     - none: cut off by the machine's replacement
     - 
     - 

Open
----

- The round has not been routed or signed off; whether the moved leaf buffers and gates hold their gains once
  extracted is not known. The r19e figures in signoff/pending stand.
- Detailed routing of the touched nets used about 7.5 GB plus 2.8 GB a thread on run r19's round (47.8 GB at 14
  threads); ten threads or fewer would be expected to stay under 40 GB, not yet measured.
