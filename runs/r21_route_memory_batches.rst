r21: the flow to detailed routing at 14 threads, and where the router's memory goes
===================================================================================

Run r21 is the flow of commit ``705837f`` from an empty build folder on a freshly laid machine (15 cores, 48 GB, no
swap; a 16 GB swap file was added by hand before the run, since run r19 had used swap at 14 threads), by the stage
targets, at 14 threads given on the command line (the flow pins 8)::

    make route FLOW_THREADS=14

It started at 19:20 UTC. Its purpose: the stage times at 14 threads on this kind of machine, for the run time of
``make signoff``, and a reading of the router's memory as it grows, for the 40 GB aim.

Stage times and peak memory
---------------------------

From each stage's log (``scripts/flow/stage_times.py``), with run r20 (8 threads, another machine of the same kind)
beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - r21, 14 threads
     - r20, 8 threads
   * - synthesis (``1_2_yosys``)
     - 11.1 min, 0.7 GB
     - 9.4 min, 1.0 GB (beside CI)
   * - global placement (``3_3_place_gp``)
     - 19.6 min, 2.4 GB
     - 16.8 min
   * - tree (``4_1_cts``)
     - 24.1 min, 2.8 GB
     - 22.3 min, 2.9 GB
   * - global routing with its repair (``5_1_grt``)
     - 44.1 min, 4.3 GB
     - 51.4 min, 4.5 GB
   * - synthesis to global routing, all stages
     - 108.4 min
     - about 106 min
   * - router, first pass
     - 40.7 min, peak 43.4 GB
     - 57.8 min, peak 42.5 GB
   * - router, second pass
     - 63.0 min, peak 46.1 GB
     - 67.8 min, peak 44.7 GB

This machine is slower a core than r20's (synthesis, one thread, 11.1 against 9.4 minutes), and 14 threads gain
little over 8 outside global routing and the router's first pass: the tree's repair and most of global routing's
run on one thread, and the router's second pass used 13 h 8 min of processor time in 63 minutes, 12.5 threads'
worth, against 8.6 h at 8 threads on r20. Each figure equals r19's and r20's: after the tree setup -28.4 ps and
hold +1.2 ps (``checks/cts_timing.txt``), at global routing -52.2 ps and -6.1 ps (``checks/grt_timing.txt``), and
the router's passes 31,068 and 3,118 violations, layer by layer as in runs/r19_scan_branches_local_gates.rst.

Where the router's memory goes
------------------------------

The router prints its memory at each tenth of a pass. In the first pass (``5_2_route.log``)::

    [INFO DRT-0267] cpu time = 00:00:02, elapsed time = 00:00:02, memory = 4402.13 (MB), peak = 4400.98 (MB)
    [INFO DRT-0194] Start detail routing.
        Completing 10% with 0 violations.      elapsed time = 00:01:42, memory = 16635.72 (MB).
        Completing 20% with 0 violations.      elapsed time = 00:03:26, memory = 27222.73 (MB).
        Completing 30% with 6013 violations.   elapsed time = 00:05:17, memory = 32294.50 (MB).
        Completing 40% with 6013 violations.   elapsed time = 00:08:07, memory = 32543.54 (MB).
        Completing 60% with 12011 violations.  elapsed time = 00:14:56, memory = 36280.64 (MB).
        Completing 80% with 16258 violations.  elapsed time = 00:24:42, memory = 40898.90 (MB).
    [INFO DRT-0267] cpu time = 08:26:53, elapsed time = 00:40:43, memory = 40357.81 (MB), peak = 43392.73 (MB)

