Hanoi-ChEst specification
=========================

Hanoi-ChEst estimates the downlink channel of one 100 MHz NR carrier from its DMRS pilots. It is one flat ASAP7 hard
macro, ``hanoi_chest``, clocked by ``clk_core`` at 1228.8 MHz (813.8 ps) with a 200 MHz configuration ring on
``clk_ring``. A slot carries two single-symbol DMRS positions of configuration type 1, four receive antennas and four
ports in two CDM groups. Each CDM group belongs to one of up to two transmission points. The modem has two of these
blocks, one per component carrier, and they share one configuration ring.

The block takes a slot descriptor, then the slot's pilots one per cycle, and returns filtered estimates for every
subcarrier, antenna, port and DMRS symbol. The arithmetic below is exact: the reference model (``model/``) and the RTL
give the same bits, and the testbench compares them.

Data flow
---------

Pilots enter at the west edge and estimates leave at the east edge. The units are listed in data-flow order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pilot_intake``
     - Pilot handshake, Gold sequences per point and DMRS symbol, descrambling, FD-OCC despreading, window words,
       pilot count rules
   * - ``offset_unit``
     - Per point the 40-bit timing-ramp and frequency-phase accumulators, phase to cosine and sine, one complex
       multiplier of four real products
   * - ``offset_tracker``
     - Per-point offsets and classes, 8-bit correlators, one iterative vectoring CORDIC, update at the slot end
   * - ``pilot_window`` (x4)
     - One antenna's window SRAM, its two-word write queue and its read register
   * - ``lane_sequencer``
     - Settings queue, pass schedule, window addresses, estimate credits, issue hold, issue chain to the lane pairs
   * - ``coef_path``
     - Coefficient bank, table busy bits, staging and working registers per CDM group, tap broadcast chain
   * - ``filter_lane`` (x ``LANES``)
     - 8-tap frequency filter, two-symbol time filter, rounding and saturation
   * - ``estimate_output``
     - Two estimate buffers, rotation back by the slot's offsets, output beats and the ``est_*`` handshake
   * - ``pass_through``
     - The 512-bit demapper-to-equalizer bus, two register stages
   * - ``ring_node``
     - Ring framing and forwarding, configuration and status registers, coefficient write staging, the three
       clock-domain handshakes

The slot descriptor
-------------------

A descriptor is taken on ``slot_data`` when ``slot_valid`` and ``slot_ready`` are both high on a ``clk_core`` edge.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range and use
   * - 8:0
     - ``prb_count``
     - PRBs in the slot, 1 to 273
   * - 17:9
     - ``start_prb``
     - First PRB of the allocation, counted from common resource block 0, 0 to 274. It sets the sequence offset.
   * - 25:18
     - ``slot_number``
     - Slot number in the frame (n_s), 0 to 159
   * - 29:26
     - ``symbol0``
     - OFDM symbol index l of the first DMRS symbol, 0 to 13
   * - 33:30
     - ``symbol1``
     - OFDM symbol index of the second DMRS symbol, above ``symbol0`` and at most 13
   * - 34
     - ``table``
     - Coefficient table used by the slot
   * - 35
     - ``group0_point``
     - Transmission point of CDM group 0
   * - 36
     - ``group1_point``
     - Transmission point of CDM group 1
   * - 63:37
     - reserved
     - Ignored

A slot whose two groups name different points is a two-point slot. Otherwise it is a one-point slot and the other
point has no pilots in it.

A ``prb_count`` of 0 is taken as 1 and one above 273 as 273. A ``symbol1`` that is not above ``symbol0``, or above 13,
gives a symbol distance with no reciprocal (see Tracking), so the frequency step of that slot is not changed. Each of
these cases sets the sticky ``descriptor_error`` status bit. A ``slot_number`` above 159 and a ``start_prb`` above 274
are not allowed.

Slot admission
~~~~~~~~~~~~~~

``slot_ready`` is high when the core is out of reset, intake is idle (the previous slot's pilots, any dropped surplus
pilots and the tracker update are complete) and the settings queue has a free entry. It comes from a register, so it rises one
cycle after these conditions hold and falls in the cycle after a descriptor is taken. The queue has three entries, so
at most three slots are in flight: one in intake, one in the lanes and one in the output. The output frees an entry
after the slot's ``est_last`` transfer. Intake is idle from the first edge after the units leave a core reset, and an
entry is free from the edge after the ``est_last`` transfer that frees it, so ``slot_ready`` rises on the second edge
after either.

When a descriptor is taken, intake allocates the entry, fetches a configuration snapshot from the ring registers,
forms the four scrambling seeds, runs the four Gold sequences forward to the allocation, and then raises
``pilot_ready``.

