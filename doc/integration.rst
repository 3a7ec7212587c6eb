Hanoi-ChEst integration
=======================

Hanoi-ChEst is a hard macro that estimates the DMRS channel of one 100 MHz carrier. You place two of them in the
modem top level, one per component carrier, on one configuration ring. Each sits between the RE buffer on its west
edge and the equalizer on its east edge, and the demapper-to-equalizer bus crosses it in the north band. The ports and
registers are specified in the interface description, and the function in the specification.

Every figure below comes from run r24, read from its final database (``results/asap7/hanoi_chest/base/6_final.odb``
of its flow folder) with the SPEF and GDS beside it, from the views that ``make views`` wrote from it and their
read-back, or from the whole sign-off run of r24 on the same database where the text says so. ``make
integration-figures`` prints each of them from those files (section Hand-off views). Run r24 is not signed off. Its
sign-off run meets setup and hold at every corner (setup +6.2 ps at SS, hold +1.6 ps at FF), but puts 220 of the
1,251 port registers of ``clk_core`` outside the clock window at SS, has clock slew over its limit on 7 pins at TT and
7 pins over the slew limit at SS, and finds one spacing violation in the routing. The views describe a block that
does not meet all its budgets yet. A timing figure on a path that starts or ends at an SRAM is an
estimate, because the SRAMs' Liberty view has one typical corner with a flat 50 ps setup and hold, which the flow loads
at SS and at FF.

Neighbours
----------

RE buffer and descriptor source
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both use valid and ready on ``clk_core``. Keep valid high and the data stable until the transfer. Offer each slot's
descriptor before or together with its pilots. After the transfer of a slot's pilot with ``pilot_last``, one more pilot
can be taken, in the next cycle or, while intake holds, some cycles later. That pilot waits inside for its descriptor.
Otherwise ``pilot_ready`` stays low until the descriptor has been taken and the scrambling sequences have been run
forward to ``start_prb``, which takes up to about 1,300 cycles.

Send the pilots PRB by PRB, then antenna 0 to 3, DMRS symbol 0 and 1, and subcarrier 0 to 11, with ``pilot_last`` on
the final pilot. The block takes exactly 96 pilots for each PRB of the descriptor's ``prb_count``. A shorter or longer
stream still leaves the next slot aligned, but the slot itself is estimated from zeros or loses its surplus, and
``pilot_length_error`` sets. Always mark the final pilot, because surplus pilots are dropped up to the next
``pilot_last``. Send at least one pilot for every descriptor, with ``pilot_last`` on the final one. A ``prb_count`` of
0 counts as one PRB. A descriptor sent with no pilots has no ``pilot_last`` to end it, so intake takes the next slot's
pilots as its own.

You may offer the next descriptor at any time. It is taken once intake is idle and a settings entry is free. Up to
three slots can be in flight.

After a core reset alone, both sources must restart together at a slot boundary, as the section Resets describes.

Equalizer
~~~~~~~~~

Estimates leave on ``est_*`` with the same handshake. Beat ``e`` of a slot holds subcarrier ``e / 8``, DMRS symbol
``(e / 4) mod 2`` and port ``e mod 4``. A subcarrier gives eight beats and a slot ``96 prb_count``. ``est_last`` marks
the slot's final beat. Each estimate is rotated back by the offsets that the block removed, and it carries the same phase
ramp as the REs that reach you over the bus.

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

Outline and pins
----------------

