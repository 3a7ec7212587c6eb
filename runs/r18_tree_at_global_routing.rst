r18: rebuild to global routing, and three changes to the tree judged on its global routes
=========================================================================================

Run r18 rebuilt the block from synthesis with the flow of commit ``88dd682`` and the RTL of ``98fd35a``, 14
threads, on a machine whose build folder had been emptied. It was stopped when its detailed routing began, since a
tree built from its placement with the changes below (run r19) ended global routing 126 ps better. Nothing below
has been signed off.

Command::

    make gds FLOW_WORK=<r18's folder> FLOW_THREADS=14

The stages up to the tree
-------------------------

Synthesis took 4 min 22 s, the floorplan 52 s, global placement 7.3 minutes, resizing and detailed
placement 2.5 minutes and the clock tree with its repair 11.4 minutes (peak 2.9 GB). The tree stage's figures
equal run r17's to the tenth of a picosecond (``checks/cts_timing.txt`` and ``cts_clocks.txt``, placement
parasitics): setup +0.1 ps, hold +6.0 ps, ``clk_core`` registers 333.1 to 481.2 ps at SS, 149 port registers
outside the window (132 of the estimate output), SRAM clocks 315.3 to 378.2 ps, 11,504 hold buffers. r17 ran at
10 threads on another machine, and the flow's constraints now give the scan inputs the whole period; neither
changed the placement or the tree.

Global routing and its repair (``5_1_grt``) took 72.8 minutes at 4.7 GB. Setup repair went from -242.9 ps to
-41.2 ps (1,063 cells resized, 23 buffers); hold repair then found 2,979 endpoints and stayed at the lane scan
input ``stage5_products[32]/SI`` (-98.1 ps, later -68.0 ps) for over 3,000 iterations. ``checks/grt_timing.txt``
(``func.sdc``, global-route parasitics):

::

    wns_ps -177.9
    tns_ps -5419.4
    hold_wns_ps -26.7
    hold_tns_ps -64.4

    gen_lane -177.9, u_pilot_intake -47.6, u_estimate_output -42.4, u_offset_unit -0.2

Where global routing loses the tree
-----------------------------------

Before its repair, global routing read -309.0 ps on r18's tree (probe below). The path's launch clock passes
``clkbuf_3_4_0_clk_core``, whose net carries 26 loads of lane 0 (gate copies and gate-tree buffers) from
(233, 48) um over most of the lane:

::

                                    tree estimate   global routes
    clkbuf_3_4_0_clk_core/Y             206.7           210.9
    u_lane_gate.u_gate_part13/GCLK      342.4 (+135.7)  478.0 (+267.1)   launch
    u_lane_gate.u_gate_part16/GCLK      274.9 (+93.0)   303.5 (+118.6)   capture

The far gate's wire took twice the tree stage's estimate, so the launch clock came 174 ps after the capture clock.
The gate balancing had hung gates on nets up to 80 um away at 0.4 ps a micron; on such a net the far loads
move most when the wires are routed, which is how the balance "did not survive routing". The same estimate
put 149 port registers outside the window at the tree and 432 on the global routes.

Probes on r18's placement
-------------------------

Each probe ran from r18's databases in a folder of its own at 4 threads, beside r18's global routing, with
ad-hoc scripts that are not part of the flow: global routing with the flow's layer settings, then
global-route parasitics and the flow's constraints, without repair. The last two rows are whole tree stages
(``make cts`` from ``3_place.odb``) with the changes in the flow's scripts. Setup at SS, hold at FF, both modes'
flow constraints (test controls free), in picoseconds and nanoseconds:

.. list-table::
   :header-rows: 1

   * - Tree
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
     - Hold buffers
     - Port registers outside
   * - r18's own
     - -309.0
     - -20.3
     - -120.5
     - -24.4
     - 11,280
     - 432
   * - r18's tree before repair, port balancing added
     - not repaired
     - not repaired
     - not repaired
     - not repaired
     - 0
     - 29
   * - r18's tree before repair, scan branches, then the stage's repair
     - -279.0
     - -19.3
     - -75.1
     - -8.4
     - 7,723
     - 189
   * - Whole stage: scan branches, port balancing
     - -206.5
     - -16.5
     - -71.1
     - -11.0
     - 7,159
     - 129
   * - Whole stage: the same, gates within 40 um at 1 ps/um
     - -268.2
     - -15.2
     - -25.0
     - -1.8
     - 4,209
     - 7

The changes (commit ``26ef91b``):

- ``flow/scan_branch.tcl``: 17,161 of the 17,179 scan inputs lie on nets that also drive other loads; those
  whose hold slack at FF is below the flow's 10 ps margin (3,760 to 3,925) get a BUFx2 of their own next to the
  flip-flop before the tree stage's repair, so that hold buffers delay the scan branch and not the functional load.
- ``flow/clock_port_balance.tcl``: a leaf buffer of the ungated tree whose loads are mostly port registers moves
  to the tree net whose arrival brings their mean nearest the register mean (within 80 um, 0.4 ps a micron), in
  passes until none moves. On r18's tree it moved 13 leaf buffers, the estimate output's among them, and the port
  registers outside the window at the tree's estimate went from 149 to 23.
- ``flow/clock_balance.tcl``: a gate may join only a net whose driver is within 40 um, at 1 ps a micron. The
  balancing settled in three passes (82, 7 and 0 gates moved) against five (192 to 18).

The last tree has the worse setup WNS before repair, but its worst path starts at a flip-flop that drives 28 fF
with 365 ps of slew, which repair sizes; its totals, its hold and its port window are the best of the five. It
became run r19's tree.
