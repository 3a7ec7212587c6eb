# Hanoi-ChEst testbench case generator

import random
import sys
import time
from dataclasses import dataclass, field, replace
from pathlib import Path

from hanoi_chest_model import TIME_WORD, HanoiChest, ModelError, decode_descriptor, encode_descriptor
from ring_node import COMMAND_COEFFICIENT, COMMAND_WRITE, point_base, tracked_base
from stimulus import (
    REWRITE_TIME_WEIGHTS,
    PointLink,
    Profile,
    SlotPlan,
    coefficient_table,
    coefficient_write,
    cut_packet,
    draw_channel,
    frequency_step,
    idle,
    register_read,
    register_write,
    slot_pilots,
    time_word,
    timing_step,
)

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"

FLAG_CORE_RESET = 1
FLAG_RING_RESET = 2
FLAG_CUT_BEFORE = 4
FLAG_AFTER_ACCEPT = 8
FLAG_HOLD_OUTPUT = 16

# A held segment fills every entry of the settings queue
SETTINGS_ENTRIES = 3

# Ring bytes sent after acceptance must land while the slot still runs, so that slot needs this many PRBs
AFTER_ACCEPT_MINIMUM_PRB = 24

PILOT_AMPLITUDE = 4500
SLOTS_PER_FRAME = 20

SHORT_URBAN = Profile(delays=[0, 100e-9, 250e-9, 400e-9], powers_db=[0, -3, -6, -10], doppler=20)
PEDESTRIAN = Profile(delays=[0, 50e-9, 120e-9, 200e-9], powers_db=[0, -3, -6, -9], doppler=5)
LONG_URBAN = Profile(delays=[0, 300e-9, 900e-9, 2000e-9], powers_db=[0, -1, -2, -3], doppler=60)
HIGH_SPEED = Profile(delays=[0, 150e-9, 300e-9], powers_db=[0, -4, -8], doppler=900)

# Interior word of table 0 for group 0 at delay-spread class 0, offset 1
CUT_WORD_ADDRESS = 0x01

STATUS_READS = [0x00, 0x01, 0x02, 0x03]
CONFIGURATION_READS = [point_base(q) + offset for q in range(2) for offset in range(6)] + [0x20, 0x21, 0x22]
TRACKED_READS = [tracked_base(q) + offset for q in range(2) for offset in range(5)]


@dataclass
class SlotStimulus:
    descriptor: int
    pilots: list


@dataclass
class Segment:
    flags: int = 0
    ring: list = field(default_factory=list)
    slots: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    check_ringout: bool = False


@dataclass
class SegmentResult:
    beats: list
    reads: list
    ringout: list
    slots: list