The block is a rectangle of 316.71 by 160.65 um (50,879 um2) with its origin at the lower left corner, and its core is
312.39 by 156.33 um. The seven SRAMs stand in one row along the south edge. Signal pins lie on the outline, on M4 and
M6 at the west and east edges and on M5 and M7 at the north and south edges. The table gives each group's span along
its edge, measured from the lower left corner (y on the west and east edges, x on the north and south edges).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - West
     - ``pilot_valid``, ``pilot_ready``, ``pilot_last``, ``pilot_data[31:0]``
     - M4, M6
     - 4.3 to 85.1
   * - West
     - ``pass_in_valid``, ``pass_in_data[511:0]``
     - M4, M6
     - 90.4 to 157.4
   * - East
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_data[127:0]``
     - M4, M6
     - 3.5 to 85.9
   * - East
     - ``pass_out_valid``, ``pass_out_data[511:0]``, bit ``i`` at the height of ``pass_in_data[i]``
     - M4, M6
     - 90.4 to 157.4
   * - North
     - ``slot_valid``, ``slot_ready``, ``slot_data[63:0]``
     - M5, M7
     - 87.9 to 152.8
   * - North
     - ``rst_core_n`` (M5), ``clk_core`` (M7), ``clk_ring`` (M5), ``rst_ring_n`` (M7)
     - M5, M7
     - 153.9 to 163.9
   * - North
     - ``ring_in_frame``, ``ring_in_data[7:0]`` (M5), ``ring_out_frame``, ``ring_out_data[7:0]`` (M7)
     - M5, M7
     - 164.8 to 181.8
   * - South
     - ``scan_en`` (M5), ``test_mode`` (M7), ``scan_in[16:0]``, ``scan_out[16:0]``
     - M5, M7
     - 3.8 to 49.9

The abstract obstructs M1 to M7 over the whole outline, so you place nothing on the block and route no signal over
it. Reach each pin from outside the outline on its own layer, and keep your own blockages and straps on M4 to M7 clear
of the edge in front of the spans above. The block needs no halo of its own beyond that.

Clocks
------

``clk_core`` (813.8 ps) enters near the centre of the north edge and ``clk_ring`` (5.0 ns) beside it. The two are
asynchronous to each other. In the shift mode both run at 10 ns. The block's tree is inside the timing models, so you
time the block from its clock pins. Its insertion delay, from the pin to the registers (the SRAMs apart), is given
below with the block's 5% derate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest register (ps)
     - Mean (ps)
     - Latest register (ps)
     - Registers
   * - ``clk_core``
     - SS
     - 214.7
     - 326.1
     - 432.9
     - 16,158
   * - ``clk_core``
     - FF
     - 129.7
     - 205.1
     - 295.7
     - 16,158
   * - ``clk_ring``
     - SS
     - 160.2
     - 174.3
     - 182.8
     - 1,021
   * - ``clk_ring``
     - FF
     - 103.4
     - 113.3
     - 122.6
     - 1,021

The port budgets count from the block's mean register arrival. Clock the registers of the RE buffer, the descriptor
source and the equalizer that face the block about one mean insertion later than the block's ``clk_core`` pin, 326.1
ps at SS and 205.1 ps at FF. Check hold at FF, because your tree need not scale between the corners as the block's
does. Both estimators must get the same ``clk_ring``, because bytes pass from node to node on it. On the link from the
first estimator's ``ring_out_*`` to the second's ``ring_in_*``, the earliest clock-to-output at FF is 165.0 ps and the
largest hold figure 83.3 ps, both with the block's derates, so the second estimator's ``clk_ring`` pin may see its edge
at most 81 ps after the first's, plus the link's own wire delay. At SS the latest clock-to-output (360.8 ps) and the
largest setup figure (413.8 ps) leave about 4.2 ns of the period for the wire and the skew.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. An input delay is the time that your side may take
to bring the signal to the pin. An output delay is the time that your side needs after the pin, so the block delivers
the output by the period minus that delay. Minimum input delays are 0, and the block meets hold at its inputs itself.
The block is timed with ``BUFx4_ASAP7_75t_R`` driving every input, 4 fF on every output, an uncertainty of 25 ps for
setup and 8 ps for hold, and a derate of 5% early and late on cells and nets (10% on the SRAMs).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - Pilots
     - ``pilot_valid``, ``pilot_last``, ``pilot_data``, ``pilot_ready``
     - ``clk_core``
     - 440 ps
     - 440 ps
   * - Bus
     - ``pass_in_valid``, ``pass_in_data``, ``pass_out_valid``, ``pass_out_data``
     - ``clk_core``
     - 365 ps
     - 365 ps
   * - Estimates
     - ``est_valid``, ``est_ready``, ``est_last``, ``est_data``
     - ``clk_core``
     - 325 ps
     - 325 ps
   * - Descriptor
     - ``slot_valid``, ``slot_ready``, ``slot_data``
     - ``clk_core``
     - 410 ps
     - 410 ps
   * - Ring
     - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - ``clk_ring``
     - 2.0 ns
     - 2.0 ns
   * - Resets
     - ``rst_core_n``, ``rst_ring_n``
     - asynchronous
     - at most 813.8 ps to the synchronizer, clock latency ignored
     -
   * - Test, shift mode
     - every port
     - both clocks at 10 ns
     - 4.0 ns
     - 4.0 ns

