r04: scan chains and the first clock tree
=========================================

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