class CaseBuilder:
    def __init__(self, seed, links, first_slot):
        self.random = random.Random(seed)
        self.links = links
        self.first_slot = first_slot
        self.time_index = 0
        self.scrambling = [(0, 0), (0, 0)]
        self.profiles = [None, None]
        self.channels = [None, None]
        self.segments = []

    def segment(self, flags=0):
        self.segments.append(Segment(flags=flags, ring=idle(2)))
        if flags & FLAG_RING_RESET:
            self.scrambling = [(0, 0), (0, 0)]
        return self.segments[-1]

    def ring(self, lines):
        self.segments[-1].ring.extend(lines)

    def write(self, address, value):
        self.ring(register_write(address, value))
        if address in (point_base(0), point_base(1)):
            self.scrambling[(address - 0x10) // 8] = (value & 0xFFFF, (value >> 16) & 1)

    def program_point(self, q, n_id, n_scid, timing_error=0.0, frequency_error=0.0, ds_class=0, doppler_class=0):
        link = self.links[q]
        timing = timing_step(link.timing_offset + timing_error)
        frequency = frequency_step(link.frequency_offset + frequency_error)
        base = point_base(q)
        self.write(base, n_id | (n_scid << 16))
        self.write(base + 1, timing & 0xFFFFFFFF)
        self.write(base + 2, timing >> 32)
        self.write(base + 3, frequency & 0xFFFFFFFF)
        self.write(base + 4, frequency >> 32)
        self.write(base + 5, ds_class | (doppler_class << 2))

    def program_table(self, table):
        for address, word in coefficient_table(table).items():
            self.ring(coefficient_write(address, word))

    def slot(self, prb_count, table, group_points, profiles, snr_db, symbols=(2, 11), start_prb=0,
             early_last=None, surplus=0, prb_field=None, reserved=0):
        plan = SlotPlan(prb_count=prb_count, start_prb=start_prb,
                        slot_number=(self.first_slot + self.time_index) % SLOTS_PER_FRAME,
                        symbol0=symbols[0], symbol1=symbols[1], group_points=group_points,
                        time_index=self.time_index)
        self.time_index += 1

        # Draw a new channel where a point's profile changes
        for q in range(2):
            if profiles[q] is not self.profiles[q]:
                self.profiles[q] = profiles[q]
                self.channels[q] = draw_channel(self.random, profiles[q])
        values = slot_pilots(self.random, plan, self.links, self.channels, self.scrambling, PILOT_AMPLITUDE, snr_db)
        pilots = [(0, value) for value in values]

        # Cut the stream early or add surplus pilots
        if early_last is not None:
            pilots = pilots[:early_last + 1]
        for _ in range(surplus):
            pilots.append((0, self.random.getrandbits(32)))
        pilots[-1] = (1, pilots[-1][1])

        prb_value = prb_count if prb_field is None else prb_field
        descriptor = encode_descriptor(prb_value, start_prb, plan.slot_number, symbols[0], symbols[1], table,
                                       group_points[0], group_points[1], reserved)
        self.segments[-1].slots.append(SlotStimulus(descriptor=descriptor, pilots=pilots))

    def reads(self, addresses):
        self.segments[-1].reads.extend(addresses)


def hop_zero_register_writes(lines):
    count = 0
    previous = 0
    for frame, byte in lines:
        if frame and not previous and byte >> 6 == COMMAND_WRITE and byte & 0x3F == 0:
            count += 1
        previous = frame
    return count


def check_after_accept(segment, previous):
    if not previous.slots:
        raise ModelError("a segment sent after acceptance needs slots in the segment before it")
    if decode_descriptor(previous.slots[-1].descriptor).prb_count < AFTER_ACCEPT_MINIMUM_PRB:
        raise ModelError("the slot in flight is too short to keep the ring bytes inside it")
    if previous.reads:
        raise ModelError("reads before a segment sent after acceptance would see its ring bytes")
    if hop_zero_register_writes(segment.ring):
        raise ModelError("a register write could race the configuration snapshot of the slot in flight")


def check_held_output(segment, following):
    if len(segment.slots) != SETTINGS_ENTRIES:
        raise ModelError(f"a held segment needs {SETTINGS_ENTRIES} slots to fill the settings queue")
    if not segment.reads or segment.reads[0] != 0x03:
        raise ModelError("a held segment's first read must be slot_count, which the bench polls")
    if following is None or not following.slots:
        raise ModelError("a held segment needs a next segment whose descriptor waits during the hold")
    if hop_zero_register_writes(following.ring):
        raise ModelError("the next segment's register writes would land before the held segment's reads")


def play_case(segments, model, trace_segment=None, trace_slot=None):
    results = []
    held_status = None
    for index, segment in enumerate(segments):
        tracing = index == trace_segment
        following = segments[index + 1].flags if index + 1 < len(segments) else 0

        # Check a held segment and the one after it
        if segment.flags & FLAG_HOLD_OUTPUT:
            check_held_output(segment, segments[index + 1] if index + 1 < len(segments) else None)

        # Apply the resets
        if segment.flags & FLAG_CORE_RESET:
            model.reset_core()
        if segment.flags & FLAG_RING_RESET:
            model.reset_ring()

        # Mark the tables in flight
        if segment.flags & FLAG_AFTER_ACCEPT:
            previous = segments[index - 1]
            check_after_accept(segment, previous)
            tables = [decode_descriptor(slot.descriptor).table for slot in previous.slots[-3:]]
            model.busy_tables = {tables[-1]}
            model.unknown_tables = set(tables[:-1]) - model.busy_tables

        # The bench holds the core in reset while it sends a reset segment's ring bytes
        model.in_reset = bool(segment.flags & FLAG_CORE_RESET)
        ringout = [model.ring.cycle(frame, byte) for frame, byte in segment.ring]
        model.in_reset = False
        model.busy_tables = set()
        model.unknown_tables = set()
        if held_status is not None:
            model.ring.apply_status(held_status)
            held_status = None

        # Run the slots
        stream = iter([pilot for slot in segment.slots for pilot in slot.pilots])
        beats = []
        slot_results = []
        for number, slot in enumerate(segment.slots):
            model.trace.enabled = tracing and trace_slot in (None, number)
            result = model.run_slot(slot.descriptor, stream)
            model.trace.enabled = False
            beats.extend(result.beats)
            slot_results.append(result)
            if number == len(segment.slots) - 1 and following & FLAG_AFTER_ACCEPT:
                held_status = result.status
            else:
                model.ring.apply_status(result.status)
        if next(stream, None) is not None:
            raise ModelError(f"segment {index} has pilots after its last slot")

        reads = [(address, model.ring.read_register(address)) for address in segment.reads]
        results.append(SegmentResult(beats=beats, reads=reads, ringout=ringout if segment.check_ringout else [],
                                     slots=slot_results))
    return results


def two_links(seed):
    generator = random.Random(seed)
    links = []
    for _ in range(2):
        links.append(PointLink(timing_offset=generator.uniform(-150e-9, 150e-9),
                               frequency_offset=generator.uniform(-300.0, 300.0),
                               phase_offset=generator.random()))
    return links


def build_workload():
    builder = CaseBuilder(seed=101, links=two_links(1), first_slot=3)
    builder.segment()
    builder.program_point(0, n_id=301, n_scid=0, timing_error=20e-9, frequency_error=30.0, ds_class=1)
    builder.program_point(1, n_id=40961, n_scid=1, timing_error=-15e-9, frequency_error=-20.0, doppler_class=1)
    builder.program_table(0)
    builder.slot(273, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=22)
    builder.reads(STATUS_READS + TRACKED_READS)
    return builder.segments


def build_back_to_back():
    builder = CaseBuilder(seed=202, links=two_links(2), first_slot=17)

    # Change table, map and classes per slot
    builder.segment()
    builder.program_point(0, n_id=1007, n_scid=1, timing_error=40e-9, frequency_error=60.0)
    builder.program_point(1, n_id=22, n_scid=0, timing_error=-30e-9, frequency_error=-50.0, ds_class=2,
                          doppler_class=3)
    builder.write(0x20, 0x00F8F0E4)
    builder.write(0x21, 0x00B89050)
    builder.write(0x22, 0x00000018)
    builder.program_table(0)
    builder.program_table(1)
    builder.slot(40, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, HIGH_SPEED], snr_db=20, start_prb=10)
    builder.slot(3, table=1, group_points=(1, 1), profiles=[SHORT_URBAN, HIGH_SPEED], snr_db=18,
                 symbols=(2, 7), start_prb=100)
    builder.slot(25, table=1, group_points=(1, 0), profiles=[LONG_URBAN, HIGH_SPEED], snr_db=25,
                 symbols=(3, 12), reserved=0x5A5A5A5)
    builder.slot(1, table=0, group_points=(0, 0), profiles=[LONG_URBAN, HIGH_SPEED], snr_db=12, start_prb=274)
    builder.slot(36, table=0, group_points=(0, 1), profiles=[LONG_URBAN, PEDESTRIAN], snr_db=16,
                 symbols=(2, 9), start_prb=50)

    # Write the table in flight
    builder.segment(FLAG_AFTER_ACCEPT)
    builder.ring(coefficient_write(0x60, time_word(REWRITE_TIME_WEIGHTS)))
    builder.slot(12, table=0, group_points=(1, 0), profiles=[LONG_URBAN, PEDESTRIAN], snr_db=20,
                 symbols=(1, 13), start_prb=200)
    builder.reads(STATUS_READS + TRACKED_READS)

    # Rewrite the table and request a restart
    builder.segment()
    builder.ring(coefficient_write(0x60, time_word(REWRITE_TIME_WEIGHTS)))
    builder.program_point(0, n_id=1007, n_scid=1, timing_error=-60e-9, frequency_error=-90.0, ds_class=3,
                          doppler_class=2)
    builder.program_point(1, n_id=22, n_scid=0, ds_class=1, doppler_class=1)
    builder.write(0x01, 1)
    builder.reads([0x01, 0x02])

    # Clear the refusal and keep table 0 in flight
    builder.segment()
    builder.write(0x02, 0x04)
    builder.slot(8, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=24, start_prb=7)
    builder.slot(30, table=0, group_points=(1, 0), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=22, start_prb=120)

    # Write the free table while table 0 runs
    builder.segment(FLAG_AFTER_ACCEPT)
    builder.ring(coefficient_write(0x80 | TIME_WORD, time_word(REWRITE_TIME_WEIGHTS)))
    builder.slot(4, table=1, group_points=(1, 0), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=22, start_prb=60)
    builder.reads(STATUS_READS + TRACKED_READS)
    return builder.segments


