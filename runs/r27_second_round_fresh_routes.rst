r27: a second ECO round on run r26's result, with leaf and register clock moves and fresh global routes
========================================================================================================

Run r27 is the ECO stage's round 2 on run r26's round-1 result (``5_4_eco_1.odb``), with the flow of ``9ea7ff8``
at 12 threads::

    make eco FLOW_ECO_ROUNDS=2 FLOW_ECO_FIRST=2 FLOW_THREADS=12

It aimed at r26's four sign-off misses: hold at FF on eight ``pass_in_data`` paths into the pass-through's first
stage (-6.4 ps), 17 scan enable pins over the slew limit at SS, clock slew of 91.8 ps at TT on the 7 registers of
one lane 0 leaf net, and 1 port register outside the clock window at SS. The round routed clean but extracted at
setup -76.0 ps at SS, so it is a record, not the layout; r24 stays the layout.

Clock moves
-----------

The flow's extraction of r26 reads the lane 0 leaf net ``clknet_2_2__leaf_gen_lane[0].u_filter_lane/lane_clock_part10``
at 95.6 ps at SS, the only leaf net over 50 ps. Its ``BUFx12`` and a dummy load of the tree builder (``clkload926``)
stand west of window SRAM 2 (169.3, 66.2 um), its seven registers east of it (192 to 193 um). The routed wire goes
round the SRAM's north end (up to y = 94 um on M2 to M4), about 90 um for a 23 um span: 3.49 kohm of summed wire
resistance and 15.5 fF in sign-off's TT extraction.

A dry run of the leaves rule (``flow/eco_clock.tcl``) as it stood moved twelve leaf buffers, eleven of them at 24
to 40 ps because their straight line to their registers crossed a macro, and one of those stopped legalization
(DPL-0036, lane 2's ``lane_clock_part27``). Since ``9ea7ff8`` the rule moves on the slew alone and takes the dummy
loads with their buffer. The round then moved one leaf buffer, from (169.7, 66.3) to (192.7, 61.9) um, and six
port registers (lane 3 ``stage3_terms[32]``, ``stage6_accumulators[17]`` and ``[39]``, the estimate output's
``phase_step[2]`` and ``skid_data[97]``, the pilot intake's ``ready_register``), to nets 11 to 68 ps nearer the
flow's mean of 358.5 ps. Seven scan enable leaf buffers went from ``BUFx4`` to ``BUFx6f``, which took their worst
scan input from 306.9 to 328.0 ps down to 234.4 to 275.0 ps at SS (aim 304 ps).

Repair and routing
------------------

From ``checks/eco_timing.txt``::

    round 2 before slow setup_wns_ps 12.7 setup_tns_ps 0.0 hold_wns_ps 17.0 hold_tns_ps 0.0
    round 2 before fast setup_wns_ps 162.8 setup_tns_ps 0.0 hold_wns_ps -6.2 hold_tns_ps -22.1
    round 2 clock slow setup_wns_ps 12.7 setup_tns_ps 0.0 hold_wns_ps 3.4 hold_tns_ps 0.0
    round 2 clock fast setup_wns_ps 162.8 setup_tns_ps 0.0 hold_wns_ps -8.6 hold_tns_ps -33.5
    round 2 repaired slow setup_wns_ps 20.2 setup_tns_ps 0.0 hold_wns_ps 17.0 hold_tns_ps 0.0
    round 2 repaired fast setup_wns_ps 162.8 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
    round 2 cells_added 196 cells_changed 38 nets_rerouted 424
    round 2 nets_rerouted_all 138887
    round 2 routing_violations 0
    round 2 after slow setup_wns_ps -76.0 setup_tns_ps -549.1 hold_wns_ps 13.4 hold_tns_ps 0.0
    round 2 after fast setup_wns_ps 168.7 setup_tns_ps 0.0 hold_wns_ps -1.4 hold_tns_ps -1.6

The round's input global routing of every net took 498 s. Detailed routing of all 138,887 nets::

    pass 1: 30,920 violations, 21.4 min, peak 47.8 GB
    pass 2:  3,058 violations, 29.9 min
    pass 3:  1,796 violations, 15.5 min
    pass 4:     50 violations,  7.0 min
    pass 5:     14 violations,  1.0 min
    pass 6:     14 violations,  0.2 min
    pass 7:      0 violations,  2.5 min

No violation after seven passes, 1 h 18 min of routing (r26's round 1 from the routing stage's guides: 19,544
violations in its first pass). The stage took 105 minutes.

Where the setup went
--------------------

A probe session read ``5_4_eco_2.odb`` and ``5_4_eco_1.odb`` with their own extracted SPEF, one report each at SS.
Of the 22 failing endpoints, 21 are lane 0 ``stage6_accumulators`` registers; the 22nd is the offset unit's
``base_carry[0]`` (-1.2 ps). The worst, ``stage6_accumulators[104]``, read +21.5 ps after round 1 (its worst path
from ``stage5_products[72]``) and -76.0 ps after round 2, on a path from ``stage5_products[81]`` whose cells and
places the round did not change. Two nets of that path came out longer:

.. list-table::
   :header-rows: 1

   * - Net
     - Span
     - Round 1 (extracted)
     - Round 2 (extracted)
   * - ``net13498`` (``place13499``, BUFx3, to ``_15021_``)
     - 91.8 to 191.5 um, across window SRAM 1 and the coefficient bank
     - 23.8 fF, 2.09 kohm
     - 31.1 fF, 4.39 kohm (57.6 ps of wire, 215 ps slew at the load)
   * - ``gen_lane[0].u_filter_lane/_09607_`` (``_16449_``)
     - 168.3 to 193.9 um, across window SRAM 2
     - 9.6 fF, 1.08 kohm
     - 15.1 fF, 2.73 kohm

Neither net's pins changed. The repair judged every net that it did not touch on round 1's extracted wires, but a
round after the first draws fresh global routes for every net before the repair and then routes every net from
them, so such long nets across the SRAMs come out of routing on other paths than the ones that were timed. Round 1
routes from the routing stage's own guides, which its wires followed, and on r26 it gained setup (+0.1 to +12.7
ps). Run r25's round 2 lost setup in the filter lanes the same way; its database no longer exists, so this was read
on r27 only.

The clock moves held: the flow's extraction reads hold at SS +13.4 ps and at FF -1.4 ps (r26: -6.2 ps), which the
repair took from the pass-through inputs. No sign-off run was made on r27, since its setup fails by far.

Round 2 with the touched nets alone
-----------------------------------

The same round with only the touched nets routed again, which keeps every other net's wire, is run r28
(runs/r28_second_round_kept_wires.rst).

The timing model's output pins
------------------------------

In the same session, a probe read r24's views with each output pin's capacitance in the timing models set to 0,
to test whether the read-back counts the pin's capacitance twice. The models then read clock-to-output up to
74.7 ps under the block's own timing at SS (bus out), where the views as written read up to 11.7 ps over it. So
the pin's capacitance belongs to the tables' index, and the read-back's excess is not that. The views were not
changed.
