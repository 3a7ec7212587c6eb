r16: ECO round on run r15's routed database (not finished)
==========================================================

Run r16 is the scripted ECO stage (``make eco``, ``flow/eco.tcl``) on run r15's routed database, in a copy of r15's
flow folder, with the flow of commits ``24cb505`` and ``6a6e364`` and the RTL of ``eafd60a``. It read the extracted
parasitics of each corner, repaired slew, port buffers, setup and hold, and was then to route the changed block.
Neither routing attempt reached its end: the first was stopped, and the machine was shut down during the second.
No database, report or figure of a routed result came out of it, and nothing below has been signed off.

Command, in a folder copied from r15's::

    make eco FLOW_WORK=<copy of r15's folder> FLOW_THREADS=10 -o <that folder>/results/asap7/hanoi_chest/base/5_route.odb

Repair
------

The repair part gave the same figures at 10 and 12 threads (the stage's ``checks/eco_timing.txt``, in picoseconds):

::

    round 1 before slow setup_wns_ps -115.8 setup_tns_ps -3562.3 hold_wns_ps -35.1
    round 1 before fast hold_wns_ps -40.4 hold_tns_ps -5453.3
    round 1 repaired slow setup_wns_ps 0.1 hold_wns_ps 15.4
    round 1 repaired fast setup_wns_ps 175.5 hold_wns_ps 10.0

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time (s)
   * - Extraction read back, timing update
     - both corners' SPEF read with ``read_spef -corner``
     - 229 to 330
   * - ``repair_design``
     - 27 slew violations, 29 buffers on 27 nets
     - included above
   * - Port buffers (``buffer_bare_ports``)
     - 21 ports buffered: ``scan_in[5]``, ``[6]``, ``[11]``, ``[16]`` and all 17 ``scan_out``
     - under 10
   * - Setup repair at SS
     - 207 endpoints; 197 cells resized (143 threshold-voltage swaps, 54 larger sizes), 19 pin swaps
     - 145 to 220
   * - Hold repair at FF and SS
     - 1,556 endpoints, 2,722 hold buffers
     - 63 to 76

In all 2,772 cells were added and 164 changed, and 5,063 nets had pins that changed or moved. The repaired figures
time the touched nets on global-route estimates, so they are estimates until the round's routing has run.

The 21 bare scan ports come from the scan stitching: it removes the output port buffers of the ports that it takes
over and joins the chain's first or last flip-flop to the port net. The ECO stage now buffers every port whose net
meets a cell other than a buffer, whatever made it so.

Routing of the touched nets (stopped)
-------------------------------------

With ``FLOW_ECO_REROUTE = touched`` (only the 5,063 nets' wires destroyed) at 12 threads, the router's pin access
took 8 min 39 s. Its first pass then counted 1,483,707 violations at 30% of the block and 2,367,000 at 70%, with
47.2 GB in use and the machine swapping; run r15's own first pass had counted 13,043 at 70%. The run was stopped.
Why the routed neighbours of so few changed nets give that many violations was not found.

Routing of every net from its global route (interrupted)
--------------------------------------------------------

With ``FLOW_ECO_REROUTE = all`` (every signal and clock wire destroyed, the block routed again from the global
routes that the incremental global routing leaves) at 10 threads: 139,481 nets and 1,338,488 guides. The first pass
reached 70% after 24.6 minutes with 12,960 violations at 39.2 GB (r15's first pass: 36 minutes to the same point).
The machine was shut down during that pass, so the round has no end figure.

Such a round costs a whole detailed route, about as long as the routing stage itself, so the flow to sign-off does
not fit in a working session with it; and rerouting every net is not a repair of the touched nets.

What follows
------------

- The estimate output's port registers move off their clock gate (RTL change after this run), which removes most of
  the late port registers that the setup and hold repair worked round.
- The ECO stage's routing of the touched nets alone is the open item: the cause of the first pass's violation
  count on the routed block is to be found on a routed database of the next full run.
