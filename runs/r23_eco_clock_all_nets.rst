r23: the ECO round with clock corrections and the hold mend, every net routed again
=====================================================================================

Run r23 is the ECO stage's default round since ``90e4870`` on run r21's routed database (``5_route``, the flow of
``705837f``, equal to r19 at every stage): the clock corrections of ``flow/eco_clock.tcl``, repair with a 5% margin
below the slew and capacitance limits, the new hold mend, and every signal net routed again from its global route::

    make eco FLOW_THREADS=14

What changed since r22
----------------------

Two changes, both in ``90e4870``, each from a cause that r22's record names:

- The hold repair left one endpoint in r22, lane 0's ``stage6_accumulators[95]/SI``, at -74.0 ps at FF after 500
  iterations (RSZ-0064). ``flow/eco_hold_mend.tcl`` now puts a BUFx2 in front of each load pin that still misses the
  hold margin after the repair (``insert_buffer -load_pins``), one at a time and worst first, while the pin keeps
  40 ps of setup, and at most 12 a pin; a pin left is reported with its reason, and the sign-off run judges it. On
  OpenROAD's gcd example with 40 ps of added hold uncertainty the procedure took hold from -51.6 ps to +13.9 ps with
  43 buffers, and with its setup floor above every pin's setup slack it left all 23 failing pins with reason
  ``setup`` and inserted nothing.
- Rule 2 of the clock corrections hung lane 0's gate copies ``part5``, ``part6`` and ``part9`` on two leaf buffers
  without loads, which in the routed database have no wire and no global route, so those copies were timed with no
  wire until routing. Rule 2 now leaves such nets out of its candidates.

The repair, on estimates
------------------------

From the stage's report (``checks/eco_timing.txt``; 14 threads)::

    round 1 before slow setup_wns_ps -32.8 setup_tns_ps -220.7 hold_wns_ps -0.4 hold_tns_ps -0.4
    round 1 before fast setup_wns_ps 193.1 setup_tns_ps 0.0 hold_wns_ps -14.1 hold_tns_ps -90.2
    round 1 clock_changes 37
    round 1 clock slow setup_wns_ps -25.2 setup_tns_ps -148.9 hold_wns_ps -8.6 hold_tns_ps -27.1
    round 1 clock fast setup_wns_ps 193.4 setup_tns_ps 0.0 hold_wns_ps -18.3 hold_tns_ps -283.3
    round 1 hold_mend gen_lane[0].u_filter_lane/stage6_accumulators[95]$_DFF_P_/SI hold_ps -74.0 to -62.6 setup_ps 723.8
    ...
    round 1 hold_mend gen_lane[0].u_filter_lane/stage6_accumulators[95]$_DFF_P_/SI hold_ps 5.9 to 17.3 setup_ps 535.7
    round 1 hold_mended 8 left 0
    round 1 repaired slow setup_wns_ps 4.8 setup_tns_ps 0.0 hold_wns_ps 13.7 hold_tns_ps 0.0
    round 1 repaired fast setup_wns_ps 182.9 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
    round 1 cells_added 667 cells_changed 220 nets_rerouted 1398
    round 1 nets_rerouted_all 138023

The corrections were r22's 37, except that rule 2 now hung ``part5`` and ``part9`` on ``clknet_leaf_6_clk_core``
(a leaf net with loads and wires) and kept ``part6``. ``spef_drop.py`` then found no named net without wires
(r22: two). With every changed net estimated, hold after the corrections read -8.6 ps at SS and -18.3 ps at FF
(r22: -26.9 and -23.6 ps), so the leaf nets without wire had made r22's hold look worse, not better. The hold
repair still stopped at the same scan input at -74.0 ps (``RSZ-0046`` found 491 endpoints, ``RSZ-0064`` at the
end), so that miss is not the leaf nets' doing; the mend took it to +17.3 ps with eight buffers in 7 seconds, its
setup slack going from 723.8 to 535.7 ps. Setup ended at +4.8 ps at SS on the estimate, under the repair's 20 ps
margin (r22: +10.5 ps).

Detailed routing of every net
-----------------------------

