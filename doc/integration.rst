Hanoi-ChEst integration
=======================

Hanoi-ChEst is a hard macro that estimates the DMRS channel of one 100 MHz carrier. You place two of them, one per
component carrier, on one configuration ring. Each sits between the RE buffer on its west edge and the equalizer on
its east edge, and the demapper-to-equalizer bus crosses it in the north band. The outline is planned at about 250 by
125 um and is fixed from the first synthesis. The ports and registers are specified in the interface description, and
the function in the specification.

Neighbours
----------

RE buffer and descriptor source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both use valid and ready on ``clk_core``. Keep valid high and the data stable until the transfer. Offer each slot's
descriptor before or together with its pilots. ``pilot_ready`` stays low until the descriptor has been taken and the
scrambling sequences have been run forward to ``start_prb``, which takes up to about 1,300 cycles.

Send the pilots PRB by PRB, then antenna 0 to 3, DMRS symbol 0 and 1, and subcarrier 0 to 11, with ``pilot_last`` on
the final pilot. The block takes exactly 96 pilots for each PRB of the descriptor's ``prb_count``. A shorter or longer
stream still leaves the next slot aligned, but the slot itself is estimated from zeros or loses its surplus, and
``pilot_length_error`` sets. Always mark the final pilot, because surplus pilots are dropped up to the next
``pilot_last``.

You may offer the next descriptor at any time. It is taken once intake is idle and a settings entry is free. Up to
three slots can be in flight.

After a core reset in mid-slot, both sources must restart together at a slot boundary. Discard the cut slot and every
slot that you had queued, then offer a new descriptor and its first pilot. The block cannot detect a pilot stream that
belongs to another descriptor when the PRB counts agree, and a misaligned restart corrupts every later slot without
setting an error bit. Drive both sources from the block's core reset, or tell them about it.

Equalizer
~~~~~~~~~

Estimates leave on ``est_*`` with the same handshake. Beats run by subcarrier, then DMRS symbol 0 and 1, then port 0
to 3. A subcarrier gives eight beats and a slot ``96 prb_count``. ``est_last`` marks the slot's final beat. Each
estimate is rotated back by the offsets that the block removed, and it carries the same phase ramp as the REs that
reach you over the bus.

You may hold ``est_ready`` low at any time and for any length. ``est_data`` and ``est_last`` hold while ``est_valid``
is high. A long stall fills the estimate buffers and then the windows, and at last lowers ``pilot_ready`` towards the
RE buffer. A core reset withdraws ``est_valid`` without a transfer. Drop the partial beats of the cut slot, which gets
no ``est_last``.

Bus owner
~~~~~~~~~

``pass_out_valid`` and ``pass_out_data`` repeat ``pass_in_valid`` and ``pass_in_data`` exactly two ``clk_core`` cycles
later. The bus has no ready, and its two stages have no reset. It runs through both resets of the block.
``pass_out_data`` keeps the last valid word while ``pass_out_valid`` is low. Drive ``pass_in_valid`` low from
power-up, because ``pass_out_valid`` is unknown until two cycles after its input is driven. Bit ``i`` enters on the
west edge and leaves on the east edge at the same height in the north band.

Ring master
~~~~~~~~~~~

The ring carries one byte a ``clk_ring`` cycle with ``ring_in_frame`` high on every byte of a packet. The packet
format is given in the specification, section Configuration ring. Leave ``ring_in_frame`` low for at least one cycle
between packets, because the frame is the only delimiter.

A node executes a packet that arrives with hop count 0, and forwards every byte one cycle later with the hop count
decremented. With the two estimators on one ring, the first after you takes hop count 0 and the second hop count 1.
Both return the same ``identity`` value and differ only by position. A read returns in the same packet with bytes 2 to
5 replaced by the executing node. A read that no node executed returns the bytes that you sent, and a read of
``identity`` shows whether a node executes.

Write the point registers and thresholds before the first descriptor. Each slot takes a snapshot of the registers when
its descriptor is taken, and which slot first sees a new value depends on the descriptor timing. To load new initial
offsets and classes, write both halves of each 40-bit value and ``point_classes``, and then write 1 to
``control.restart``. The next slot start takes them together.