The two 2.0 ns ring budgets together leave each block 3.0 ns of the 5.0 ns period at a port, so two estimators wired
node to node meet timing only through their actual port paths, which are registered at both ends. The section Clocks
gives those paths' figures.

The timing models are of the ``func`` mode. Time the ``shift`` mode flat, with the netlist, the SPEF and
``hanoi_chest_shift.sdc``.

Resets
------

You may assert and release ``rst_core_n`` and ``rst_ring_n`` (low) at any time, asynchronously to the clocks. Each
passes a two-flop synchronizer, and every flip-flop behind it resets synchronously. A ring reset reaches the logic two
``clk_ring`` edges after the pin falls and leaves it two edges after the pin rises. A core reset passes one more
register and takes three ``clk_core`` edges in both directions. Keep the clock running and hold the pin low for at
least three cycles of its clock. The ports take no transfer during a reset or in the first cycle after its release.
The ``pass_through`` stages have no reset, so the bus runs through both resets.

A core reset alone clears the datapath, the slot state and the window and estimate pointers, and leaves the ring
registers and the SRAM contents alone. After a core reset in mid-slot, the pilot source and the descriptor source must
restart together at a slot boundary. Discard the cut slot and every slot that you had queued, then offer a new
descriptor and its first pilot. The block cannot detect a pilot stream that belongs to another descriptor when the PRB
counts agree, and a misaligned restart corrupts every later slot without setting an error bit. Drive both sources from
the block's core reset, or tell them about it.

Configuration ring
------------------

The ring carries one byte a ``clk_ring`` cycle with ``ring_in_frame`` high on every byte of a packet. The packet
format is given in the specification, section Configuration ring. Leave ``ring_in_frame`` low for at least one cycle
between packets, because the frame is the only delimiter.

A node executes a packet that arrives with hop count 0, and forwards every byte one cycle later with the hop count
decremented. Both estimators sit on one ring, so the first after the ring master takes hop count 0 and the second hop
count 1. Both return the same ``identity`` value and differ only by position. A read returns in the same packet with
bytes 2 to 5 replaced by the executing node. A read that no node executed returns the bytes that you sent, and a read
of ``identity`` shows whether a node executes.

Write the point registers and thresholds before the first descriptor. Each slot takes a snapshot of the registers when
its descriptor is taken, and which slot first sees a new value depends on the descriptor timing. To load new initial
offsets and classes, write both halves of each 40-bit value and ``point_classes``, and then write 1 to
``control.restart``. The next slot start takes them together.

Write a coefficient table only while no slot in flight selects it, for example by alternating tables between slots.
After a table load, read ``status``. If ``table_busy_refused`` or ``core_write_refused`` is set, a word was not
written, so clear the bits and load the table again. After a core reset, wait until ``core_in_reset`` reads 0 before
you write coefficients, and write again any word that was in flight when the reset began.

A ring reset of one node returns that node's registers to their reset values and clears its status bits. Its
forwarding register has no reset, so forwarding goes on through the reset, hop decrement included, and packets for
the next node pass intact. The reset node ignores packets during its reset and until ``ring_in_frame`` has been low for
a cycle after it, so the next node may keep working while the first is in reset. Running slots keep their snapshots,
and later slots take the reset values, so write the configuration again before the next descriptor is taken. After
power-up, ``ring_out_*`` is unknown until ``clk_ring`` has passed ``ring_in_*`` through once, so keep ``clk_ring``
running during the ring resets and drive ``ring_in_frame`` low from the master.

Test
----

Scan has 17 chains from ``scan_in[i]`` to ``scan_out[i]``, 0 to 15 on ``clk_core`` and chain 16 on ``clk_ring``. In
run r24 chains 0 and 8 hold 1,009 flip-flops, chains 1 to 7 and 9 to 15 hold 1,010 and chain 16 holds 1,021. A scan
flip-flop has only a QN output, so the chains invert. The hand-off file of the chains gives each flip-flop's position
and inversion. ``scan_en`` selects shift and drives the clock gates' test enable, and it gates ``scan_out``, which
stays low while ``scan_en`` is low. ``test_mode`` bypasses both reset synchronizers, so that the reset pins act
without them in shift (the core reset one ``clk_core`` edge after its pin). Hold ``scan_en`` and ``test_mode`` low in
functional operation.

