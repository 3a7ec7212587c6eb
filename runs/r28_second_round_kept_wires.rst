r28: a second ECO round on run r26's result that keeps the untouched nets' wires
=================================================================================

Run r28 is the ECO stage's round 2 on run r26's round-1 result (``5_4_eco_1.odb``), as in run r27 but with only the
touched nets routed again, at 12 threads::

    make eco FLOW_ECO_ROUNDS=2 FLOW_ECO_FIRST=2 FLOW_ECO_REROUTE="all touched" FLOW_THREADS=12

Run r27 lost 76 ps of setup because its fresh global routes redrew long lane 0 nets that the repair had timed on
round 1's wires (runs/r27_second_round_fresh_routes.rst). Routing the touched nets alone keeps those wires.

Guides
------

The first attempt, with the flow of ``9ea7ff8``, stopped 7 minutes in, in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_estimate_output.gen_stream\[0\].phase\[40\]$_DFFE_PP_/QN' and net '_001955_' at grid (188955, 142215):
    found route to 2 pins, expected 3

On ``5_4_eco_1.odb`` the guides of ``_001955_`` end at x = 189.240 um, and the scan input of
``gen_stream[1].phase[1]`` on that net spans 189.234 to 189.389 um: it overlaps the guide by 6 nm, and the global
router places it in the next routing cell. Two trials in a working copy of ``flow/eco.tcl`` marked the nets whose
guides miss a pin as changed in the incremental global router (a pin taken off the net and put back), before the
estimate: a test by pin overlap found 1 net (lane 2's ``_07796_``, not ``_001955_``), a test by pin centre 32,341
nets, ``_001955_`` among them. Both stopped at the same error: the router does not draw a net marked so again
before the resizer reads it. Those trials were not kept.

The stage now gives a later round fresh global routes in either mode. When it routes the touched nets alone, it
detaches every wire from its net (``dbWire detach``) while the global router runs and attaches it again after, and
checks that each net has its wire back. The third attempt kept 138,657 wires, drew fresh global routes in 531 s and
passed ``repair_design``.

Repair
------

From ``checks/eco_timing.txt``, the clock moves and scan enable sizing the same as r27's (one leaf buffer, six port
registers, seven scan enable leaf buffers)::

    round 2 wires_kept 138657
    round 2 before slow setup_wns_ps 12.7 setup_tns_ps 0.0 hold_wns_ps 17.0 hold_tns_ps 0.0
    round 2 before fast setup_wns_ps 162.8 setup_tns_ps 0.0 hold_wns_ps -6.2 hold_tns_ps -22.1
    round 2 clock slow setup_wns_ps 12.7 setup_tns_ps 0.0 hold_wns_ps 3.4 hold_tns_ps 0.0
    round 2 clock fast setup_wns_ps 162.8 setup_tns_ps 0.0 hold_wns_ps -8.6 hold_tns_ps -33.5
    round 2 repaired slow setup_wns_ps -6.9 setup_tns_ps -6.9 hold_wns_ps 17.0 hold_tns_ps 0.0
    round 2 repaired fast setup_wns_ps 162.8 setup_tns_ps 0.0 hold_wns_ps 10.0 hold_tns_ps 0.0
    round 2 neighbour_nets 2491
    round 2 cells_added 196 cells_changed 44 nets_rerouted 2930

Repair ended at setup -6.9 ps at SS on its estimate, where r27's, from the same figures after the clock moves,
ended at +20.2 ps; which endpoint it left was not read.

Routing
-------

Detailed routing of the touched nets and their row neighbours (2,930 nets; every other net kept its wire) at 12
threads::

    pass 1: 10,832 violations, 23.3 min, peak 47.8 GB
    pass 2:  1,771 violations, 22.0 min
    pass 3: [ERROR DRT-1231] Pin u_offset_tracker.u_correlator.gen_sum\[1\].power_total\[23\]$_SDFF_PP0_/D does not have access point
            [ERROR DRT-1231] Pin gen_lane\[1\].u_filter_lane/_25007_/B does not have access point

The router stopped 2 minutes into its third pass on two pins without an access point, neither on a touched net, as
in runs r19 and r22. The stage's retry read the last of them from the router's log, removed the wire of its net
(``gen_lane[1].u_filter_lane/_05981_``) and started the router over, which takes it through pin access and the
first two passes again (about 50 minutes, with another stop possible at the first pin). The retry was stopped by
hand 6 minutes in, to land the session's work; r28 has no routed result.

The two passes show that routing the touched nets alone takes as long as routing every net (r27's first two
passes: 21.4 and 29.9 minutes), and starts from fewer violations (10,832 against 30,920).

What it settles, and what is open
---------------------------------

- A later round can keep every untouched net's wire through fresh global routes: 138,657 wires detached and
  attached again, and ``repair_design`` then passes where round 1's guides stopped it.
- Routing the touched nets alone still stops in the third pass on pins without access points that no change came
  near, and the retry restarts the router for one pin at a time. Until the router can be taken past such pins
  without a restart, a second round on this block costs at least two whole routings.
- The repair ended at setup -6.9 ps on its estimate, against r27's +20.2 ps from the same figures; not read.
- r24 stays the block's layout.
