r11 to r13: clock buffer spacing and upper-layer capacity, judged at global routing
====================================================================================

Three trials on run r08's placement (RTL of commit ``eafd60a``), each in a flow folder of its own and judged by
``timing_report.tcl`` on its ``5_1_grt.odb`` (SS setup, FF hold, global-route parasitics). They answer r09's
finding that the lanes' and the offset unit's clock nets carry far more delay once globally routed than the tree
stage estimates. None was detail-routed.

- r11: the tree built with ``CTS_BUF_DISTANCE = 50`` (a buffer at least every 50 um along the tree's wires), then
  r09's tree scripts and global routing unchanged (``make cts grt CTS_BUF_DISTANCE=50``, 3 threads).
- r12: r11's tree, globally routed with the M5 to M7 adjustment lowered from 0.25 to 0.1 (M2 0.5, M3 0.35 and
  M4 0.25 unchanged).
- r13: r09's tree, globally routed as r12.

The M5 to M7 change comes from r10's global routing: it needed 13 extra passes to remove overflow, and the
congestion reports of those passes place the overflow over the SRAMs. Their abstracts block M1 to M4, so a net
that crosses a macro horizontally has only M6, and the 0.25 adjustment left six horizontal tracks in such a gcell
(capacity 6, usage 7 in the report) while M5 and M7 were 15% and 3% used. The nets over capacity, among them lane
2's level-3 clock net and window 2's read data, were sent round the macros.

After the tree (placement parasitics)
-------------------------------------

::

    run   tree                 setup_ps  hold_ps  hold buffers  register arrivals (ps)   SRAM clocks (ps)
    r09   stock spacing          -5.3     -1.2       3,638       300.5 to 552.7          347 to 392
    r11   CTS_BUF_DISTANCE 50     0.0     +2.8       6,810       321.2 to 550.6          332 to 353

In r11 the offset unit's gated tree has two to three levels instead of three to four, and the farthest clock
buffer from its driver stands 84 um away (r09: 148 um); the port-path registers outside the 40.7 ps window stayed
at 135 (r09: 136; 133 of them the estimate output's, up to +160 ps), and hold repair needed nearly twice the buffers.

At global routing
-----------------

::

    run   M5-M7 adj.  wire (m)  extra passes  setup_ps  tns_ns   hold_ps  hold_tns_ns
    r09   0.25        1.283        13          -254.1   -25.9    -126.2   -16.7
    r11   0.25        1.283        11          -216.5   -27.4    -125.6   -31.4
    r12   0.10        1.212        10           -60.8    -4.3     -45.7    -2.1
    r13   0.10        1.214        10           -44.1    -4.1     -38.4    -1.5

    r12 worst setup per unit (ps): u_pilot_intake -24.8, u_offset_unit -27.0, u_offset_tracker -35.9,
    u_window -17.5, u_lane_sequencer -14.9, u_coef_path +50.6, gen_lane -60.8, u_estimate_output -23.1,
    u_pass_through +191.5, u_ring_node +39.0

    r13 worst setup per unit (ps): u_pilot_intake -26.1, u_offset_unit -30.9, u_offset_tracker -33.6,
    u_window -28.8, u_lane_sequencer -6.4, u_coef_path +62.3, gen_lane -44.1, u_estimate_output -25.7,
    u_pass_through +218.6, u_ring_node -9.8

Routing demand with the lower adjustment (r13): M2 46.9%, M3 31.6%, M4 40.9%, M5 8.0%, M6 32.1%, M7 0.5%, no
overflow. Giving the global router the upper layers' real capacity removed most of the gap: on r09's tree setup
went from -254.1 to -44.1 ps and hold from -126.2 to -38.4 ps, with 5.4% less wire. The buffer spacing of r11
gained 38 ps of setup with the old adjustment, but with the new one its tree is worse than r09's (r12 against
r13: -60.8 against -44.1 ps) and it needs nearly twice the hold buffers, so the flow keeps the stock spacing and
takes only the adjustment (``flow/global_route.tcl``). r13's global routing is the next candidate for detailed
routing; its worst paths are still lane paths between leaves of one gated tree, so the clock structure stays
open.

How the gap was read
--------------------

A script (run by hand, not in the flow) reported, for each of r11's 400 worst endpoints at global routing, the
launching and capturing clock arrivals and the data delay, on ``4_cts.odb`` and on ``5_1_grt.odb``. Mean change
from the tree to global routing, in ps:

::

    unit                 paths  slack   launch  capture   data
    gen_lane               225  -157.3   116.6     26.0    62.0
    u_coef_path             13  -304.9     9.5      5.8   286.9
    u_estimate_output       35  -106.3     1.8      5.1   104.3
    u_offset_tracker        32   -31.9     4.9      4.7    30.5
    u_offset_unit           64   -60.1    44.4      8.5    13.1
    u_window3               27  -258.9     5.7     10.1   255.4

A second script measured each net's global-route length against its pin HPWL: lane 2's ``clknet_3_0_0`` (8 leaf
buffers) 356 um against 99 um, lane 0's ``clknet_3_3_0`` 296 um against 102 um, and lane 0's
``clknet_leaf_67`` 136 um against 35 um.