Pilots
------

Order
~~~~~

The RE buffer delivers a slot PRB by PRB. Within a PRB the order is antenna 0 to 3, then DMRS symbol 0 and 1, then
subcarrier 0 to 11. A PRB therefore has 96 pilots and a slot of N PRBs has 96N. Pilot ``i`` of the slot belongs to

* PRB ``b = i / 96``, antenna ``a = (i / 24) mod 4``, DMRS symbol ``s = (i / 12) mod 2``, in-PRB subcarrier
  ``c = i mod 12``;
* allocation subcarrier ``k = 12 b + c``;
* CDM group ``g = c mod 2`` and so point ``q = groupg_point``.

``pilot_data[31:16]`` is the real part and ``pilot_data[15:0]`` the imaginary part, both signed.

Intake registers each pilot in the cycle in which it is taken and decides on it one cycle later. ``pilot_ready`` also
comes from a register, so it can stay high for one cycle after intake has stopped. The pilots taken in that time wait
in a two-entry queue ahead of the intake pipeline, and ``pilot_ready`` stays low until the queue has room again.

Pilot count rules
~~~~~~~~~~~~~~~~~

The descriptor's ``prb_count``, not ``pilot_last``, ends the slot. Intake takes exactly 96N pilots.

* A ``pilot_last`` on pilot ``i < 96N - 1`` ends the stream early. Pilots ``i + 1`` to ``96N - 1`` are taken as zero
  without handshakes, and ``pilot_length_error`` sets.
* If pilot ``96N - 1`` arrives without ``pilot_last``, the following pilots are taken and dropped up to and including
  the next one with ``pilot_last``, and ``pilot_length_error`` sets.

The next slot then starts aligned with its own first pilot. Zero pilots pass through the whole datapath like real ones.
Send at least one pilot for every descriptor, with ``pilot_last`` on the final one. A ``prb_count`` of 0 counts as one
PRB. A descriptor sent with no pilots has no ``pilot_last`` to end it, so intake takes the next slot's pilots as its
own.

After a core reset in mid-slot, the RE buffer and the descriptor source must restart together at a slot boundary:
they discard the cut slot and any slot that they had queued, and present the next descriptor and its first pilot. The
block cannot detect a pilot stream that belongs to another descriptor when the PRB counts agree.

Scrambling sequences
~~~~~~~~~~~~~~~~~~~~

Each point ``q`` has a scrambling identity ``n_id[q]`` (16 bits) and ``n_scid[q]`` (1 bit) in the ring registers. For
DMRS symbol ``s`` with symbol index ``l`` (``symbol0`` or ``symbol1``) the seed is

``c_init = (2^17 (14 slot_number + l + 1)(2 n_id + 1) + 2 n_id + n_scid) mod 2^31``

as in TS 38.211, section 7.4.1.1.1. The sequence ``c(n)`` is the length-31 Gold sequence of TS 38.211, section 5.2.1,
with ``Nc = 1600``, ``x1`` started at 1, 0, ..., 0 and ``x2`` at ``c_init``.

The QPSK value ``r(m) = (1 - 2 c(2m) + j (1 - 2 c(2m+1))) / sqrt(2)`` of TS 38.211, section 7.4.1.1.1, belongs to
the RE of sequence index ``m = 6 (start_prb + b) + c / 2`` (integer division). Both CDM groups use the same index at
their own REs, so every point and symbol uses 12 bits of ``c`` per PRB, ``c(12 P)`` to ``c(12 P + 11)`` with
``P = start_prb + b``.

Descrambling
~~~~~~~~~~~~

With ``A = 1 - 2 c(2m)`` and ``B = 1 - 2 c(2m+1)`` from the sequence of the pilot's point and symbol, the descrambled
value is the pilot times ``sqrt(2) conj(r(m))``:

| ``dr = A xr + B xi``
| ``di = A xi - B xr``

Both are exact 18-bit signed values.

Derotation
~~~~~~~~~~

The offset unit holds, per point ``q``, the timing step ``T[q]`` (phase per subcarrier), the frequency step ``F[q]``
(phase per OFDM symbol) and the frequency phase ``Phi[q]`` (phase at symbol 0 of the current slot). All are 40-bit
values in units of ``2^-40`` turn and wrap modulo ``2^40``. The phase of a pilot at allocation subcarrier ``k`` and
symbol index ``l`` is

``phase = (k T[q] + Phi[q] + l F[q]) mod 2^40``