def build_pilot_length():
    builder = CaseBuilder(seed=303, links=two_links(3), first_slot=0)

    # Send early, surplus and clean streams
    builder.segment()
    builder.program_point(0, n_id=515, n_scid=0, frequency_error=20.0)
    builder.program_point(1, n_id=60000, n_scid=1, timing_error=10e-9)
    builder.program_table(0)
    builder.slot(4, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=20,
                 start_prb=30, early_last=200)
    builder.slot(3, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=20,
                 start_prb=31, surplus=40)
    builder.slot(5, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=20, start_prb=32)
    builder.reads(STATUS_READS)

    # Clear the error bit
    builder.segment()
    builder.write(0x02, 0x01)
    builder.slot(2, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=20, start_prb=33)
    builder.reads(STATUS_READS + TRACKED_READS)

    # Send a faulty descriptor
    builder.segment()
    builder.slot(1, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=20,
                 symbols=(11, 2), start_prb=34, prb_field=0)
    builder.reads(STATUS_READS + TRACKED_READS)
    return builder.segments


def build_absent_point():
    builder = CaseBuilder(seed=404, links=two_links(4), first_slot=9)

    # Leave point 1 out twice
    builder.segment()
    builder.program_point(0, n_id=77, n_scid=0, timing_error=25e-9, frequency_error=40.0)
    builder.program_point(1, n_id=78, n_scid=1, timing_error=-20e-9, frequency_error=-35.0, ds_class=1,
                          doppler_class=2)
    builder.program_table(0)
    builder.slot(6, table=0, group_points=(0, 0), profiles=[SHORT_URBAN, SHORT_URBAN], snr_db=20, start_prb=12)
    builder.reads(STATUS_READS + TRACKED_READS)

    builder.segment()
    builder.slot(4, table=0, group_points=(0, 0), profiles=[PEDESTRIAN, SHORT_URBAN], snr_db=20, start_prb=12)
    builder.reads(STATUS_READS + TRACKED_READS + CONFIGURATION_READS[7:12])

    # Bring point 1 back
    builder.segment()
    builder.slot(8, table=0, group_points=(0, 1), profiles=[PEDESTRIAN, SHORT_URBAN], snr_db=20, start_prb=12)
    builder.reads(STATUS_READS + TRACKED_READS)
    return builder.segments


