r22: the ECO round with clock corrections on r21's routed database
==================================================================

Run r22 is the ECO stage's round with clock corrections (``flow/eco_clock.tcl``), a 5% margin below the slew and
capacitance limits, and routing of the touched nets with their row neighbours, as the first round on run r21's
routed database (``5_route``, the flow of ``705837f``; r21's figures equal r19's at every stage)::

    make eco FLOW_THREADS=14 FLOW_ECO_CLOCK=1 FLOW_ECO_SLEW_MARGIN=5 FLOW_ECO_REROUTE=touched

On r21 the same round had stopped twice (runs/r21_route_memory_batches.rst): in ``flow/spef_drop.py`` (mended in
``2e0c6ba``), then with EST-0005 at the estimate after the corrections. This record gives the cause of that stop, a
second fault that the same probe found, the fixes (``49b8891`` and the commit of this record), and the round that
ran with them.

The stop at the estimate (EST-0005)
-----------------------------------

r21's record put the stop down to the legalization of the moved leaf buffers. A probe session on the same database
(the stage's scripts with a count, after each step, of the nets of more than one pin without global routing guides,
and of ``grt::have_routes``) showed otherwise::

    guideless after_dpl 0
    guideless after_gates 2 clknet_leaf_7_clk_core clknet_leaf_60_clk_core
    guideless before_estimate 2 clknet_leaf_7_clk_core clknet_leaf_60_clk_core
    probe before_estimate unplaced 0  bterms_none 0 have_routes 0
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The legalization leaves every net with its guides. The gate re-hang (rule 2) hung three lane 0 gate copies onto
``clknet_leaf_7_clk_core`` and ``clknet_leaf_60_clk_core``, which in the routed database are leaf buffers without
loads: one pin, no wire, no guides. The global router loads its routes from the database's guides at its first
query, and only while every net of more than one pin has guides; in the ECO session that first query was the
estimate after the corrections, so no routes were loaded. A first probe that queried the routes right after
``global_route -start_incremental`` passed the same estimate. ``flow/eco.tcl`` now queries them there, and fails if
there are none.

The changed nets had no wire
----------------------------

The probe, past the estimate, read setup -114.9 ps at SS and hold -77.9 ps after the corrections (against -32.8 ps
and -0.4 ps before). Its worst path, lane 2's ``stage4_carry[34]`` to ``stage5_products[52]``, launched at 371.7 ps
and captured at 253.9 ps, under leaf buffers that rule 1 had moved 24 um to their registers; their net read::

    clknet_2_1__leaf_gen_lane[2].u_filter_lane/lane_clock_part9  fanout 10  cap 4.4 fF  wire delay 0.0 ps

against 8.07 fF of extracted wire alone in the input's SPEF. The stage read the input's SPEF without the changed
nets (``spef_drop.py``), expecting them to keep their estimates; but reading a SPEF replaces every parasitic of its
corner. On OpenROAD's gcd example, with the stage's two corners, a net left out of the SPEF read 0.447 fF of wire
after the estimate and 0.000 after the SPEF; a second SPEF with the estimate alone replaced the first as well
(442 nets without parasitics). So the changed nets were timed with no wire, r19f's round as well, whose -14.5 ps
at its estimate rests on the same reading.

Fix: ``estimate_parasitics -global_routing -spef_file`` writes the estimator's SPEF of each corner, and
``spef_drop.py`` puts the changed nets' sections from it into the input's SPEF, converted to its units (the
estimator writes femtofarads and kilohms, the extractor picofarads and ohms). On gcd the net left out then read
0.364 fF. A named net that the estimate lacks is an error, unless the input's SPEF holds it without wires too: the
two leaf nets above have neither wire nor route, so they stay without wire until the round routes them. ``make
flow_tests`` gains a lacking net, an unparsed estimate line (both caught) and a merge whose values are checked.

Rule 2 hanging gate copies onto leaf buffers without loads is itself worth a look: those buffers are remains of the
tree after earlier re-hangs, and drive nothing until a gate is hung on them.

A first attempt of the round with only the first fix (stopped by hand)
-------------------------------------------------------------------------

