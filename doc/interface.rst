Hanoi-ChEst interface
=====================

This is what the block shows at its ports and in its ring registers. The arithmetic behind the data is in the
Hanoi-ChEst specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1228.8 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - Ring clock, 200 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - Core reset, asserted low
   * - ``rst_ring_n``
     - in
     - 1
     - asynchronous
     - Ring reset, asserted low
   * - ``pilot_valid``
     - in
     - 1
     - ``clk_core``
     - A pilot is on ``pilot_data``
   * - ``pilot_ready``
     - out
     - 1
     - ``clk_core``
     - Intake takes the pilot
   * - ``pilot_last``
     - in
     - 1
     - ``clk_core``
     - Final pilot of the slot
   * - ``pilot_data``
     - in
     - 32
     - ``clk_core``
     - Real part in [31:16], imaginary part in [15:0]
   * - ``pass_in_valid``
     - in
     - 1
     - ``clk_core``
     - Bus word valid
   * - ``pass_in_data``
     - in
     - 512
     - ``clk_core``
     - Demapper-to-equalizer bus
   * - ``pass_out_valid``
     - out
     - 1
     - ``clk_core``
     - ``pass_in_valid`` two cycles later
   * - ``pass_out_data``
     - out
     - 512
     - ``clk_core``
     - ``pass_in_data`` two cycles later, held while ``pass_out_valid`` is low
   * - ``est_valid``
     - out
     - 1
     - ``clk_core``
     - An estimate beat is on ``est_data``
   * - ``est_ready``
     - in
     - 1
     - ``clk_core``
     - The equalizer takes the beat
   * - ``est_last``
     - out
     - 1
     - ``clk_core``
     - Final beat of the slot
   * - ``est_data``
     - out
     - 128
     - ``clk_core``
     - One port, one DMRS symbol, antenna ``a`` in [32a+31:32a]
   * - ``slot_valid``
     - in
     - 1
     - ``clk_core``
     - A descriptor is on ``slot_data``
   * - ``slot_ready``
     - out
     - 1
     - ``clk_core``
     - Intake takes the descriptor
   * - ``slot_data``
     - in
     - 64
     - ``clk_core``
     - Slot descriptor
   * - ``ring_in_data``
     - in
     - 8
     - ``clk_ring``
     - Ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``clk_ring``
     - High on every byte of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ``clk_ring``
     - Ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``clk_ring``
     - High on every byte of a packet
   * - ``scan_en``
     - in
     - 1
     - shift
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - shift
     - Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 17
     - shift
     - Chains 0 to 15 on ``clk_core``, chain 16 on ``clk_ring``
   * - ``scan_out``
     - out
     - 17
     - shift
     - Chain outputs, low while ``scan_en`` is low

All three ``clk_core`` streams (pilots, descriptors, estimates) transfer on an edge where valid and ready are both
high. A source may not drop valid or change data before the transfer. ``pilot_ready``, ``slot_ready`` and
``est_valid`` are low during a core reset and in the first cycle after it.

Registers
---------