def build_core_reset():
    builder = CaseBuilder(seed=505, links=two_links(5), first_slot=5)

    # Start the slot that the reset cuts
    builder.segment()
    builder.program_point(0, n_id=4321, n_scid=1, timing_error=50e-9, frequency_error=80.0, ds_class=2)
    builder.program_point(1, n_id=1234, n_scid=0, timing_error=-45e-9, frequency_error=-70.0, doppler_class=3)
    builder.program_table(0)
    builder.slot(20, table=0, group_points=(0, 1), profiles=[LONG_URBAN, HIGH_SPEED], snr_db=18, start_prb=60)

    # Write during the reset
    builder.segment(FLAG_CORE_RESET | FLAG_CUT_BEFORE)
    builder.ring(idle(16))
    builder.write(0x02, 0x1F)
    builder.ring(coefficient_write(0x60, time_word(REWRITE_TIME_WEIGHTS)))
    builder.slot(6, table=0, group_points=(0, 1), profiles=[LONG_URBAN, HIGH_SPEED], snr_db=18, start_prb=61)
    builder.reads([0x01, 0x02] + TRACKED_READS)

    # Rewrite after the reset
    builder.segment()
    builder.ring(coefficient_write(0x60, time_word(REWRITE_TIME_WEIGHTS)))
    builder.slot(3, table=0, group_points=(1, 0), profiles=[LONG_URBAN, HIGH_SPEED], snr_db=18, start_prb=62)
    builder.reads([0x02] + TRACKED_READS)
    return builder.segments


