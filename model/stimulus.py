# Hanoi-ChEst test stimulus

import cmath
import math
from dataclasses import dataclass

from datapath import PHASE_MODULUS, gold_sequence, pack_complex, scrambling_seed
from hanoi_chest_model import TIME_WORD

SUBCARRIER_SPACING = 30e3
SYMBOL_DURATION = 0.5e-3 / 14
COEFFICIENT_ONE = 1 << 14

# Uniform delay profile width assumed for each delay-spread class
CLASS_DELAY_SPAN = [0.3e-6, 1.0e-6, 2.0e-6, 4.0e-6]

# Own taps that each edge filter uses
EDGE_TAPS = {0: range(0, 6), 1: range(2, 6), 2: range(0, 3)}


@dataclass
class TableDesign:
    noise: float
    leakage: float
    time_weights: list


TABLE_DESIGNS = [
    TableDesign(noise=0.05, leakage=0.01, time_weights=[0.5, 0.625, 0.8125, 1.0]),
    TableDesign(noise=0.2, leakage=0.03, time_weights=[0.5, 0.6875, 0.875, 1.0]),
]

# Second time-filter set for table rewrites
REWRITE_TIME_WEIGHTS = [0.5625, 0.75, 0.9375, 0.96875]


@dataclass
class SlotPlan:
    prb_count: int
    start_prb: int
    slot_number: int
    symbol0: int
    symbol1: int
    group_points: tuple
    time_index: int


@dataclass
class PointLink:
    timing_offset: float
    frequency_offset: float
    phase_offset: float


@dataclass
class Profile:
    delays: list
    powers_db: list
    doppler: float


def sinc(x):
    if x == 0:
        return 1.0
    return math.sin(math.pi * x) / (math.pi * x)


def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                rows[r] = [rows[r][i] - factor * rows[column][i] for i in range(size + 1)]
    return [rows[r][size] / rows[r][r] for r in range(size)]


def quantize_coefficient(value):
    return int(math.floor(value * COEFFICIENT_ONE + 0.5))


def frequency_weights(table, edge, group, ds_class, offset):
    design = TABLE_DESIGNS[table]
    span = CLASS_DELAY_SPAN[ds_class]
    taps = list(EDGE_TAPS[edge])

    # Place pair centres around the target
    distance = {t: 4 * (t - 2) + group + 1 - offset for t in taps}

    # Solve for unit-gain Wiener weights
    correlation = [[sinc((distance[t] - distance[u]) * SUBCARRIER_SPACING * span) for u in taps] for t in taps]
    for i in range(len(taps)):
        correlation[i][i] += design.noise
    target = [sinc(distance[t] * SUBCARRIER_SPACING * span) for t in taps]
    solution = solve(correlation, target)
    gain = sum(solution)
    weights = [0.0] * 8
    for t, value in zip(taps, solution):
        weights[t] = value / gain

    # The neighbour RE in the other CDM group shares the sequence index, so the first-order leakage of a
    # residual frequency offset stays coherent after descrambling. The cross taps cancel it for the table's
    # nominal offset.
    centre = sum(weights[t] * (t - 2) for t in taps)
    leakage = design.leakage if group == 0 else -design.leakage
    weights[6] = -leakage * (1 - centre)
    weights[7] = -leakage * centre
    return weights


def frequency_word(table, edge, group, ds_class, offset):
    weights = frequency_weights(table, edge, group, ds_class, offset)
    taps = [quantize_coefficient(value) for value in weights]

    # Keep the own taps' sum at exactly one
    largest = max(range(6), key=lambda t: abs(weights[t]))
    taps[largest] += COEFFICIENT_ONE - sum(taps[0:6])
    word = 0
    for t, value in enumerate(taps):
        word |= (value & 0xFFFF) << (16 * t)
    return word


def time_word(weights):
    word = 0
    for doppler_class, a in enumerate(weights):
        b = 1.0 - a
        time_sum = quantize_coefficient(a + b)
        time_difference = quantize_coefficient(a - b)
        word |= (((time_difference & 0xFFFF) << 16) | (time_sum & 0xFFFF)) << (32 * doppler_class)
    return word


def coefficient_table(table):
    words = {}
    for edge in range(3):
        for group in range(2):
            for ds_class in range(4):
                for offset in range(4):
                    address = (table << 7) | (edge << 5) | (group << 4) | (ds_class << 2) | offset
                    words[address] = frequency_word(table, edge, group, ds_class, offset)
    words[(table << 7) | TIME_WORD] = time_word(TABLE_DESIGNS[table].time_weights)
    return words