Power
-----

The supply pins are the straps of the block's M8 and M9 mesh, on the nets ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Positions
     - Straps per net
   * - M9
     - vertical, y from 2.12 to 158.53 um
     - 1.6 um
     - centres: ``VSS`` at x = 4.86 + 10.8k um, ``VDD`` at x = 10.26 + 10.8k um
     - 29
   * - M9
     - vertical, as above, at the ends of the cell rows beside the SRAMs
     - 0.6 um
     - centres: ``VDD`` at x = 7.56, 45.36, 169.56, 239.76 and 282.96 um; ``VSS`` at x = 72.36, 120.96, 164.16,
       196.56, 255.96 and 309.96 um
     - 5 (``VDD``), 6 (``VSS``)
   * - M8
     - horizontal, over the core width, broken over the SRAM row
     - 0.08 um
     - one every 21.6 um per net, the nets 10.8 um apart
     - 23 segments

Join the block with your own M9 straps laid exactly over the block's, same net on the same track. M9 between the
straps is open in the abstract, but you may route no other net there, since the layer belongs to power. M8 is
obstructed under each M9 strap, where the block's via stacks land, and open elsewhere apart from the block's M8
straps.

The specification allows 3% of static drop on each rail, and the drops of the levels add. The budget gives the block
1.5% from its M9 straps to its cell rails and leaves 1.5% to the top level for its bumps, package and M9 feed. The
sign-off run of r24 read the block's own drop with its M9 straps as ideal sources. The drops are estimates, because
they rest on the power below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's drop, r24 (estimate)
     - Block's budget
     - Left to the top by the budget
     - Left to the top by r24
   * - ``VDD``
     - 1.27% (8.9 mV)
     - 1.5%
     - 1.5%
     - 1.73%
   * - ``VSS``
     - 0.98% (6.8 mV)
     - 1.5%
     - 1.5%
     - 2.02%

Run r24 meets the block's budget on both rails. Plan the top's grid to the 1.5% budget. The sign-off run of r24
measured 106.0 mW per block on the bench's sustained workload at TT (an estimate, since 42.3 mW of it is the SRAMs'
power from their typical-only view), of which 17.6 mW is the clock and 1.2 mW leakage. Two blocks take about 212 mW.

Flat timing
-----------

The timing models carry the block's nominal timing. ``write_timing_model`` sets the block's 5% derate aside, and the
read-back shows their setup and hold figures equal to the block's own timing without derates (r24: 0.00 ps). With
its derates the block needs up to the margin in parentheses in the read-back tables more, which a top level does not
add, since it derates no timing check inside a model. When you time with the models, add that margin to their setup
and hold figures, or time flat with the netlist and its SPEF.

A model holds only the latest clock-to-output of each output, and the top level uses it for hold at your receiving
registers too. The earliest clock-to-output, with derates, lies up to the gap column of the last read-back table
below the model's figure, so time hold on every path from the block flat, or against the earliest figures of that
table. The model's clock-to-output at the block's own 4 fF load is also later than the block's own timing, by up to
11.7 ps at SS and 5.3 ps at FF, and the read-back reports it as a failure. Read on run r24's views at SS (OpenSTA, the
slow model in a top of its own; the block in an OpenROAD session with its SPEF; no derates):

.. list-table::
   :header-rows: 1

   * - Clock-to-output (ps) at a load outside the block of
     - 0 fF
     - 1.9 fF
     - 4 fF
     - 5.76 fF
     - 8 fF
   * - ``est_data[115]``, model
     - 385.7
     - 390.8
     - 396.3
     - 400.9
     - 406.6
   * - ``est_data[115]``, block
     - 385.7
     - 385.7
     - 385.7
     - 385.7
     - 386.7
   * - ``ring_out_data[3]``, model
     - 327.4
     - 333.2
     - 339.1
     - 343.8
     - 349.6
   * - ``ring_out_data[3]``, block
     - 327.4
     - 327.4
     - 327.4
     - 331.2
     - 337.0