(the progress lines are joined here). The design, its pin access, guides and track assignment take 4.4 GB.
Everything above that comes in the routing passes, and it comes in steps: the violation count moves only at 30%,
60%, 80% and 100%, so the routing windows are written back in four batches, and the memory grows by 28 GB within
the first of them and by little after it. That matches the router's source as stored in the public OpenROAD
repository (``src/drt/src/dr/FlexDR.cpp``, its search-and-repair loop read, not the installed build's source): the
windows are grouped by a checkerboard into batches (four in this run, as the steps show), every window of a batch
is routed on the threads before the batch's end writes any result back, and each window's results stay in memory
until then. The block has 555 x 281 global routing cells of 0.57 um, so about 80 x 41 = 3,280 windows of 7 x 7
cells, or about 820 a batch, each holding some 34 MB. The peak follows the block's area, not the thread count:
43.4 GB at 14 threads here, 42.5 GB at 8 on r20.

So fewer threads cannot bring detailed routing under 40 GB, and the router offers no setting for its batch size
(``detailed_route`` of the installed OpenROAD, ``help detailed_route``). What could: fewer or smaller objects a window
(pins, access points, guides), or a smaller block, which the fixed outline rules out.

An allocator trial (stopped, no result)
---------------------------------------

If the memory were freed windows' memory kept by the C library's allocator rather than windows still held, another
allocator would return it. A first pass on a copy of ``5_1_grt.odb`` with ``LD_PRELOAD`` of Debian's jemalloc
(``libjemalloc2``), started beside the run's third pass, reached the routing passes (track assignment 2.9 GB against
4.2 GB, routing data 3.3 GB against 4.4 GB) and was stopped by its own watchdog 2 min 43 s into the first pass,
when memory and swap together had less than 6 GB free. At that point it held about 12.6 GB (the machine's used
memory and swap, 58.6 GB, less the running router's 46 GB), growing at about the rate of the run's own first pass
(16.6 GB at 1 min 42 s, without the second process taking half the cores). The trial gives no figure at a tenth of
the pass and decides nothing; the flow keeps the system allocator.

What it settles
---------------

- The flow rebuilds r19 from committed files at 14 threads as at 8: the same figures at every stage read.
- The router's memory is set by the block's area through its batches of windows, not by the thread count; the
  40 GB aim stays open (signoff does not judge memory; the aim is the project's).
- On this kind of machine, 14 threads save about 17 minutes in the first pass and 5 in the second against r20 at
  8, and need swap beyond 46 GB; the flow's pinned 8 threads stay.

The router's third pass ended with 1,870 violations, as on r19, in 41.5 minutes (34.0 GB at its end; the allocator
trial ran beside it for part of that time and pushed 10 GB of the router's memory to swap). The passes after it
ended with 32, 6, 3, 3 and 0 violations, as on r19::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 32:41:31, elapsed time = 02:53:10, memory = 33440.24 (MB), peak = 46051.38 (MB)

Detailed routing took 2 h 53 min at 14 threads here (r19: 1 h 6 min on its faster machine), peak 46.1 GB.

ECO round with clock corrections on r21's routed database
---------------------------------------------------------

On ``5_route`` of this run, the ECO stage ran as one round with the settings that run r19f had tried as a second
round: clock corrections (``flow/eco_clock.tcl``), a 5% margin below the slew and capacitance limits, and routing of
the touched nets with their row neighbours::

    make eco FLOW_THREADS=14 FLOW_ECO_CLOCK=1 FLOW_ECO_SLEW_MARGIN=5 FLOW_ECO_REROUTE=touched

Its input read as r19's did (``checks/eco_timing.txt``: setup -32.8 ps at SS, hold -14.1 ps at FF). The corrections,
at the stage's reading of the extracted input: 27 leaf buffers moved (among them the coefficient path's, from
x = 191.9 um east of window SRAM 2 to 168 to 176 um, one of whose clock pins read 123.1 ps of slew at SS), 5 clock
gate copies re-hung and 5 kept (the estimate output's rotation gate ``part4`` from 360.4 to 314.8 ps, as in r19f),
and 5 port registers moved towards the mean of 353.4 ps (``staging0[68]`` 419.6 to 352.4 ps, ``staging1[1]`` 445.4 to
386.7 ps, lane 0's ``stage5_products[32]`` 403.9 to 353.7 ps).

The round then stopped in ``flow/spef_drop.py``, before its repairs: two of the tree nets onto which gates were
re-hung (``clknet_leaf_7_clk_core``, ``clknet_leaf_60_clk_core``) stand in the extracted SPEF's name map without a
D_NET section, since they carry no extracted wire, and the script took them for names that the SPEF lacks. Such a
net has nothing to drop; the script now counts it apart and fails only on a name that the SPEF does not hold at
all (its flow test keeps the failing case and adds a net without wires). The round was started again with that
fix: ``spef_drop: 58 nets left out, 2 named nets without extracted wires``, the same corrections, and then a stop at
the estimate from global routes that follows them::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Error: eco.tcl, 129 EST-0005

The corrections now legalize the moved leaf buffers with every other cell locked (r19f's ninth fault), and after
that placement the resizer finds no global routes to estimate from. Not yet mended: the next attempt needs the
global routes kept across that placement, or the moved buffers legalized by hand onto free sites. The round gives
no timing, routing or sign-off figure; r19e's figures stand.

(Run r22's probe found the cause elsewhere: not the legalization, but the gate re-hang onto two leaf buffers without
loads, whose nets had no guides, before the global router's first query; runs/r22_eco_clock_round.rst.)