def build_ring_reset():
    builder = CaseBuilder(seed=606, links=two_links(6), first_slot=11)

    # Start a slot across the ring reset
    builder.segment()
    builder.program_point(0, n_id=999, n_scid=1, timing_error=30e-9, frequency_error=-40.0, ds_class=1,
                          doppler_class=1)
    builder.program_point(1, n_id=31000, n_scid=0, timing_error=-10e-9, frequency_error=25.0, ds_class=2)
    builder.write(0x20, 0x00B07030)
    builder.write(0x21, 0x00A06020)
    builder.write(0x22, 0x00000010)
    builder.program_table(0)
    builder.slot(48, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=20, start_prb=100)

    # Pass a packet to the next node
    segment = builder.segment(FLAG_RING_RESET | FLAG_AFTER_ACCEPT)
    segment.check_ringout = True
    builder.ring(idle(62))
    builder.ring(register_write(0x10, 0x0001ABCD, hops=1))
    builder.ring(idle(8))

    # Run on the default configuration
    builder.segment()
    builder.slot(6, table=0, group_points=(1, 0), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=20, start_prb=3)
    builder.reads(STATUS_READS + CONFIGURATION_READS + TRACKED_READS)
    return builder.segments


def build_settings_full():
    builder = CaseBuilder(seed=707, links=two_links(7), first_slot=6)

    # Fill the three settings entries with the output held
    # The first slot cannot end while est_ready is low, so the third slot's tracker update lands with every entry
    # taken, and the fourth descriptor must wait for the first slot's est_last.
    builder.segment(FLAG_HOLD_OUTPUT)
    builder.program_point(0, n_id=2718, n_scid=0, timing_error=45e-9, frequency_error=70.0, ds_class=3)
    builder.program_point(1, n_id=31415, n_scid=1, timing_error=-35e-9, frequency_error=-60.0, doppler_class=2)
    builder.write(0x22, 0x00000010)
    builder.program_table(0)
    builder.program_table(1)
    builder.slot(1, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, HIGH_SPEED], snr_db=24, start_prb=40)
    builder.slot(3, table=1, group_points=(1, 0), profiles=[SHORT_URBAN, HIGH_SPEED], snr_db=24,
                 symbols=(3, 10), start_prb=90)
    builder.slot(2, table=0, group_points=(0, 1), profiles=[LONG_URBAN, HIGH_SPEED], snr_db=24,
                 symbols=(2, 7), start_prb=150)
    builder.reads([0x03] + TRACKED_READS + [0x02])

    # Offer the next slot during the hold
    builder.segment()
    builder.slot(4, table=1, group_points=(1, 0), profiles=[LONG_URBAN, PEDESTRIAN], snr_db=24, start_prb=10)
    builder.reads(STATUS_READS + TRACKED_READS)
    return builder.segments


def build_short_packets():
    builder = CaseBuilder(seed=808, links=two_links(8), first_slot=14)

    # Cut register writes, each read back
    # Each cut packet with its idle cycles is five bytes long, so a parser that counted the idle cycles would take the
    # read's header as byte 5 and write the idle bytes. The idle bytes carry data so that such a write shows.
    segment = builder.segment()
    segment.check_ringout = True
    builder.write(0x11, 0x345B28EF)
    builder.ring(cut_packet(0x40, 0x11, [0xA1, 0xB2], [0x7F]))
    builder.ring(register_read(0x11))
    builder.ring(cut_packet(0x40, 0x11, [], [0x7F, 0x7E, 0x7D]))
    builder.ring(register_read(0x11))
    builder.ring(cut_packet(0x40, 0x11, [0xC3], [0x7F, 0x7E]))
    builder.ring(register_read(0x11))
    builder.reads([0x11, 0x02])

    # Cut a coefficient write to a word that both slots read
    segment = builder.segment()
    segment.check_ringout = True
    builder.program_point(0, n_id=812, n_scid=1, timing_error=35e-9, frequency_error=-45.0)
    builder.program_point(1, n_id=9005, n_scid=0, timing_error=-25e-9, frequency_error=55.0, doppler_class=1)
    builder.program_table(0)
    word = coefficient_table(0)[CUT_WORD_ADDRESS]
    builder.ring(cut_packet(0x80, CUT_WORD_ADDRESS, word.to_bytes(16, "big")[:10], [0x7F, 0x7E, 0x7D, 0x7C, 0x7B]))
    builder.ring(register_read(0x02))
    builder.slot(4, table=0, group_points=(0, 1), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=22, start_prb=20)
    builder.slot(3, table=0, group_points=(1, 0), profiles=[SHORT_URBAN, PEDESTRIAN], snr_db=22, start_prb=90)
    builder.reads(STATUS_READS + TRACKED_READS + [0x11])
    return builder.segments