Before the second fault was found, the round ran with the first fix alone: after the corrections setup -114.9 ps,
hold -77.9 ps at SS and -67.9 ps at FF; surplus hold buffer removal took 18 buffers off lane 2's stage 5 paths on
that false setup figure, and repair ended at +3.2 ps setup and +12.9 ps hold on the same false timing. It then
routed 14,166 nets (11,984 of them neighbours' nets) and was stopped by hand 18 minutes into the router's first
pass (40%, 6,773 violations, 46.9 GB at 30%) once the fault was understood: its repair had worked on wrong figures.

The round with both fixes
-------------------------

Started again at 03:04 UTC with the same command, on the flow of ``ba0bf20``, the round ran to detailed routing
(``checks/eco_timing.txt``, the stage's report; times at 14 threads)::

    round 1 before slow setup_wns_ps -32.8 setup_tns_ps -220.7 hold_wns_ps -0.4 hold_tns_ps -0.4
    round 1 before fast setup_wns_ps 193.1 setup_tns_ps 0.0 hold_wns_ps -14.1 hold_tns_ps -90.2
    round 1 clock_changes 37
    round 1 clock slow setup_wns_ps -25.2 setup_tns_ps -148.9 hold_wns_ps -26.9 hold_tns_ps -196.6
    round 1 clock fast setup_wns_ps 193.4 setup_tns_ps 0.0 hold_wns_ps -23.6 hold_tns_ps -512.7
    round 1 ports_buffered 21 scan_en scan_in[16] scan_in[4] scan_in[5] scan_out[0] ...
    round 1 unhold_removed 1 unhold_moved 1
    round 1 repaired slow setup_wns_ps 10.5 setup_tns_ps 0.0 hold_wns_ps -38.3 hold_tns_ps -38.3
    round 1 repaired fast setup_wns_ps 182.9 setup_tns_ps 0.0 hold_wns_ps -74.0 hold_tns_ps -74.0
    round 1 neighbour_nets 9942
    round 1 cells_added 693 cells_changed 220 nets_rerouted 11387

``spef_drop: 58 nets left out, 2 named nets without extracted wires, 58 estimated nets put in, 2 named nets without
wires or estimate``. The corrections were those of r21's attempts (37 changes: 27 leaf buffers, 5 gate copies, 5 port
registers). With the changed nets estimated, the corrections took setup at SS from -32.8 ps to -25.2 ps (TNS from
-220.7 to -148.9 ps) and left hold to the repair: -26.9 ps at SS and -23.6 ps at FF (TNS -512.7 ps). Repair then
met setup on the estimate (+10.5 ps at SS, above the 0 that the stage needs though not its 20 ps margin) and took
hold from 505 endpoints to one: lane 0's ``stage6_accumulators[95]/SI``, at -74.0 ps at FF (-38.3 ps at SS). The
hold repair's log shows why it stopped there::

    [INFO RSZ-0046] Found 505 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -96.267 | -827.156 | gen_lane[0].u_filter_lane/stage6_accumulators[97]$_DFF_P_/D
           10 |       0 |      19 |            0 |    +0.0% | -87.292 | -611.758 | gen_lane[0].u_filter_lane/stage6_accumulators[95]$_DFF_P_/SI
        final |       0 |      28 |            0 |    +0.1% | -74.038 | -74.038 | gen_lane[0].u_filter_lane/stage6_accumulators[95]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The scan input's endpoint held at -87.3 ps for 500 iterations, while the table's buffer count rose to 526 and then
started again from 3; the repair ended with 28 hold buffers (RSZ-0032) and the endpoint at -74.0 ps. A likely
cause, not yet traced: lane 0's stage 6 registers are split across gate copies that rule 2 re-hung (``part5``,
``part6`` and ``part9`` earlier by 23 to 24 ps, ``part16`` later by 36 ps), and ``part5``, ``part6`` and ``part9``
now hang on the two leaf nets that have neither wire nor estimate, so a scan path between two copies reads a skew
that the estimate cannot settle. The path is to be read again on an extracted result.

Detailed routing of the 11,387 touched nets (9,942 of them neighbours' nets) took 8.8 minutes of pin access, then::

    pass 1: 19,455 violations, 42.7 min, peak 47.8 GB
    pass 2: 1,904 violations, 49.6 min
    pass 3: [ERROR DRT-1231] Pin gen_lane\[3\].u_filter_lane/stage8_products\[67\]$_DFF_P_/SI does not have access point

at the same pin as run r19's round of touched nets. The stage's retry read the pin from the log, as meant, removed
the wire of its net (``gen_lane[3].u_filter_lane/_00156_``) and started the router again. That restart routes every
touched net anew from its first pass, since the router writes nothing back before its end: about two hours more on
this machine, which the session could not give, so the retry was stopped by hand 3 minutes in. The round gives no
routed database and no extracted figure; r19e's sign-off figures stand.

What it settles, and what is open
---------------------------------

- EST-0005 after the corrections: cause found (gate copies re-hung onto leaf buffers without loads, and the router's
  lazy loading of its routes) and mended.
- Changed nets timed with no wire: found and mended; the estimate after the corrections now reads -25.2 ps against
  the false -114.9 ps, and r19f's -14.5 ps is void.
- Routing the touched nets and their row neighbours took as long and as much memory as routing every net (r21: 40.7
  and 63.0 minutes for the first two passes of every net; here 42.7 and 49.6 for the touched ones, 47.8 GB), so on
  this machine it saves no time, and the router's third pass still stops at the same scan input.
- Why that pin: a probe session repeated the round up to its routing at 8 threads (its report gave the same 37
  corrections, 693 added and 220 changed cells, and the same timing figures) and
  read the cell of ``stage8_products[67]`` (at x = 259.9 um, y = 103.7 um): no new or changed cell lies within
  3 um of it in its row or the rows beside it, and none of its nets (``SI`` on a 10-pin net, ``D``, ``QN``, ``SE``,
  ``CLK``) was touched; all kept their wires. The router's pin access covered every cell (``#scanned instances =
  144277``, ``#stdCellPinNoAp = 0``), as in r21's full routing. So the stop is not a row neighbour's doing, and no
  rule of neighbours prevents it: it came in the third pass, at a cell whose nets all kept their wires, and at the
  same pin as r19's round; how the router loses that pin's access point there is not known.
  Each retry costs a whole routing. The next attempt routes every net again, as r19e's round did
  (``FLOW_ECO_REROUTE=all``), which on this machine costs no more than the touched nets did.
- The one hold endpoint that repair left (lane 0's ``stage6_accumulators[95]/SI``, -74.0 ps at FF on the estimate)
  would fail sign-off if routing confirmed it.