Registers are 32 bits wide, at 8-bit addresses, and live in ``clk_ring``. Unlisted addresses read 0 and ignore
writes. Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset value
   * - ``0x00``
     - ``identity``
     - read
     - constant ``0x48430100``
     - ``0x48430100``
   * - ``0x01``
     - ``control``
     - read, write
     - [0] ``restart``: writing 1 requests a restart of both points' offsets and classes at the next slot start.
       Writing 0 has no effect. Reads 1 until a slot start has taken it.
     - 0
   * - ``0x02``
     - ``status``
     - read, write 1 to clear
     - [0] ``pilot_length_error``, [1] ``descriptor_error``, [2] ``table_busy_refused``, [3]
       ``core_write_refused``, [4] ``transfer_cut``, [8] ``core_in_reset`` (read only, live)
     - 0
   * - ``0x03``
     - ``slot_count``
     - read
     - Slots whose status update has arrived, modulo 2^32
     - 0
   * - ``0x10 + 8q``
     - ``point_scrambling``
     - read, write
     - [15:0] ``n_id``, [16] ``n_scid`` of point ``q``
     - 0
   * - ``0x11 + 8q``
     - ``point_timing_low``
     - read, write
     - Initial timing step ``T[q]``, bits 31:0
     - 0
   * - ``0x12 + 8q``
     - ``point_timing_high``
     - read, write
     - [7:0] initial ``T[q]``, bits 39:32
     - 0
   * - ``0x13 + 8q``
     - ``point_frequency_low``
     - read, write
     - Initial frequency step ``F[q]``, bits 31:0
     - 0
   * - ``0x14 + 8q``
     - ``point_frequency_high``
     - read, write
     - [7:0] initial ``F[q]``, bits 39:32
     - 0
   * - ``0x15 + 8q``
     - ``point_classes``
     - read, write
     - [1:0] initial ``ds_class``, [3:2] initial ``doppler_class``
     - 0
   * - ``0x20``
     - ``ds_thresholds``
     - read, write
     - [7:0], [15:8], [23:16]: ``ds_threshold[0..2]``
     - ``0x00C08040``
   * - ``0x21``
     - ``doppler_thresholds``
     - read, write
     - [7:0], [15:8], [23:16]: ``doppler_threshold[0..2]``
     - ``0x00C08040``
   * - ``0x22``
     - ``update_threshold``
     - read, write
     - [7:0]
     - ``0x00000020``
   * - ``0x30 + 8q``
     - ``tracked_timing_low``
     - read
     - ``T[q]`` after the last slot's update, bits 31:0
     - 0
   * - ``0x31 + 8q``
     - ``tracked_timing_high``
     - read
     - [7:0] the same, bits 39:32
     - 0
   * - ``0x32 + 8q``
     - ``tracked_frequency_low``
     - read
     - ``F[q]`` after the last slot's update, bits 31:0
     - 0
   * - ``0x33 + 8q``
     - ``tracked_frequency_high``
     - read
     - [7:0] the same, bits 39:32
     - 0
   * - ``0x34 + 8q``
     - ``tracked_classes``
     - read
     - [1:0] ``ds_class``, [3:2] ``doppler_class``, [4] point updated in the last slot
     - 0

The status bits are sticky. ``pilot_length_error`` and ``descriptor_error`` arrive with the status update of the
slot that caused them. ``table_busy_refused`` sets when the core answers a coefficient write with a refusal, and
``core_write_refused`` when the ring itself refuses one. The tracked values arrive with the same update, so they lag the
core by the handshake's few ``clk_ring`` cycles. A slot's status update leaves when its intake ends, once its last
pairs have entered the windows and the tracker has updated. With the windows full, this can be long after the slot's
last pilot transfer.

Contention and ordering
-----------------------