def timing_step(timing_offset):
    return int(round(-SUBCARRIER_SPACING * timing_offset * PHASE_MODULUS)) % PHASE_MODULUS


def frequency_step(frequency_offset):
    return int(round(frequency_offset * SYMBOL_DURATION * PHASE_MODULUS)) % PHASE_MODULUS


def draw_channel(random, profile):
    return {(p, a): draw_paths(random, profile) for p in range(4) for a in range(4)}


def draw_paths(random, profile):
    scale = sum(10 ** (p / 10) for p in profile.powers_db)
    paths = []
    for delay, power_db in zip(profile.delays, profile.powers_db):
        amplitude = math.sqrt(10 ** (power_db / 10) / scale / 2)
        gain = complex(random.gauss(0, amplitude), random.gauss(0, amplitude))
        doppler = profile.doppler * math.cos(2 * math.pi * random.random())
        paths.append((delay, gain, doppler))
    return paths


def channel_value(paths, link, absolute_subcarrier, time):
    value = 0j
    for delay, gain, doppler in paths:
        value += gain * cmath.exp(2j * math.pi * (doppler * time - absolute_subcarrier * SUBCARRIER_SPACING * delay))
    turns = link.phase_offset + link.frequency_offset * time
    turns -= absolute_subcarrier * SUBCARRIER_SPACING * link.timing_offset
    return value * cmath.exp(2j * math.pi * turns)


def occ_sign(j, k_prime):
    if j == 1 and k_prime == 1:
        return -1
    return 1


def slot_pilots(random, slot, links, channels, scrambling, amplitude, snr_db):
    symbols = (slot.symbol0, slot.symbol1)
    subcarriers = 12 * slot.prb_count
    length = 12 * (slot.start_prb + slot.prb_count)
    sequences = [[gold_sequence(scrambling_seed(slot.slot_number, symbol, *scrambling[q]), length)
                  for symbol in symbols] for q in range(2)]

    noise_deviation = math.sqrt(10 ** (-snr_db / 10))
    received = {}
    for s, symbol in enumerate(symbols):
        time = (14 * slot.time_index + symbol) * SYMBOL_DURATION
        for a in range(4):
            # Form the DMRS through each port's channel
            clean = []
            for k in range(subcarriers):
                b, c = divmod(k, 12)
                g = c % 2
                q = slot.group_points[g]
                n = 12 * (slot.start_prb + b) + 2 * (c // 2)
                bits = sequences[q][s]
                reference = complex(1 - 2 * bits[n], 1 - 2 * bits[n + 1]) / math.sqrt(2)
                absolute = 12 * (slot.start_prb + b) + c
                value = 0j
                for j in range(2):
                    paths = channels[q][(2 * g + j, a)]
                    value += occ_sign(j, (c // 2) % 2) * channel_value(paths, links[q], absolute, time)
                clean.append(value * reference)

            # Add first-order leakage from neighbouring subcarriers
            for k in range(subcarriers):
                value = clean[k]
                if k + 1 < subcarriers:
                    value += epsilon(links, slot, k + 1) * clean[k + 1]
                if k > 0:
                    value -= epsilon(links, slot, k - 1) * clean[k - 1]
                value += complex(random.gauss(0, noise_deviation), random.gauss(0, noise_deviation))
                received[(a, s, k)] = value

    pilots = []
    for b in range(slot.prb_count):
        for a in range(4):
            for s in range(2):
                for c in range(12):
                    pilots.append(quantize_pilot(amplitude * received[(a, s, 12 * b + c)]))
    return pilots


def epsilon(links, slot, k):
    return links[slot.group_points[k % 2]].frequency_offset / SUBCARRIER_SPACING


def quantize_pilot(value):
    real = int(math.floor(value.real + 0.5))
    imaginary = int(math.floor(value.imag + 0.5))
    if max(abs(real), abs(imaginary)) > 32767:
        raise ValueError(f"pilot {value} does not fit 16 bits")
    return pack_complex(real, imaginary)


def idle(count):
    return [(0, 0)] * count


def packet(header, address, data_bytes, gap):
    return [(1, header), (1, address)] + [(1, byte) for byte in data_bytes] + idle(gap)


def register_write(address, value, hops=0):
    return packet(0x40 | hops, address, value.to_bytes(4, "big"), 2)


def register_read(address, hops=0):
    return packet(hops, address, bytes(4), 2)


def coefficient_write(address, word):
    return packet(0x80, address, word.to_bytes(16, "big"), 4)


def cut_packet(header, address, data_bytes, idle_bytes):
    return [(1, header), (1, address)] + [(1, byte) for byte in data_bytes] + [(0, byte) for byte in idle_bytes]