The hardware forms ``k T[q]`` by accumulation, one step per subcarrier. To keep the loop short, the low 20 bits
accumulate every cycle and their carry enters the high 20 bits one cycle later. The missing carry is added back before
the phase is used, so the sum stays exact modulo ``2^40``. The offset unit takes six cycles from the intake register
to the derotated pilot, and it advances only while intake does not hold.

The top ten bits ``p = phase[39:30]`` select cosine and sine from a quarter-wave table
``W[i] = floor(32767 sin(2 pi (i + 0.5) / 1024) + 0.5)`` for ``i`` from 0 to 255, with quadrant ``u = p[9:8]`` and
``i = p[7:0]``:

.. list-table::
   :header-rows: 1

   * - ``u``
     - cosine ``C``
     - sine ``S``
   * - 0
     - ``W[255 - i]``
     - ``W[i]``
   * - 1
     - ``-W[i]``
     - ``W[255 - i]``
   * - 2
     - ``-W[255 - i]``
     - ``-W[i]``
   * - 3
     - ``W[i]``
     - ``-W[255 - i]``

The derotated value is ``d exp(-j phase)``:

| ``yr = sat16((dr C + di S + 2^15) >> 16)``
| ``yi = sat16((di C - dr S + 2^15) >> 16)``

Here and below ``>>`` is an arithmetic shift of a full-width two's-complement value, so ``(x + 2^(n-1)) >> n`` rounds
half up, and ``sat16`` clamps to -32768 and 32767.

Despreading and window words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pair position of CDM group ``g`` at in-PRB pair ``n`` (0 to 2) is ``P = 3 b + n``. Its two REs are
``c0 = 4n + g`` and ``c1 = 4n + 2 + g``. With ``y0`` and ``y1`` the derotated values at those REs, the two FD-OCC
indices ``j`` give

| ``u(0) = y0 + y1``
| ``u(1) = y0 - y1``
| ``w = sat16((u + 1) >> 1)``, per component.

The window of antenna ``a`` holds one 128-bit word per pair position and FD-OCC index. The word of pair ``P`` and
index ``j`` has four fields, field ``f = 2 g + s`` at bits ``[32f+31:32f]``, each with the real part in its upper 16
bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - group 0, DMRS symbol 0
   * - 63:32
     - group 0, DMRS symbol 1
   * - 95:64
     - group 1, DMRS symbol 0
   * - 127:96
     - group 1, DMRS symbol 1

Intake keeps the symbol-0 values of the current antenna (384 bits) until symbol 1 arrives. Both words of a pair
position complete in the same cycle, at in-PRB subcarrier ``4n + 3`` of symbol 1, and enter the window's two-word write
queue.

Windows
~~~~~~~

Each window is a 256-word circular buffer at word address ``{Pw[6:0], j}``, where ``Pw`` counts pair positions from
core reset across all slots (a slot's first pair follows the previous slot's last). A window therefore holds 128 pair
positions, 42.7 PRBs. Intake writes a word only in a cycle in which no lane pair reads that window.

The lanes of subcarrier ``k`` read pair positions ``m - 2`` to ``m + 3`` with ``m = k / 4``, so the oldest position
still needed is ``m - 2`` of the lanes' current subcarrier. Intake may write position ``Pw`` only when it is below that
position plus 128. A pair completes a few cycles after the pilot that closes it has been taken, so intake holds its
pipeline, and ``pilot_ready`` falls, only when a completed pair cannot enter its window's queue or the window is full.
The queue holds one pair (two words) and drains in cycles in which no lane pair reads the window.

Tracking
--------

Correlators
~~~~~~~~~~~

The correlators use 8-bit values ``z = w >> 8`` of each window field (real and imaginary part). For every pair
position, antenna, FD-OCC index and group ``g`` whose point is ``q``, point ``q`` accumulates

* time correlation ``Ct[q] += z1 conj(z0)``, with ``z0`` and ``z1`` the values of DMRS symbols 0 and 1;
* power ``Pow[q] += |z0|^2 + |z1|^2``;
* frequency correlation ``Cf[q] += zs(n) conj(zs(n-1))`` for both symbols ``s`` and in-PRB pairs ``n`` of 1 and 2,
  so only within a PRB.

All are 32-bit signed accumulators, cleared at each slot start. A point is present in a slot when at least one group
maps to it.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

One iterative CORDIC turns each correlation ``(X, Y)`` into an angle ``A`` and a magnitude ``M``. Angles are 16-bit
values in units of ``2^-16`` turn.

1. If ``X < 0``, negate ``X`` and ``Y`` and start with ``A = 32768``, else with ``A = 0``.
2. For ``i`` from 0 to 15: if ``Y >= 0`` then ``X += Y >> i``, ``Y -= X_old >> i``, ``A += E[i]``; otherwise
   ``X -= Y >> i``, ``Y += X_old >> i``, ``A -= E[i]``. ``X_old`` is ``X`` before the step.