Requests meet on the single-port SRAMs, in the settings queue, in the ring registers and across the two clocks. The
table gives the outcome wherever two requests can meet, or states that the order is free and which outcomes are then
allowed. A cycle is a ``clk_core`` cycle on the core side and a ``clk_ring`` cycle on the ring side.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - Resource
     - Requests
     - Outcome
   * - Window SRAM
     - Intake write from the two-word queue, lane pair read
     - The read wins. The write waits in the queue for a cycle in which no pair reads that window. ``pilot_ready``
       falls when the queue of the pilot's window cannot take the pair that the pilot would complete, or when the
       window is full.
   * - Window word
     - Intake write of pair position ``Pw``, lane read of the same address
     - They do not meet. Intake writes ``Pw`` only while it is below the oldest position that the lanes still need
       plus 128, and the lanes start a subcarrier only when every window holds its positions up to
       ``min(m + 3, NP - 1)``.
   * - Coefficient bank
     - Lane fetch read, coefficient write from the ring
     - The fetch wins. The write waits for a cycle without a fetch. At most one write is pending, because the ring
       refuses the next one until the core has answered.
   * - Coefficient table
     - Coefficient write, slots that select the table
     - A table is busy while any slot in flight selects it, from the writing of that slot's settings entry, 43 to 49
       ``clk_core`` cycles after the descriptor's transfer at the rated clocks (see the specification, section
       Coefficient writes and busy tables), until its last estimate is written into an estimate buffer. A write to a
       busy table is refused, sets ``table_busy_refused`` and leaves the bank unchanged.
   * - Coefficient table
     - Coefficient write, a descriptor that selects the same table
     - The order is free, because the two arrive on different clocks. Either the core accepts the write before the
       slot's settings entry is written, and it reaches the bank before the slot's first fetch, which follows the
       slot's sequence start-up, so the slot uses the new word. Or the entry is written first, and the write is
       refused with ``table_busy_refused``.
   * - Estimate buffer
     - Lane write, output read
     - The write wins, and the output reads in the other cycles. They do not meet on one word, because the lanes
       start subcarrier ``k`` only after the output has read subcarrier ``k - 32``. The two lanes of a pair write
       different buffers, and the pair skew puts the writes of different pairs in different cycles, so a buffer takes
       at most one write a cycle.
   * - Settings queue
     - Descriptor, slots in flight
     - A descriptor is taken only when the core is out of reset, intake is idle and an entry is free. At most three
       slots are in flight (one in intake, one in the lanes, one in the output), and the output frees an entry after
       the slot's ``est_last`` transfer. An entry is written only when its slot allocates it.
   * - Tracker registers
     - Slot-end update, allocation of the next slot's entry
     - The update completes before ``slot_ready`` can rise, so the next entry copies the values after the whole
       update. Entries of slots already in flight are not written.
   * - Pilot stream
     - Pilots, their slot's descriptor
     - After the transfer of a slot's pilot with ``pilot_last``, one more pilot can be taken, in the next cycle or,
       while intake holds, some cycles later. That pilot waits inside for its descriptor. Otherwise ``pilot_ready``
       stays low until the descriptor has been taken and the sequences have been run forward to the allocation.
       Pilots offered earlier wait.
   * - Configuration registers
     - Ring register write, configuration snapshot
     - The snapshot holds every register's value at one ``clk_ring`` edge, so a write is either wholly in it or not
       in it. Which slot first uses a written value is free, because descriptors arrive on the other clock. Writes
       that precede a ``restart`` write on the ring are in the snapshot that takes the restart.
   * - ``control.restart``
     - Ring write of 1, snapshot that takes and clears the bit
     - When both fall in one cycle, the set wins. The bit stays 1, and the next slot start restarts again.
   * - ``status``
     - Status update that sets a bit, write 1 to clear of the same bit, in one cycle
     - The set wins, and the bit stays 1. A clear of one bit and the setting of another in the same cycle both act.
   * - Tracked registers, ``status``, ``slot_count``
     - Ring read, arriving status update
     - The read samples the register once, in the cycle in which byte 2 is on ``ring_in_data``, and bytes 2 to 5
       come from that sample, so a 32-bit value is never torn. An update written at the end of that cycle is seen by
       the next read. A 40-bit tracked value takes two reads, so read ``slot_count`` before and after them and repeat
       if it changed.
   * - Any register
     - Two packets for the same register
     - Packets pass a node one at a time and are executed in ring order, so a read that follows a write returns the
       written value.
   * - Coefficient write
     - Coefficient write packet, core reset or pending write
     - The ring refuses the write and sets ``core_write_refused`` while the synchronized core-in-reset flag
       (``core_in_reset``) is set or the node's previous coefficient write is pending. The flag follows
       ``rst_core_n`` a few ``clk_ring`` cycles late in both directions. A write in flight when the core reset acts
       may or may not reach the bank, so it must be written again.
   * - Clock-domain handshakes
     - Snapshot, status update or coefficient write, reset of either side
     - A transfer cut by a reset is dropped and sets ``transfer_cut``. A status update that a core reset cuts within
       one ``clk_ring`` cycle of its request is lost without ``transfer_cut``, and its slot is cut as well. Once the
       ring has taken an update, the update counts in ``slot_count``, and a core reset before the handshake is idle
       still sets ``transfer_cut``. The data registers have no reset, so the other side never samples changing
       data.
   * - ``pilot_*``, ``slot_*``, ``est_*``
     - Transfer, core reset
     - No transfer takes place during a core reset or in the first ``clk_core`` cycle after it, since
       ``pilot_ready``, ``slot_ready`` and ``est_valid`` are low. A beat offered on ``est_*`` when the reset acts is
       withdrawn without a transfer, and the cut slot ends without ``est_last``. This is the only case in which
       ``est_valid`` falls before its transfer. The pilot and descriptor sources then restart together at a slot
       boundary, as the specification requires in section Pilot count rules.
   * - ``pilot_*``, ``slot_*``, ``est_*``
     - Transfer, ring reset
     - Not affected. Running slots keep their snapshots. Slots whose snapshot is taken after the reset get the
       registers' reset values.
   * - ``pass_in_*``, ``pass_out_*``
     - Bus word, either reset
     - Not affected. The two stages have no reset, and the latency stays two cycles.
   * - ``ring_in_*``, ``ring_out_*``
     - Packet, ring reset
     - Forwarding goes on unchanged, hop decrement included. This node's parser ignores packets during the reset and
       until it has seen ``ring_in_frame`` low in a cycle after the reset, so a packet whose header arrives in the
       first cycle after the reset is forwarded but not executed. A read that was not executed returns the bytes that
       it carried.
   * - ``ring_in_*``, ``ring_out_*``
     - Packet, core reset
     - Not affected. Register reads and writes go on, ``core_in_reset`` reads 1, and coefficient writes are refused.
