r20: ``make signoff`` as one command from a clean checkout
========================================================

Run r20 is ``make signoff`` run once, as one command, in a fresh clone of commit ``9dbc6eb`` on a freshly laid
machine (no build folder, no earlier results)::

    git clone <main> hc && cd hc && make signoff

It started at 14:15:05 UTC. The flow's stages run at the flow's pinned thread count, ``FLOW_THREADS = 8``
(``flow/flow.mk``); runs r18, r19 and r19e ran global routing, detailed routing and the ECO round at 14 threads
given on the command line. CI (``.ci/run`` on a clean clone of ``13d4c08``) ran beside it from 14:20 to 14:57, during
synthesis, placement and the first minutes of the tree stage.

Stage times and peak memory
---------------------------

From each stage's log (``Elapsed time`` and ``Peak memory`` lines of the flow's logs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
   * - synthesis (``1_1`` to ``1_synth``)
     - 9 min 22 s
     - 1.0 GB
   * - floorplan, taps, power grid
     - 1 min 53 s
     - 1.4 GB
   * - global placement (skip I/O and timing-driven)
     - 16 min 50 s
     - 2.5 GB
   * - resizing and detailed placement
     - 4 min 11 s
     - 1.6 GB
   * - tree (``4_1_cts``)
     - 22 min 18 s
     - 2.9 GB
   * - global routing with its repair (``5_1_grt``)
     - 51 min 25 s
     - 4.5 GB

Global routing took 51 minutes at 8 threads against r19's 22.5 at 14.

The run repeats r19
-------------------

Every figure up to global routing equals run r19's, which was built by stage targets from r18's folder with the
same placement scripts (runs/r19_scan_branches_local_gates.rst). ``checks/cts_timing.txt``: setup -28.4 ps (TNS
-86.6 ps), hold +1.2 ps; ``checks/cts_clocks.txt``: ``clk_core`` register arrivals 270.5 to 499.3 ps at SS, mean
377.1 ps, SRAM clocks 328.6 to 343.9 ps; ``checks/grt_timing.txt``::

    design 5_1_grt.odb, global routing parasitics, clocks propagated
    wns_ps -52.2
    tns_ps -438.2
    hold_wns_ps -6.1
    hold_tns_ps -262.3

So the flow rebuilds r19 from committed files on another machine, at another thread count for the tree and global
routing.

Detailed routing
----------------

``5_2_route`` started at 16:13 UTC at 8 threads. Its first pass ended after 57 min 46 s with the same count, layer by
layer, as r19's first pass at 14 threads, so the router's result did not follow the thread count here either::

    [INFO DRT-0199]   Number of violations = 31068.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Recheck             21      0   5455      0   3664      0   1140      0    315      0     49      0      2
    eolKeepOut           0      0   8871      0    412      0    793      0    135      0    352      0     14
    (the other rows equal r19's, runs/r19_scan_branches_local_gates.rst)
    [INFO DRT-0267] cpu time = 07:16:26, elapsed time = 00:57:46, memory = 40440.94 (MB), peak = 42493.26 (MB)

The second pass ended at 18:33 UTC, again with r19's count::

    [INFO DRT-0199]   Number of violations = 3118.
    [INFO DRT-0267] cpu time = 08:34:17, elapsed time = 01:07:46, memory = 41267.99 (MB), peak = 44731.62 (MB)

Memory: 42.5 GB peak in the first pass and 44.7 GB in the second at 8 threads, against 47.9 GB at 14 on r19. The memory therefore does not
scale with the threads as the record of r19f supposed (7.5 GB and 2.8 GB a thread would give 30 GB at 8): most of it
is the block's own, and fewer threads do not bring detailed routing under the 40 GB aim.

Time: this machine is slower a core than the one that ran r19. The tree stage took 22.3 minutes at 8 threads
against 13.3 at 4, global routing 51.4 at 8 against 22.5 at 14, and the router's first pass used 7 h 16 min of
processor time against about 3 h 51 min (16.5 minutes at 14 threads) on r19: twice the processor time for the same
work. At this pace, detailed routing, the ECO round (which routes every net again) and the whole sign-off run do
not fit in the session that started the run; the run was in the router's third pass when this record was last
written (18:40 UTC, 4 h 25 min after the start), so it gives no verdict.

What it settles
---------------

- ``make signoff`` from a clean checkout starts and runs unattended through synthesis, placement, the tree,
  global routing and the first router pass, and rebuilds r19's figures exactly.
- Up to the router's first pass it took 2 h 43 min on this machine at 8 threads (r18 and r19: about 1 h 10 min
  for the same stages, partly at 14 threads).
- Detailed routing needs more than 40 GB at 8 threads as at 14 (44.7 GB in the second pass).

Not settled: the verdict of the one-command run, its whole wall time, and the 5 h 30 min aim, which this machine
will not meet at 8 threads unless the router's passes after the first are much shorter than on r19 at 14 threads
(r19: 66 minutes in all, of which the first pass 16.5).
