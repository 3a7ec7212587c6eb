r14: the flow with the test controls free
=========================================

Run r10's sign-off found 2,795 scan enable pins over the slew limit, the ``scan_en`` port net itself at 6.5 ns.
The flow read the functional constraints, whose case analysis holds ``scan_en`` and ``test_mode`` low, so the
resizer saw the scan enable tree and the shift paths as constants and repaired neither. From this run on the flow
reads ``constraints/flow.sdc``: the functional constraints with both test controls free (a variable that only
``flow.sdc`` sets skips the case analysis in ``func.sdc``). Sign-off still reads ``func.sdc`` and ``shift.sdc``,
which hold them. The scan enable buffers, their nets and the port's net stay dont_touch until global placement
is done: two first attempts stopped in global placement's timing-driven repair, which tried to buffer the port's
net and then a trunk net in front of the dont_touch buffers (RSZ-3006).

The run rebuilt the block from synthesis in a flow folder of its own (``make grt``, 8 threads), with the flow of
this commit and the global routing adjustment of run r13. Synthesis gave the same netlist as runs r08 to r10 (the
files compare equal).

Placement
---------

Detailed placement, placement parasitics, ideal clocks (``timing_report.tcl``): WNS -21.2 ps, TNS -0.31 ns
(r08: -23.3 ps, -0.36 ns). The repair after the scan enable tree was released found 109 slew violations and
inserted 229 buffers. Slew violations at SS on ``3_place.odb`` (``report_check_types -max_slew -violators``,
by hand):

::

    run   violating pins   of them scan enable pins   worst
    r08   2,320            2,046                      4,283.6 ps (scan_out_gate_13/B)
    r14   17               17                         322.1 ps against 320 (ring node shift register SE)

Clock tree and global routing
-----------------------------

Repair after the tree found 434 setup and 6,404 hold endpoints and inserted 2,240 hold buffers (r09: 3,638) in
22 minutes. With the signed-off view (``func.sdc``, placement parasitics): setup -27.7 ps, hold -4.5 ps; register
arrivals 304.9 to 653.9 ps (r09: 300.5 to 552.7), SRAM clocks 354.7 to 381.1 ps with every SRAM input meeting hold
at FF (worst +9.7 ps), 138 port-path registers outside the 40.7 ps window.

Global routing (M5 to M7 at 0.1): no overflow after 11 extra passes, 1.232 m. With global-route parasitics:

::

    wns_ps -142.5
    tns_ps -11070.1
    hold_wns_ps -35.5
    hold_tns_ps -13555.2

    worst setup per unit (ps): u_pilot_intake -22.6, u_offset_unit -22.8, u_offset_tracker -36.6, u_window +29.7,
    u_lane_sequencer -33.3, u_coef_path +131.4, gen_lane -142.5, u_estimate_output -79.2, u_pass_through +220.7,
    u_ring_node -6.9

The scan enable tree is repaired, but this placement's tree came out with its latest leaves 100 ps later than
r09's, and the lanes, where they lie, set the worst path at global routing (-142.5 ps against r13's -44.1 ps on
r09's tree). The clock tree's structure, not the constraints, is what the next run has to change. r14 was not
detail-routed.