At no outside load the two agree. The model grows from its table by 2.6 to 2.9 ps a femtofarad at SS (1.2 to 1.3 ps
at FF), as the port's driver does, while the block's own timing does not move until the outside load passes 4 fF.
The read-back's figure equals the model's table at the outside load plus the capacitance that the model gives the
output pin (for example 20.07 fF on ``pass_out_data[7]``), to 0.05 ps on every output, so the model counts the 4 fF.
The block's own timing on a port net with extracted parasitics leaves it out; why the timer does so is not settled.
Take the model's figure: it counts the load, and it is the later one, the safe one for setup at your receivers.

When you time flat, keep at least 10 ps of hold slack on every path into and out of the block. That is the margin to
which the block's flow repairs hold (``HOLD_SLACK_MARGIN``), and the block's internal hold can read a few picoseconds
worse in the top's parasitics than alone. Run r24 does not have that margin inside the block yet (hold +1.6 ps at FF
at its worst in its sign-off run, between two estimate output registers); its worst hold at an output port reads
+10.9 ps (``est_data[96]`` at FF).

Hand-off views
--------------

``make views`` writes the views under ``build/flow/views`` from the final routed database, each in an OpenROAD session
of its own with one corner loaded.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``hanoi_chest.gds``
     - Layout. The ASAP7 SRAM macros are placeholders without layout, and their cells are empty.
   * - ``hanoi_chest.lef``
     - Abstract: outline, signal pins, M1 to M7 obstructed, the ``VDD`` and ``VSS`` straps on M8 and M9
   * - ``hanoi_chest_slow.lib``, ``hanoi_chest_fast.lib``
     - Timing models at SS and FF, written without input drivers. They list ``VDD`` and ``VSS`` as inputs without
       timing, which you connect as supplies only.
   * - ``hanoi_chest.v``
     - Gate netlist with the scan chains stitched, without physical-only cells
   * - ``hanoi_chest_scan_chains.txt``
     - Chain, position, flip-flop and inversion of every scan stage
   * - ``hanoi_chest_slow.spef``, ``hanoi_chest_fast.spef``
     - Parasitics. The kit's extraction rules hold one process corner, so both files hold the same extraction.
   * - ``hanoi_chest_func.sdc``, ``hanoi_chest_shift.sdc``
     - The block's constraints of each mode as the tool resolved them, with the reference registers of the port
       budgets named

``make views-check`` reads the views back in a fresh OpenROAD session as the top level does: the technology LEF, the
abstract and both timing models, with the block instantiated in a top level of its own ports. It fails with a
``views_check: FAIL`` line and a non-zero exit when a file is missing, a line of its inputs cannot be parsed, the
abstract's size differs from the die of ``6_final.odb``, a port of the RTL top (``hanoi_chest`` from the files in
``design.json``, read by Yosys) is missing from the abstract or a model or has another direction, a pin lies off its
edge or layer, the supply pins or obstructions differ from the above, or a model's setup, hold or clock-to-output
figure differs by more than 1 ps from the block's own timing at the same corner without derates. The block is timed
on ``6_final.odb`` with its SPEF in one session per corner, with the constraints that the models were written from,
each input launched at its pin and each output into 4 fF. The reset pins are left out, because the block bounds them
with a maximum delay that ignores the clock latency, which a model cannot carry. Constrain them at the top as the
block does.
``make views-check-tests`` shows that the check fails on each bad input kept in ``tests/cases/flow``: a pin removed,
a wrong size, a missing file, an unparsed line and a model with every setup figure 30 ps late.

``make integration-figures`` prints every run-dependent figure of these notes, section by section, to
``build/flow/checks/integration_figures.txt``: it reads the final database and its SPEF in one OpenROAD session per
corner, the views, their read-back and the sign-off report, and fails when one of them is missing or cannot be read.
The figures of run r24 below and above were printed by it.

Read-back of run r24
~~~~~~~~~~~~~~~~~~~~

