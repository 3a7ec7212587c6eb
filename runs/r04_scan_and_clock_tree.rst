r04: scan chains, the first clock tree and the first routing
============================================================

Run r04 placed the RTL of commit ``426f4c7`` (pilot handshake registered, window word raw, symbol sum and difference
in the lane accumulators) and took it on through scan stitching and the clock tree. It synthesized 119,811 cells
and placed 127,974 instances at 54.9% utilization.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
   * - r03, detailed placement
     - -139.6
     - -8.1
   * - r04, global placement
     - -81.7
     - -2.45
   * - r04, detailed placement
     - -80.9
     - -2.55

The pilot input paths went from -139.6 to +13.4 ps and the window read stage from -94.6 to +468.6 ps. The worst
paths moved to the offset unit's ``ramp_low_carry`` (-80.9 ps), the tracker (-43.4 ps) and the estimate output
(-38.4 ps), which run r05 addressed.

Scan chains
-----------

This run started before the stitch script was ready, so its chains were stitched once after detailed placement by
the same ``flow/scan_stitch.tcl`` that the global placement hook now runs, followed by legalization (largest move
0.8 um). The 17 chains hold 988 or 989 flip-flops on ``clk_core`` and 1,021 on ``clk_ring``, 3.3% apart, with 29 mm
of estimated chain wire. The run's scan enable nets shared their buffers' names, which the netlist readers of
signoff and Verilator refused; they were renamed in this database, and ``scan_swap.tcl`` now names them apart.
``make flow_checks`` passed on the stitched database: chain trace, chain fanout (at most 32 loads), SLVT 12.7%.

Clock tree
----------

The stock tree (``clock_tree_synthesis -sink_clustering_enable``, BUFx12) put the 76 clock gates on a tree of
their own and balanced it against the register tree with 53 delay buffers. The clock report of the tree before
repair read:

::

    clock      sinks        count    min_ps   mean_ps    max_ps   skew_ps
    clk_core   registers    15812     473.8     541.0     656.4     182.6
    clk_core   macros           7     210.0     304.2     475.9     265.9
    clk_ring   registers     1021     205.5     217.3     226.7      21.2

Setup fell from -80.9 ps to -201.5 ps and hold to -145.2 ps at FF, both between gated and ungated groups: the
offset unit's ramp registers sat behind six delay buffers (619 ps) and the registers they feed behind one (432 ps).
Timing repair stopped improving at -107.8 ps after 320 iterations, and the run was stopped.

Trials of ``-balance_levels``, ``-delay_buffer_derate 0`` and ``0.5``, and ``-no_insertion_delay`` gave the same
tree or a worse one (-200.2 to -201.5 ps). ``flow/clock_balance.tcl`` was written instead: it bypasses the delay
buffers and hangs each clock gate on the tree net whose arrival brings its group nearest the ungated registers'
mean, in three passes. With it, repair started at -130.3 ps and ended at -42.5 ps for setup; hold repair stopped
at -131.2 ps (RSZ-0064), on scan inputs in the estimate output.

After the tree and repair (``checks/cts_timing.txt``, placement parasitics, clock wires estimated on M5):

::

    wns_ps -43.6
    tns_ps -1759.2
    hold_wns_ps -131.2
    hold_tns_ps -10467.1

    clock      sinks        count    min_ps   mean_ps    max_ps   skew_ps
    clk_core   registers    15812     331.9     414.3     610.7     278.8
    clk_core   macros           7     195.5     288.6     406.0     210.5
    clk_ring   registers     1021     195.6     204.6     211.4      15.8

The insertion delay fell by 127 ps, but the spread of the register arrivals grew to 279 ps. The groups that the
balance moves keep the spread of their own subtrees, and a gate that joins a register tree net slows that net for
the registers already on it. The hold misses on the scan inputs come from neighbours in a chain whose groups lie
far apart in arrival. The tree was not improved further in this run; it went on to global routing as it was.

A per-gate report of the tree after repair showed where the spread comes from. Most gated groups lie between 340 and
470 ps, but the estimate output's 27 gates sit at 554 to 611 ps: they stand at the east edge, and every tree net
within the balance's 80 um reach is a late one. A trial on the stock tree that let a gate reach nets 250 um away
(with a linear wire estimate of 0.2 ps a micron) and kept the gates off the register tree's nets converged in two
passes but ended worse, at -188.2 ps setup and -237.5 ps hold before repair. A long wire's delay grows with the
square of its length, so the estimate chose nets that were far too late. The trial's change was not kept; the tree
needs a structure of its own, such as a trunk to each die region with the gates hung at matching depths.

Global routing
--------------

Global routing (stock layer adjustment of 0.25 on M2 to M7, incremental repair skipped for this first pass) needed
extra iterations to remove overflow and then reported none:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1052168        454152           43.16%             0 /  0 /  0
    M3             1458277        456644           31.31%             0 /  0 /  0
    M4             1117113        420839           37.67%             0 /  0 /  0
    M5             1185992        126090           10.63%             0 /  0 /  0
    M6              917638        301959           32.91%             0 /  0 /  0
    M7              890410         13753            1.54%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1267995 um

Detailed routing
----------------

Detailed routing ran on six threads. Its first pass took 78 minutes and left 39,486 violations, most of them on M2:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   2397      0    352      0    199      0     13      0      6      0      0
    Metal Spacing      105      0   1002      0    686      0    342      0     77      0   1057      0      0
    Short                0      2   4051    102   1224     15    321     30     96      2     60      5     15
    eolKeepOut           0      0  12354      0   1135      0    903      0     88      0     87      0      9
    [INFO DRT-0267] cpu time = 07:31:16, elapsed time = 01:17:58, memory = 39926.52 (MB), peak = 40851.49 (MB)

The second pass reached 10% in six minutes at 41.4 GB of the machine's 47 GB. At that rate the router would not have
converged within the session, and its memory left no room for other work, so the run was stopped there. M2 carries
43% of its global routing resources but most of the detailed violations: the global router's M2 adjustment of 0.25
does not leave the detailed router enough room among the pins. The next routing run raises the M2 and M3
adjustments and starts from a tree with smaller skew.
