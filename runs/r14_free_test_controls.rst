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