The views were written by ``make views`` from run r24's ``6_final.odb``, ``6_final.gds`` and ``6_final.spef``, and
read back by ``make views-check``. The outline matched the die (316.71 by 160.65 um), all 1,316 port bits of the RTL
top were pins of the abstract and of both models with their directions, every pin lay on its edge and layer, and the
supply nets had 34 (``VDD``) and 35 (``VSS``) straps on M9 and 23 each on M8. No port figure passes through an SRAM,
so none rests on the SRAMs' typical-only timing view. The check failed on run r24, on 1,307 of the 1,308
clock-to-output figures (654 outputs at two corners), as the first table shows.

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - Ports compared
     - Largest difference (ps)
   * - SS
     - Setup
     - 612
     - 0.00
   * - SS
     - Hold
     - 612
     - 0.00
   * - SS
     - Clock-to-output
     - 654
     - 11.72
   * - FF
     - Setup
     - 612
     - 0.00
   * - FF
     - Hold
     - 612
     - 0.00
   * - FF
     - Clock-to-output
     - 654
     - 5.26

The next tables give the worst figure of each interface in the model, and in parentheses the margin that the block's
derates add to it. A setup or hold figure counts from the edge at the block's clock pin, positive when the data must
be there before it or held after it. The setup and hold of the estimates are those of ``est_ready``, and those of the
test row are the ``scan_in`` pins in the ``func`` mode.

.. list-table::
   :header-rows: 1

   * - Interface, SS
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output (ps)
   * - Bus in
     - 21.4 (+32.2)
     - 218.9 (+32.9)
     -
   * - Descriptor
     - -32.3 (+23.7)
     - 230.4 (+22.4)
     - 532.7 (+22.0)
   * - Estimates
     - 58.3 (+25.3)
     - 165.4 (+23.5)
     - 661.9 (+22.2)
   * - Pilots
     - -48.3 (+22.6)
     - 216.0 (+22.4)
     - 549.3 (+26.2)
   * - Ring
     - 379.9 (+33.8)
     - 103.6 (+14.0)
     - 355.3 (+5.5)
   * - Test
     - -42.8 (+26.4)
     - 242.6 (+26.6)
     -
   * - Bus out
     -
     -
     - 531.7 (+15.9)

.. list-table::
   :header-rows: 1

   * - Interface, FF
     - Setup (ps)
     - Hold (ps)
     - Clock-to-output (ps)
   * - Bus in
     - -17.7 (+18.4)
     - 149.9 (+18.9)
     -
   * - Descriptor
     - -12.9 (+15.3)
     - 149.0 (+13.1)
     - 299.6 (+12.8)
   * - Estimates
     - 19.8 (+15.8)
     - 130.7 (+13.9)
     - 389.4 (+14.4)
   * - Pilots
     - -64.8 (+13.1)
     - 149.7 (+13.6)
     - 322.3 (+15.4)
   * - Ring
     - 216.4 (+19.8)
     - 75.7 (+8.2)
     - 202.2 (+4.6)
   * - Test
     - -9.9 (+17.4)
     - 156.9 (+17.7)
     -
   * - Bus out
     -
     -
     - 313.5 (+10.8)

The last table gives each interface's earliest clock-to-output with derates and its smallest model figure, which is
a latest one, and the largest gap between the two at any one output.

.. list-table::
   :header-rows: 1

   * - Interface
     - Earliest, SS (ps)
     - Model, SS (ps)
     - Gap, SS (ps)
     - Earliest, FF (ps)
     - Model, FF (ps)
     - Gap, FF (ps)
   * - Bus out
     - 392.6
     - 450.6
     - 76.5
     - 234.7
     - 261.9
     - 31.8
   * - Descriptor
     - 408.3
     - 532.7
     - 124.3
     - 237.8
     - 299.6
     - 61.8
   * - Estimates
     - 326.0
     - 374.1
     - 199.1
     - 196.2
     - 221.2
     - 113.8
   * - Pilots
     - 423.1
     - 549.3
     - 126.2
     - 250.7
     - 322.3
     - 71.5
   * - Ring
     - 280.8
     - 327.0
     - 52.0
     - 165.0
     - 186.3
     - 26.6

To see the check fail on each bad input kept in ``tests/cases/flow``, run after ``make views-check``::

    make views-check-tests

It prints one ``flow_tests:`` line a case, each with the ``views_check: FAIL`` line that caught it.
