Design review
=============

Before design work started, the plan was reviewed by engineers who had no part in it and worked only from the
requirements and the plan. Each row below is a fault that was shown with a concrete case, and the specification has
been changed as the fix column says. Rows C1 to C5 are later cases against the revised plan, and runs marked as not yet
run are placement and routing runs that the run records will hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - When a slot's pilots end, its lanes can still be about 41 PRBs (15,700 cycles at four lanes) behind intake. The
       tracker update and the next descriptor then changed the classes, table and group map under them, and the rest
       of the slot was filtered with the next slot's settings.
     - high
     - A settings queue of three entries gives intake, the lanes and the output a slot each. A descriptor is taken
       only when an entry is free.
     - ``back_to_back``, with large and small slots whose classes, tables and group maps differ, bit-exact against
       the model
   * - R2
     - While ``rst_core_n`` was low, the ring still staged coefficient writes. A second write replaced the pending one,
       and after the reset the core could take a torn word. A core reset just after a status request also cleared
       data that the ring was still sampling.
     - high
     - A synchronized core-in-reset flag reaches ``clk_ring``. The ring refuses a coefficient write while that flag is
       set or a write is pending and sets ``core_write_refused``. The handshake data registers have no reset.
     - ``core_reset``, with ring writes before, during and in the first cycle after the reset, and a status read after
       a reset that cuts a status update
   * - R3
     - A pilot stream longer or shorter than the descriptor's PRB count hung intake (window full, ``pilot_last`` never
       taken) or shifted every later slot.
     - high
     - The PRB count ends the slot. A short stream is padded with zeros, surplus pilots are dropped up to the next
       ``pilot_last``, ``pilot_length_error`` sets, and the next slot starts aligned.
     - ``pilot_length``, with an early and a late ``pilot_last``, each followed by a clean slot that must match the
       model
   * - R4
     - A point without pilots has zero correlations, which the CORDIC turns into an angle of 1.743 rad. After two such
       slots its phase step between pairs is past half a turn, and despreading swaps its ports when the point
       returns.
     - high
     - A point is updated only when it had pilots in the slot and its time-correlation magnitude passes
       ``update_threshold`` against its power.
     - ``absent_point``, with two one-point slots and then a two-point slot, bit-exact
   * - R5
     - The stacked estimate buffers against the east edge covered 84 um of it, which took M4 access from about 390
       pins, and the bus bits below the north band needed vertical jogs.
     - high
     - No macro stands against the west or east edge. All 513 bus pins lie in the north band on both edges. The
       estimate buffers stand back to back with window 3, with ``estimate_output`` between them and the east edge.
     - Pin sides and heights in the floorplan check (every placement run), and global routing of runs r04 and r08:
       no overflow on any layer (r04: M2 at 43% and M4 at 38% of their resources; r08, with half of M2 and 35% of
       M3 kept from the global router: M2 at 49% and M4 at 45%); run r10's detailed routing left six violations,
       none at a block pin (signoff ``routing``)
   * - R6
     - The south row did not fit. A lane pair with two window controls (about 2,540 um2) needs 36 to 43 um between
       84 um macros, and with a 62 um west section the row came to 254 to 269 um.
     - medium
     - The west column is 35 um and each lane zone 40 um, and two pairs of macros stand back to back. The row sums to
       250 um.
     - Every placement run from r03 to r07 placed the row at 54 to 55% utilization in the designed core, with no
       illegal cell; run r10's routed database passes signoff's ``placement`` check (legal, taps within 12.4 um);
       the density map itself is not yet judged
   * - R7
     - At FF an SRAM input needs 63 ps of hold with the 10% derate and the uncertainty, against about 36 ps of
       clock-to-output. A macro clock made early at SS keeps only half its skew at FF, and about 838 pins missed hold
       by up to 27 ps.
     - medium
     - Two hold buffers an SRAM input are budgeted (about 1,700 cells), with room at each pin edge. Any macro clock
       skew is set at SS and checked at FF.
     - Hold report at FF after the clock tree: run r04 stopped at -131.2 ps on scan inputs; run r08 clocks each
       SRAM through a buffer of its own at 333 to 370 ps at SS (target 341 ps, 30 ps ahead of the ungated
       registers) and every SRAM input meets hold at FF, worst +9.4 ps (``clock_report.tcl``, placement
       parasitics). After routing (run r10, extracted, ``clock_report.tcl`` on ``6_final.odb``): SRAM clocks at
       329 to 374 ps, and hold at FF misses by 3.9 ps at estimate buffer 1 and 3.5 ps at the coefficient bank;
       open
   * - R8
     - A time-filter stage that first added F0 and F1 (36 bits) and then formed a 53-bit product needed about 826 ps
       against 813.8 ps.
     - medium
     - The accumulators form the symbol sum and difference themselves (``c v0 + c v1`` and ``c v0 - c v1`` in one
       carry-save row), so they deliver G and D and the time filter is two plain products.
     - Worst slack per pipeline stage in every placement run (r07: every lane stage meets, worst +28.6 ps at
       stage 5), the lane latency assertion in
       ``filter_lane``, and every bit-exact run; after routing (run r10, extracted) lane stages 5 to 8 miss, worst
       -215.9 ps at stage 6, through the lanes' gated clock trees rather than the stages' logic
       (runs/r10_first_full_pass.rst); open
   * - R9
     - Both groups' coefficient words must change on one edge, but the single-port bank returns one word a cycle.
       Either a tap of the last pass was lost or a bubble cost 12.5% (117,936 cycles for 273 PRBs).
     - medium
     - Each group has a staging register that loads as its read returns, and both working registers load from the
       staging registers on one edge.
     - ``workload`` (``slot_cycles`` at most 110,000) and ``stalls``, in which long ``est_ready`` stalls hold issue
   * - R10
     - Six lanes need three passes of eight cycles a subcarrier (78,624 cycles), 12.5% above inverse scaling, and no
       schedule showed that the one-cycle pair skew keeps two reads off one window.
     - medium
     - The six-lane figure is stated and kept, because a pass that stays on one subcarrier needs one broadcast. Each
       ``LANES`` value has a pass table that keeps every window to one pair a cycle, across pass and subcarrier
       boundaries.
     - Window read collision assertions in ``pilot_window`` and ``lane_sequencer``, in the 2-, 4- and 6-lane builds
       of the bench (``make bench-lanes``)
   * - R11
     - Under the rule of rewriting the other table, the newest table could still be in use by the lanes of an earlier
       slot when the ring rewrote it.
     - medium
     - A table is busy from the descriptor that selects it until that slot's last estimate is written. A write to a
       busy table is refused and sets ``table_busy_refused``.
     - ``back_to_back``, with a ring write to each table while it is busy and after it is free
   * - R12
     - A ring reset alone cut a packet on its way to the next node, and forwarding resumed in the middle of a packet,
       which the next node could decode as a write.
     - medium
     - The forwarding register has no reset. After the reset the parser waits for ``ring_in_frame`` low before it
       takes a packet.
     - ``ring_reset``, with a ring reset during a packet for the other node, which must arrive unchanged
   * - R13
     - Both words of a pair position complete in one cycle, so intake stalled three times an antenna in each PRB with
       the window idle, against one pilot a cycle.
     - low
     - Each window has a two-word write queue, and ``pilot_ready`` falls only when the queue cannot take the next
       pair.
     - ``intake_rate``, measured with the lanes idle
   * - C1
     - After a core reset in mid-slot, an RE buffer that goes on with the cut slot's remaining pilots pairs every later
       slot's pilots with the wrong descriptor. The block cannot see this when the PRB counts agree.
     - high
     - No hardware fix, because the block has no way to detect it. The specification requires the pilot and
       descriptor sources to discard the cut slot and any queued slot and to restart together at a slot boundary.
     - ``core_reset``, with both sources restarting at a slot boundary, and the rule in the integration notes
   * - C2
     - A tracker update written into the next slot's entry could overwrite the settings of a slot still in the lanes.
     - high
     - ``offset_tracker`` keeps the current offsets and classes in registers per point, and an entry copies them only
       when a slot allocates it.
     - ``back_to_back``, bit-exact, with settings that change while an earlier slot is in the lanes; and
       ``settings_full``, in which the third slot's tracker update lands while all three entries are full, the fourth
       descriptor waits, and all four slots come out bit-exact
   * - C3
     - Estimates left without the phase ramp that the offset unit had removed, while the data REs on the bus still
       carry it, so the equalizer would apply them with a phase error that grows across the band.
     - high
     - ``estimate_output`` rotates each estimate back by its slot's stored offsets after the estimate buffer.
     - Every bit-exact run, because the model rotates back as well
   * - C4
     - The plan said in one place that a ring reset stops forwarding and in another that it does not. RTL built on
       the first reading would cut the other estimator's packets.
     - medium
     - Forwarding, hop decrement included, goes on unchanged through a ring reset, and only this node's parser
       ignores packets.
     - ``ring_reset``
   * - C5
     - A register or coefficient write that ended early was executed when its length and the idle cycles after it
       added up to its command's last byte. The parser counted the idle cycles, so the next packet's header completed
       the write, and a cut coefficient write put a word of data, idle and header bytes into the bank.
     - high
     - A packet ends at its first cycle with ``ring_in_frame`` low, so no later byte can complete it.
     - ``short_packets``, with three cut register writes read back and a cut coefficient write to a word that two
       later slots read, bit-exact against the model