CASES = {
    "workload": build_workload,
    "back_to_back": build_back_to_back,
    "pilot_length": build_pilot_length,
    "absent_point": build_absent_point,
    "core_reset": build_core_reset,
    "ring_reset": build_ring_reset,
    "settings_full": build_settings_full,
    "short_packets": build_short_packets,
}


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_case(name, segments, results):
    folder = CASES_FOLDER / name
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("seg*_*.hex"):
        stale.unlink()
    for index, (segment, result) in enumerate(zip(segments, results)):
        pilots = [pilot for slot in segment.slots for pilot in slot.pilots]
        files = {
            "ring": hex_lines([(frame << 8) | byte for frame, byte in segment.ring], 3),
            "slots": hex_lines([slot.descriptor for slot in segment.slots], 16),
            "pilots": hex_lines([(last << 32) | data for last, data in pilots], 9),
            "estimates": hex_lines([(last << 128) | data for last, data in result.beats], 33),
            "reads": hex_lines([(address << 32) | value for address, value in result.reads], 10),
            "ringout": hex_lines([(frame << 8) | byte for frame, byte in result.ringout], 3),
        }
        counts = [len(segment.ring), len(segment.slots), len(pilots), len(result.beats), len(result.reads),
                  len(result.ringout), segment.flags, 0]
        files["info"] = hex_lines(counts, 8)
        for kind, text in files.items():
            (folder / f"seg{index}_{kind}.hex").write_text(text)


def check_class_changes(results):
    classes = set()
    for result in results:
        for slot in result.slots:
            classes.add((tuple(slot.entry.ds_class), tuple(slot.entry.doppler_class)))
    if len(classes) < 3:
        raise ModelError(f"back-to-back slots saw too few class settings: {sorted(classes)}")


def check_held_update(segments, results):
    for index, segment in enumerate(segments):
        if not segment.flags & FLAG_HOLD_OUTPUT:
            continue
        following = results[index + 1].slots[0].entry
        for number, slot in enumerate(results[index].slots):
            entry = slot.entry
            if entry.timing == following.timing or entry.symbol_phase == following.symbol_phase:
                raise ModelError(f"segment {index} slot {number} has the offsets of the slot after the update, "
                                 "so a settings entry overwritten by the update would go unseen")


def cut_coefficient_words(lines):
    words = []
    for start, (frame, byte) in enumerate(lines):
        if not frame or (start > 0 and lines[start - 1][0]) or byte != COMMAND_COEFFICIENT << 6:
            continue

        # Keep a packet that ends early and whose idle cycles run up to byte 17, where the next header falls
        frames = [frame for frame, _ in lines[start:start + 18]]
        if len(frames) < 18 or all(frames) or not frames[17]:
            continue
        end = frames.index(0)
        if any(frames[end:17]):
            continue
        data = bytes(byte for _, byte in lines[start + 2:start + 18])
        words.append((lines[start + 1][1], int.from_bytes(data, "big")))
    return words


def check_cut_words(name, segments, results):
    found = 0
    for index, segment in enumerate(segments):
        for address, word in cut_coefficient_words(segment.ring):
            found += 1
            altered = list(segments)
            altered[index] = replace(segment, ring=segment.ring + coefficient_write(address, word))
            altered_results = play_case(altered, HanoiChest())
            slots = [slot for result in results[index:] for slot in result.slots]
            altered_slots = [slot for result in altered_results[index:] for slot in result.slots]
            changed = sum(slot.beats != altered_slot.beats for slot, altered_slot in zip(slots, altered_slots))
            print(f"{name}: the cut write to word 0x{address:02x} in segment {index}, completed as {word:032x}, "
                  f"would change {changed} of {len(slots)} slots")
            if changed < len(slots):
                raise ModelError(f"segment {index}: the completed word 0x{address:02x} leaves a slot unchanged")
    if not found:
        raise ModelError("no cut coefficient write is followed by a packet at its byte 17")


def main(names):
    for name in names or CASES:
        started = time.time()
        segments = CASES[name]()
        results = play_case(segments, HanoiChest())
        if name == "back_to_back":
            check_class_changes(results)
        if name == "short_packets":
            check_cut_words(name, segments, results)
        check_held_update(segments, results)
        write_case(name, segments, results)
        beats = sum(len(result.beats) for result in results)
        print(f"{name}: {len(segments)} segments, {beats} beats, {time.time() - started:.1f} s")


if __name__ == "__main__":
    main(sys.argv[1:])