3. ``M`` is the final ``X``. ``A`` wraps modulo ``2^16``.

``E[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.
``X`` and ``Y`` are 35-bit signed registers. ``M`` is about 1.647 times the correlation's magnitude.

Update at the slot end
~~~~~~~~~~~~~~~~~~~~~~

After the slot's last pilot, the tracker updates each point ``q`` in turn. A threshold ``H`` passes for magnitude
``M`` when ``256 M >= H Pow[q]``. With ``At``, ``Mt`` from ``Ct[q]`` and ``Af``, ``Mf`` from ``Cf[q]``:

1. ``Phi[q] += 14 F[q]`` with the step in force during the slot, for every point.
2. Point ``q`` is updated when it is present, ``Pow[q]`` is not zero, and ``update_threshold`` passes for ``Mt``. A
   point that is absent or silent keeps all its values.
3. An update sets ``T[q] += Af 2^22`` (the frequency angle over the pair spacing of four subcarriers),
   ``F[q] += (At R[d]) 2^8`` with ``d = symbol1 - symbol0`` and ``R[d] = floor(65536 / d + 0.5)`` for ``d`` of 1 to
   13 when ``symbol1`` is at most 13 (0 otherwise), ``ds_class[q]`` to the number of ``ds_threshold[0..2]`` that do
   not pass for ``Mf``, and ``doppler_class[q]`` to the number of ``doppler_threshold[0..2]`` that do not pass for
   ``Mt``. ``Af`` and ``At`` are signed, and the sums wrap modulo ``2^40``.

The next slot's intake starts only after this update. After a core reset, and at the first slot start after a ring
restart command, the tracker loads ``T``, ``F`` and the classes of both points from the configuration registers and
clears ``Phi``.

Slot settings
-------------

Intake, the lanes and the output can each work on a different slot, so each slot has an entry in the settings queue.
Intake allocates the entry when it takes the descriptor and writes it once the configuration snapshot has arrived and
the tracker has loaded or kept its values for the slot. The entry takes the descriptor fields, the classes of both
points, the slot's first pair position, and for the output the values ``T[q]``, ``Phi[q] + symbol0 F[q]`` and
``Phi[q] + symbol1 F[q]`` of both points. The tracker's own registers keep running, so a slot's settings never change
after its entry is written.

Filter lanes
------------

Jobs and passes
~~~~~~~~~~~~~~~

Lanes are built in pairs. A lane pair serves one job, which is one antenna ``a``, one FD-OCC index ``j`` and one
output subcarrier ``k``. Its group-0 lane produces the estimate of port ``j`` and its group-1 lane that of port
``2 + j``. A subcarrier has eight jobs, done in passes of ``LANES / 2`` jobs. A job takes eight cycles, one tap a cycle.
Pair ``p`` runs ``p`` cycles behind pair 0 in every pass.

.. list-table:: Pass tables, job (a, j) of each pair
   :header-rows: 1

   * - ``LANES``
     - Pass
     - Pair 0
     - Pair 1
     - Pair 2
   * - 2
     - 0 to 7
     - (i / 2, i mod 2)
     -
     -
   * - 4
     - 0 to 3
     - (i / 2, i mod 2)
     - (2 + i / 2, i mod 2)
     -
   * - 6
     - 0
     - (0, 0)
     - (1, 0)
     - (2, 0)
   * - 6
     - 1
     - (3, 0)
     - (0, 1)
     - (1, 1)
   * - 6
     - 2
     - (2, 1)
     - (3, 1)
     - idle

With the skew, a pass of pair ``p`` overlaps the next pass of pairs below ``p`` by ``p`` cycles. Each table keeps every
window to one pair in every cycle, across pass and subcarrier boundaries too. At four lanes pair 0 reads only windows
0 and 1 and pair 1 only windows 2 and 3.

Taps
~~~~

For subcarrier ``k`` let ``m = k / 4``, ``o = k mod 4`` and ``NP = 3 prb_count``. Tap ``t`` reads the word of pair
position ``Pt`` and index ``j`` and uses the fields of group ``gt``:

.. list-table::
   :header-rows: 1

   * - Tap
     - Position ``Pt``
     - Group ``gt``
   * - 0 to 5
     - ``m - 2 + t``
     - the lane's own group
   * - 6
     - ``m``
     - the other group
   * - 7
     - ``m + 1``
     - the other group

A tap with ``Pt < 0`` or ``Pt >= NP`` lies outside the allocated band. It is masked to zero at the lane input and its
word is not read.

Frequency filter
~~~~~~~~~~~~~~~~

With ``v0`` and ``v1`` the two symbols' values of the tap's fields, the lane input register forms ``St = v0 + v1`` and
``Dt = v0 - v1`` (17-bit complex). Each cycle multiplies both by the tap coefficient ``ct`` (16-bit signed), four real
products, and the accumulators give

| ``G = sum ct St`` (the filtered sum of both symbols)
| ``D = sum ct Dt`` (their difference)

as 36-bit complex values.

Coefficients
~~~~~~~~~~~~

The coefficient bank holds two tables of 128 words. Tap ``t`` of a frequency word is bits ``[16t+15:16t]``. The
lanes of group ``g`` on subcarrier ``k`` use the word at bank address

``{table, edge[1:0], g, ds_class[1:0], o[1:0]}``

where ``ds_class`` is that of the group's point in the slot's entry, and ``edge`` is 1 when ``m < 2``, else 2 when
``m > NP - 4``, else 0. Word ``0x60`` of each table holds the time-filter pairs: for Doppler class ``c``, bits
``[32c+15:32c]`` give ``TS = a + b`` and bits ``[32c+31:32c+16]`` give ``TD = a - b``, both 16-bit signed. Addresses
``0x61`` to ``0x7F`` of a table are not read.

Time filter and rounding
~~~~~~~~~~~~~~~~~~~~~~~~

The symmetric two-symbol filter ``E0 = a F0 + b F1``, ``E1 = b F0 + a F1`` is computed from ``G`` and ``D`` as

| ``E0 = TS G + TD D``
| ``E1 = TS G - TD D``

per component, with ``TS`` and ``TD`` of the Doppler class of the group's point. Each component is rounded and
saturated to ``sat16((E + 2^28) >> 29)``. Note that ``E0 = TS G + TD D`` and ``E1 = TS G - TD D`` equal
``2 (a F0 + b F1)`` and ``2 (b F0 + a F1)``, with ``F0`` and ``F1`` the frequency filter's output of each symbol. With
the shift of 29, frequency taps that sum to 2^15 and ``TS`` = 2^13 give unit gain.

The estimate word is ``{E1, E0}``: symbol 0 in bits 31:0 and symbol 1 in bits 63:32, each with the real part in its
upper 16 bits.

Lane latency
~~~~~~~~~~~~

The latency from the last tap's window read to the estimate write is 12 cycles for every lane, one below the
specification's 13. The issue hold only stops new reads, and taps already issued always complete.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - 0
     - Window address and enable register at the macro
   * - 1
     - Macro read
   * - 2
     - Window read register, holding the macro's word as read
   * - 3
     - Lane input register: window select, group select, tap mask, tap coefficient
   * - 4, 5
     - Tap products of each DMRS symbol, ``c v0`` and ``c v1``
   * - 6
     - Accumulators complete, G and D, which add ``c v0 + c v1`` and ``c v0 - c v1`` in one carry-save row
   * - 7, 8
     - Time-filter products of the real parts
   * - 8, 9
     - Time-filter products of the imaginary parts
   * - 9
     - E0 and E1, real parts
   * - 10
     - E0 and E1, imaginary parts, and rounding of the real parts
   * - 11
     - Rounding of the imaginary parts into the estimate write register
   * - 12
     - Estimate buffer write

Broadcast and hold
~~~~~~~~~~~~~~~~~~

Both groups' words for the next subcarrier are read from the bank in two cycles into staging registers. Both working
registers load from them at the edge on which pair 0 starts the new subcarrier. The tap of each group is selected from
the working register and sent through one register a pair, so pair ``p`` receives it ``p`` cycles after pair 0, in
step with its own issue stream, which travels the same way. No register of either chain drives more than one pair.

The lanes start a subcarrier only when all four windows hold its positions up to ``min(m + 3, NP - 1)``, the estimate
buffers have room for it, and its coefficient words are staged. Between two slots the lanes drain, so that time-filter
pairs and the buffer map change only with an empty pipeline.

Estimates
---------

Estimate buffers
~~~~~~~~~~~~~~~~

Each buffer holds the estimates of one CDM group: in a two-point slot buffer ``q`` holds the group that point ``q``
serves, and in a one-point slot buffer ``g`` holds group ``g``. The word of antenna ``a``, index ``j`` and subcarrier
``k`` is at ``{k[4:0], j, a[1:0]}``, so a buffer holds 32 subcarriers. The lanes do not start subcarrier ``k`` until
the output has read subcarrier ``k - 32``, and they start a new slot only when the output has read every subcarrier of
the previous one, so that the new slot's first rows never overwrite unread words. A lane write has the buffer in its
cycle, and the output reads in the others.

Rotation back
~~~~~~~~~~~~~

Before it leaves, each estimate is rotated back by the phase that the offset unit removed, so that it matches the data
REs that the equalizer receives through the pass-through bus. For port ``p`` (group ``p / 2``, point ``q``),
subcarrier ``k`` and DMRS symbol ``s``:

``phase = (k T[q] + Phi_s[q]) mod 2^40``, with ``Phi_s[q]`` the entry's ``Phi[q] + symbol_s F[q]``

and ``C`` and ``S`` from the table of the derotation step. Each component is

| ``er' = sat16((er C - ei S + 2^14) >> 15)``
| ``ei' = sat16((er S + ei C + 2^14) >> 15)``

Output beats
~~~~~~~~~~~~

A beat holds one port's estimates for all four antennas at one DMRS symbol, antenna ``a`` in bits ``[32a+31:32a]``. Beat
``e`` of a slot holds subcarrier ``e / 8``, DMRS symbol ``(e / 4) mod 2`` and port ``e mod 4``, so a subcarrier gives
eight beats and a slot ``96 prb_count``. ``est_last`` is high on the slot's final beat. ``est_data`` and ``est_last``
hold while ``est_valid`` is high and ``est_ready`` low.

Throughput
~~~~~~~~~~

A 273-PRB slot has 3,276 subcarriers of eight jobs.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Passes a subcarrier
     - Lane cycles a slot
   * - 2
     - 8
     - 209,664
   * - 4
     - 4
     - 104,832
   * - 6
     - 3
     - 78,624

Six lanes need three passes because a pass never spans two subcarriers, so one broadcast serves every pair. The
figure ``slot_cycles`` counts from the accepted descriptor to the ``est_last`` transfer. It adds the configuration
snapshot, the sequence start-up (1,600 steps plus 12 a PRB of ``start_prb``, at 12 steps a cycle) and the pipeline fill
and drain. The goal is 110,000 cycles at four lanes.

Coefficient writes and busy tables
----------------------------------

A table is busy while any slot in flight selects it, from the writing of that slot's settings entry until its last
estimate is written into an estimate buffer. At the rated clocks the entry is written 43 to 49 ``clk_core`` cycles
after the descriptor's transfer, while the configuration snapshot crosses to ``clk_ring`` and back, and at most 51
cycles after it with the crossing paths at their constraint limit. A ring reset during the snapshot delays the entry,
and a core reset of fewer than 20 cycles that cuts one can move the next slot's entry earlier or later. A coefficient write to a busy table is refused and
sets ``table_busy_refused``. A write to a free table is written into the bank in a cycle in which the lanes do not
read it. The ring refuses a coefficient write while the core is in reset or while its previous coefficient write is
still pending, and sets ``core_write_refused``. The core answers a coefficient write within 8 ``clk_ring`` cycles of
its byte 17, so writes sent with one idle cycle between packets are never refused as pending.

Configuration ring
------------------

The ring carries one byte a ``clk_ring`` cycle on ``ring_in_data``, with ``ring_in_frame`` high on every byte of a
packet. Each node forwards every byte to ``ring_out_data`` and ``ring_out_frame`` one cycle later.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - Header: command in bits 7:6, hop count in bits 5:0
   * - 1
     - Register address, or coefficient bank address (bit 7 is the table)
   * - 2 onwards
     - Data, most significant byte first: 4 bytes for a register, 16 for a coefficient word

.. list-table::
   :header-rows: 1

   * - Command
     - Meaning
   * - 0
     - Register read. The node that executes it replaces bytes 2 to 5 with the register's value as they pass.
   * - 1
     - Register write, executed when byte 5 has arrived
   * - 2
     - Coefficient write, executed when byte 17 has arrived
   * - 3
     - Reserved, forwarded with no action

A node executes a packet whose incoming hop count is 0. Every node forwards the header with the hop count decremented
modulo 64, so the nodes beyond an executing node see 63 and below. A packet ends at its first cycle with
``ring_in_frame`` low. A write that ends before its last byte is not executed, and the bytes after it are forwarded
unchanged. A read that ends early carries the register's bytes in the data bytes that it has. The registers are listed
in the interface description.

Clocks and resets
-----------------

``clk_core`` clocks all datapaths and the ports on the west, east and south edges and ``slot_*``. ``clk_ring`` clocks
``ring_node``'s registers and ``ring_*``. The two are asynchronous.

``rst_core_n`` and ``rst_ring_n`` are asserted low and asynchronous at the pins. Each passes a two-flop
``reset_synchronizer`` and then acts synchronously, because no ASAP7 scan flip-flop has an asynchronous reset.
``test_mode`` bypasses both synchronizers.

The synchronized core reset passes one more register at the top, from which every unit takes it. A second register
beside it holds the inverted request and gates ``pilot_ready``, ``slot_ready`` and ``est_valid``, so that these
ports are low in exactly the cycles in which the units are in reset, and the gate sees no high-fanout net. A core
reset therefore reaches the units three ``clk_core`` edges after the pin falls and leaves them three edges after it
rises. In ``test_mode`` the units' reset is the pin's, one edge late.

A core reset alone clears the datapath, the slot state, the settings queue, the tracker, and the window and estimate
pointers. It holds ``pilot_ready``, ``slot_ready`` and ``est_valid`` low, and leaves the ring registers and the SRAM
contents alone. The first slot after it loads the offsets and classes from the configuration registers.

A ring reset alone returns the configuration registers to their defaults, clears the status bits and sends this node's
parser to idle. Forwarding goes on unchanged through the reset, hop decrement included, because the forwarding register
has no reset, so a packet for another node passes intact. After the reset the parser waits for ``ring_in_frame`` low
before it takes a packet. A running slot is left alone.

The ``pass_through`` stages have no reset, so a reset of the estimator never drops the bus owner's traffic.

Clock tree
~~~~~~~~~~

The ``clk_core`` pin is on the north edge near the centre. At SS a BUFx12 stage with its wire takes about 45 ps, and
the 16,158 ``clk_core`` registers need about seven levels at a fanout of four, with a clock gate and the input pin
on top. Run r10's tree thus reached a mean insertion of 379 ps at SS after extraction, against the plan's 300, and
spread its registers from 300 to 548 ps because each lane's single clock gate drove 1,217 registers across the
whole width. The tree therefore has these targets at SS:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Target
   * - Mean insertion of the ``clk_core`` registers
     - 400 ps at most
   * - Spread of all ``clk_core`` registers, gated or not
     - 120 ps at most
   * - Port registers
     - within 40.7 ps of the mean
   * - SRAM clock pins
     - 30 ps ahead of the register mean, with every SRAM input's hold met at FF

Before the tree is built, every clock gate whose registers span more than 50 um (half-perimeter) is copied, and each
copy is placed at the centre of its part (``flow/clock_gate_split.tcl``), so that every gated group is local. After
the tree, each gate is hung on the net of the ungated tree whose arrival brings its registers to the ungated mean
(``flow/clock_balance.tcl``), and each SRAM gets its own clock buffer on the net that clocks it 30 ps early
(``flow/macro_clocks.tcl``).

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Three four-phase handshakes cross between the clocks. Each carries data held stable while its request is high,
sampled through a ``bit_synchronizer``.

.. list-table::
   :header-rows: 1

   * - Handshake
     - Direction
     - When
   * - Configuration snapshot
     - core requests, ring answers
     - at each slot start
   * - Status update
     - core to ring
     - at each slot end
   * - Coefficient write
     - ring to core
     - after each coefficient write packet

The data registers of the handshakes have no reset, so a reset never changes data that the other side may be sampling.
Either side returns to idle when its own reset acts or when the other side's request or acknowledge falls. A transfer
cut by a reset is dropped and sets ``transfer_cut``, which a core reset can show and a ring reset clears. A status
update that a core reset cuts within one ``clk_ring`` cycle of its request is lost without ``transfer_cut``, and its
slot is cut as well. Once the ring has taken an update, the update counts in ``slot_count``, and a core reset before
the handshake is idle still sets ``transfer_cut``. A snapshot
request that meets a ring reset stays high, and the ring answers it with its default registers once the reset ends.
Every slot lasts at least 240 ``clk_core`` cycles (96 pilots and the sequence start-up) and a status handshake about
60, so the status update of one slot always completes before the next slot ends. A synchronized core-in-reset flag reaches ``clk_ring``. A
coefficient write that was in flight when the core reset acted may or may not have reached the bank, so rewrite it.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Scan is full: every flip-flop is swapped for an ``SDFH`` scan flip-flop after
synthesis and stitched by placement into 17 chains, 16 on ``clk_core`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and
chain 16 on ``clk_ring``, balanced within 10% in length. ``scan_en`` drives the clock gates' test enable and the scan
enables and gates ``scan_out``, which is therefore constant in ``func``. Both clocks run at 10 ns in ``shift``. An
``SDFH`` flip-flop has only a QN output, so a chain inverts the shifted bit once a stage. No chain mixes clocks, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage.

Clock gates are explicit ``clock_gate`` instances on each lane, each window's queue and read register, the
pass-through data stages (enabled by valid), the coefficient registers, and the registers of intake, the offset unit,
the tracker and the estimate output that load only on an enable. The estimate output's port registers
(``est_data`` and ``est_last``) are the exception: they drive the block's edge, so their clock arrival must lie near
the mean of the port registers, and they load through an enable on the free clock (run r15 had them up to 61 ps late
behind a gate of their own).

Floorplan
---------

The floorplan follows the data flow from west to east. The seven macros stand in one row on the south edge, flush with
the core edge, 84 um tall, and keep R0 or MY because their pins are all on one vertical edge on M4. The table gives the
row at the planned 250 um core width, and ``flow/floorplan.py`` scales the cell zones to the real core, so the macros
keep their order and pin sides.

The outline is fixed at a core of 312.39 by 156.33 um in a die of 316.71 by 160.65 um (50,880 um2). The plan counted
about 50,000 cells, but the netlist frozen with the RTL has about 123,000 synthesized cells at four lanes, each lane
about 13,500, because every multiply, adder tree and pipeline register of the lanes is flat logic on ASAP7. Its cells
and macros fill 54% of this core at the start. ``flow/floorplan.py`` takes the outline as given and stops if a netlist
would start above 56%.

.. list-table::
   :header-rows: 1

   * - x from (um)
     - Width (um)
     - Contents
   * - 0
     - 35
     - ``pilot_intake``, ``offset_unit``, ``offset_tracker``, pilot pins
   * - 35
     - 16.7
     - Window 0, MY, pins east
   * - 52
     - 40
     - Lane pair 0 and the controls of windows 0 and 1
   * - 92
     - 16.7
     - Window 1, R0, pins west
   * - 108
     - 16.7
     - Coefficient bank, MY, back to back with window 1
   * - 125
     - 10
     - ``coef_path``
   * - 135
     - 16.7
     - Window 2, MY
   * - 152
     - 40
     - Lane pair 1 and the controls of windows 2 and 3
   * - 192
     - 16.7
     - Window 3, R0
   * - 209
     - 16.7
     - Estimate buffers 0 and 1 stacked 1.08 um apart, MY, back to back with window 3
   * - 225
     - 25
     - ``estimate_output``, estimate pins

The north band, about 41 um above the macro row, holds ``lane_sequencer``, ``ring_node``, the broadcast and issue
chains just above the macros, and both pass-through stages, placed by region at about a third and two thirds of the
width. All 513 bus pins lie in the north band on both edges, so bit ``i`` keeps one height across the die. Signals
route on M2 to M7.

Power grid
~~~~~~~~~~

Power uses the M1 and M2 rails and an M8 and M9 mesh whose straps are the block's supply pins. The M9 straps are
1.6 um wide, one VSS and one VDD every 10.8 um, and each crossing with a rail of its net gets a via stack of two cut
columns down to M2. The M8 straps, 0.08 um wide every 21.6 um, lie midway between two rails and join the M9 straps.

A rail that ends at an SRAM halo or at the core edge is fed from one side only, so its drop grows with the square of
its length past the last strap. Each net therefore gets an extra M9 strap, 0.6 um wide, within 5.4 um of every row
end, which is as far as the middle of a rail lies from its nearest strap. Without them, run r10 read 3.05% of drop on
VSS at the west edge of window 1, where the rails ran 9.8 um past their last VSS strap.

The specification allows 3% of static drop (21 mV at 0.7 V) from the bumps to the cells. The block takes half of
it, 1.5% (10.5 mV), from its own M9 straps to the cell rails, and leaves 1.5% to the modem top level for its bumps,
package and M9 feed. The block's drop is judged with the M9 straps as sources, as the top will drive them.

Sizes and margins
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
   * - Window depth
     - 256 words / (2 indices x 3 pairs a PRB) = 42.7 PRBs, and intake runs 4 times faster than four lanes, so the
       window is the slack between them
   * - Lane latency
     - 12 edges from the window address register to the buffer write, against 13
   * - Estimate buffer depth
     - 256 words / (4 antennas x 2 indices) = 32 subcarriers
   * - Outline
     - cells and macros of the frozen netlist over 54% of the core at 2:1, 312.39 by 156.33 um, fixed at RTL freeze
   * - Static drop
     - 1.5% of 0.7 V in the block, 1.5% left to the top, against 3%
   * - SRAM input hold
     - 50 ps needed, 63 ps with the 10% derate and the uncertainty, against about 36 ps of clock-to-output at FF, so
       about two hold buffers an input