Pin access 8.1 minutes (144,251 instances). The router's passes (14 threads)::

    pass 1: 31,689 violations, 50.7 min, peak 47.8 GB
    pass 2:  3,350 violations, 68.4 min
    pass 3:  2,022 violations, 42.3 min
    pass 4:     41 violations, 18.4 min
    pass 5 to 8: 6, 3, 3, 0 (7 min in all)
    detailed routing 3 h 6.9 min, 36 h 47 min of processor time; the stage's detailed_route step 11,775 s

Every net routed with **no violation**, as r21's full routing (31,068, 3,118, 1,870, 32, 6, 3, 3, 0 in 2 h 53 min),
and at the same peak, with 2.4 GB of swap in use during the second pass. Fill 10 s, extraction of the result 297 s.

Result
------

The extracted result is much worse than its estimate, and worse than r19e's::

    round 1 after slow setup_wns_ps -101.9 setup_tns_ps -1607.0 hold_wns_ps -93.0 hold_tns_ps -229.7
    round 1 after fast setup_wns_ps 186.2 setup_tns_ps 0.0 hold_wns_ps -107.4 hold_tns_ps -471.0
    eco_report: routing violations 0 (input 0)
    eco_report: PASS

(The stage's report check passes: it asks that every round report in full and add no routing violation; it does
not judge slack, which the sign-off run does.) A probe session read the routed database with its extracted
parasitics, one corner at a time for each listing (``find_timing_paths``, ``report_checks -format
full_clock_expanded``):

- Setup, -101.9 ps at SS: every one of the 13 worst endpoints is a lane 0 ``stage6_accumulators`` register fed from
  ``stage5_products``. The worst launches at 403.7 ps under gate copy ``part13`` (which rule 2 kept) and is
  captured at 1079.0 ps under ``part18``, a skew that the path can carry; what breaks it is the data path, whose
  first gate after the launching register, ``_16305_`` (INVx1), takes 158.1 ps at SS.
- Hold, -107.4 ps at FF and -93.0 ps at SS: the coefficient path's ``working`` registers (``working[120]``,
  ``[108]``, ``[76]``, ``[254]``), fed from ``staging0`` and from each other's scan outputs. At FF the capture clock
  of ``working[120]`` reaches 385.2 ps against a launch of 204.1 ps: the leaf buffer
  ``clkbuf_1_0__f_u_coef_path.u_working_gate.gated_clock_part6``, which rule 1 had moved 17.3 um west to its
  registers (slew 61.4 ps at SS before the move), takes 84.0 ps and its wire to ``working[120]/CLK`` 96.0 ps, at
  the fast corner. Before the round that register's hold met (r19e: hold met at every corner).

The extracted SPEF shows that net's growth: ``clknet_1_0__leaf_u_coef_path.u_working_gate.gated_clock_part6``
drives the same four registers before and after the round, and reads 18.0 fF and 2.15 kohm of summed wire
resistance in r21's extraction (``5_route.spef``), against 30.8 fF and 7.66 kohm in r23's (898 capacitance
entries), although the move had put the buffer nearer its registers. The routed wire of the moved buffer is longer
than the one it replaced, so the router took a detour there.

So the clock corrections judged on estimates did not survive routing: the moved leaf buffer's net came out with a
wire delay that its estimate did not show, and the hold mend and repair had nothing to act on there, since the
estimate gave that register slack. Where the detour runs and why (the layers and the region of the new wire) was not
read in this session. r19e's sign-off figures stand, and the stage's default round goes back to r19e's
settings (no clock corrections, no slew margin, every net routed), with the hold mend and rule 2's new filter kept
(rule 2 runs only with the corrections). r19e ended with hold met at every corner; the default with the mend has
not run yet.

What it settles, and what is open
---------------------------------

- The round routes every net with no violation after eight passes, in 3 h 7 min at 14 threads (47.8 GB), with the
  clock corrections, the slew margin and the hold mend in it: the stage itself runs to its end.
- The hold mend works on the block: it took the scan input that repair had left at -74.0 ps to +17.3 ps (estimate)
  with eight buffers.
- The clock corrections are not yet a gain: extracted, setup -101.9 ps and hold -107.4 ps, against r19e's -24.2 ps
  and +1.0 ps. The moved leaf buffers need a check of their routed wire before they can count; until then
  ``FLOW_ECO_CLOCK`` stays off by default.
- No sign-off run was made on r23's database, since the flow's own extraction already fails it by far.