Write a coefficient table only while no slot in flight selects it, for example by alternating tables between slots.
After a table load, read ``status``. If ``table_busy_refused`` or ``core_write_refused`` is set, a word was not
written, so clear the bits and load the table again. After a core reset, wait until ``core_in_reset`` reads 0 before
you write coefficients, and write again any word that was in flight when the reset began.

A ring reset returns this node's registers to their reset values and clears its status bits. Forwarding goes on
unchanged, and packets for the other estimator pass intact. This node ignores packets during the reset and until
``ring_in_frame`` has been low for a cycle after it. Running slots keep their snapshots and later slots take the reset
values. Write the configuration again before the next descriptor is taken.

Clocks, resets and test
-----------------------

``clk_core`` (813.8 ps) enters at the centre of the north edge and ``clk_ring`` (5.0 ns) on the north edge. They are
asynchronous to each other. Both estimators must get the same ``clk_ring``, because bytes pass from node to node on
it. In the shift mode both clocks run at 10 ns.

You may assert and release ``rst_core_n`` and ``rst_ring_n`` (low) at any time, asynchronously to the clocks. Each
passes a two-flop synchronizer, and every flip-flop behind it resets synchronously. A ring reset therefore reaches
the logic two ``clk_ring`` edges after the pin falls, and leaves it two edges after the pin rises. A core reset passes
one more register and takes three ``clk_core`` edges in both directions. Keep the clock running
and hold the pin low for at least three cycles of its clock. The ports take no transfer in the first cycle after the
release. ``test_mode`` bypasses both synchronizers, so that the reset pins act without them in the shift mode (the core reset
one ``clk_core`` edge after its pin). Hold it low
in functional operation.

Scan has 17 chains from ``scan_in[i]`` to ``scan_out[i]``, 0 to 15 on ``clk_core`` and chain 16 on ``clk_ring``,
balanced within 10% in length. ``scan_en`` selects shift, drives the clock gates' test enable, and gates ``scan_out``,
which stays low while ``scan_en`` is low. The chain lengths are set at placement, where the chains are stitched, and
come with the netlist. The test pins lie on the south edge, west of the macro row.

The supply pins are the straps of the block's M8 and M9 mesh. The specification's static IR-drop limit of 3% a rail
counts from those straps, and the drop in your grid down to them adds to it.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. An input delay is the time that your side may take
to bring the signal to the pin. An output delay is the time that your side needs after the pin, so the block delivers
the output by the period minus that delay. Minimum input delays are 0, and the block meets hold at its inputs itself.
The block is timed with ``BUFx4_ASAP7_75t_R`` driving every input, 4 fF on every output, and an uncertainty of 25 ps
for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - Pilots
     - ``pilot_valid``, ``pilot_last``, ``pilot_data``, ``pilot_ready``
     - west, below the north band
     - ``clk_core``
     - 440 ps
     - 440 ps
   * - Bus
     - ``pass_in_valid``, ``pass_in_data`` (west), ``pass_out_valid``, ``pass_out_data`` (east)
     - west and east, north band
     - ``clk_core``
     - 365 ps
     - 365 ps
   * - Estimates
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_data``
     - east, below the north band
     - ``clk_core``
     - 325 ps
     - 325 ps
   * - Descriptor
     - ``slot_valid``, ``slot_ready``, ``slot_data``
     - north
     - ``clk_core``
     - 410 ps
     - 410 ps
   * - Ring
     - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - north
     - ``clk_ring``
     - 2.0 ns
     - 2.0 ns
   * - Test, shift mode
     - every port
     -
     - both clocks at 10 ns
     - 4.0 ns
     - 4.0 ns

The two 2.0 ns ring budgets together leave each block 3.0 ns of the 5.0 ns period at a port, so two estimators wired
node to node meet timing only through their actual port paths, which are registered at both ends. Check that link with
the Liberty views of both blocks.

Hand-off views
--------------

You receive these views of ``hanoi_chest``, built by the Makefile from the routed database:

* GDS of the block. The ASAP7 SRAM macros are placeholders without layout, and their cells are empty in it.
* Abstract LEF, with the outline, the pins, the routing blockages and the supply straps.
* Liberty timing model of the ports.
* Gate-level Verilog netlist, with the scan chains stitched.
* SPEF of the routed block.
* SDC for each mode, ``func`` and ``shift``.

None of these views exists yet, because the flow has not reached routing. The SRAM timing rests on a typical-only
model, and every timing figure through the macros is an estimate.
