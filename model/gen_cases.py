#!/usr/bin/env python3
# Moresca-TRK test case generator

import argparse
import math
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import trk_model as model  # noqa: E402

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_FOLDERS = {2: CASES_DIR, 3: CASES_DIR / "three_lanes"}
TAGS = 4
ROLL_OFF = 0.5
PULSE_SPAN = 5
CORDIC_GAIN = 1.6467602581
SUBBLOCK_CYCLES = 160
ZERO_PROMPT_SUBBLOCK = 66
ZERO_PROMPT_JUMP = 2048
HELD_STEP = 512


@dataclass
class Packet:
    lane: int
    number: int
    sf_code: int
    symbols: int
    delay: float
    frequency: float
    delay_error: float = 0.0
    frequency_error: float = 0.0
    phase: float = 0.0
    phase_error: int = 3
    amplitude: float = 36.0
    amplitude_error: float = 0.1
    amplitude_seed: int = None
    noise: float = 2.0
    extra_drift: float = 0.0
    descriptor_symbols: int = None
    descriptor_sf_code: int = None
    window_beats: int = None
    sent_beats: int = None
    sent_words: int = None
    descriptor_length: int = 4


def raised_cosine(x):
    denominator = 1.0 - (2.0 * ROLL_OFF * x) ** 2
    safe = np.where(np.abs(denominator) < 1e-9, 1.0, denominator)
    value = np.sinc(x) * np.cos(np.pi * ROLL_OFF * x) / safe
    return np.where(np.abs(denominator) < 1e-9, np.pi / 4 * np.sinc(1 / (2 * ROLL_OFF)), value)


def expected_magnitude(amplitude):
    # Prompt of a matched chip is 4 A per component after the 2x derotator scale, times the CORDIC gain
    return CORDIC_GAIN * 4 * amplitude * 511 / 512


class Built:
    """Lines and true trajectory of one packet."""

    def __init__(self, packet, coupling, rng):
        self.packet = packet
        spec = packet
        cd = spec.symbols if spec.descriptor_symbols is None else spec.descriptor_symbols
        sf = 1 << (spec.sf_code + 2)
        self.subblocks = (min(cd, spec.symbols, model.MAX_SYMBOLS) * sf) // model.SUBBLOCK_CHIPS
        n = self.subblocks

        # Delay drift from the code Doppler and an extra term, samples per sample
        self.rate = (spec.frequency * coupling / 65536.0 / 4096.0 + spec.extra_drift) / 128.0
        end_delay = spec.delay + self.rate * 128 * max(n, 1)
        beats = math.ceil((128 * max(n - 1, 0) + max(end_delay, spec.delay) + 136) / 4) + 1
        self.declared_beats = beats if spec.window_beats is None else spec.window_beats
        sent_beats = self.declared_beats if spec.sent_beats is None else spec.sent_beats

        # Seeds
        delay_seed = int(round((spec.delay + spec.delay_error) * 4096))
        if not 0 <= delay_seed < (1 << 22):
            raise ValueError(f"delay seed out of range for packet {spec.number:#x}")
        frequency_seed = int(round(spec.frequency + spec.frequency_error))
        if not -32768 <= frequency_seed < 32768:
            raise ValueError(f"frequency seed out of range for packet {spec.number:#x}")
        start = (delay_seed >> 12) - 2
        phase_seed = (int(round(256 * (spec.phase + spec.frequency * start / 2 ** 24))) + spec.phase_error) % 256
        amplitude_seed = int(round(expected_magnitude(spec.amplitude) * (1 + spec.amplitude_error)))
        if spec.amplitude_seed is not None:
            amplitude_seed = spec.amplitude_seed
        code_seed = int(rng.integers(1, 1 << 32))
        sf_field = spec.sf_code if spec.descriptor_sf_code is None else spec.descriptor_sf_code
        ignored = int(rng.integers(0, 4))
        self.descriptor = [
            (spec.number & 0xFFFF) | ((cd & 0x1FFF) << 16) | (sf_field << 29),
            code_seed,
            delay_seed | (ignored << 22) | (phase_seed << 24),
            (frequency_seed & 0xFFFF) | ((amplitude_seed & 0xFFFF) << 16),
        ]

        # Code symbols, with spare ones for chips beyond the run
        samples = 4 * sent_beats
        chips = max(int(samples / 2 + abs(end_delay)) + 2 * PULSE_SPAN + 2, 1)
        run_symbols = rng.integers(0, 4, size=max(spec.symbols, 1))
        spare = rng.integers(0, 4, size=chips // sf + 2)
        all_symbols = np.concatenate([run_symbols[:spec.symbols], spare])
        code = model.CodeGenerator(code_seed)
        signs = np.array([1 - 2 * code.next_bit() for _ in range(chips)])
        symbol_index = np.arange(chips) // sf
        symbol = all_symbols[np.minimum(symbol_index, len(all_symbols) - 1)]
        reference = signs * ((1 - 2 * (symbol & 1)) + 1j * (1 - 2 * ((symbol >> 1) & 1)))

        # Received chip window
        index = np.arange(samples)
        tau = spec.delay + self.rate * index
        position = (index - tau) / 2.0
        base = np.floor(position).astype(int)
        signal = np.zeros(samples, dtype=complex)
        for offset in range(-PULSE_SPAN, PULSE_SPAN + 1):
            chip = base + offset
            valid = (chip >= 0) & (chip < chips)
            signal[valid] += reference[chip[valid]] * raised_cosine(position[valid] - chip[valid])
        carrier = np.exp(2j * np.pi * (spec.phase + spec.frequency * index / 2 ** 24))
        signal = spec.amplitude * signal * carrier
        signal += spec.noise * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
        in_phase = np.clip(np.round(signal.real), -128, 127).astype(int)
        quadrature = np.clip(np.round(signal.imag), -128, 127).astype(int)
        self.clipped = int(np.sum(np.abs(signal.real) > 127.5) + np.sum(np.abs(signal.imag) > 127.5))

        # Window lines
        junk = int(rng.integers(0, 1 << 16))
        self.window = [model.Line((spec.number & 0xFFFF) | (self.declared_beats << 16) | (junk << 48), spec.lane, 1)]
        for beat in range(sent_beats):
            data = 0
            for i in range(4):
                k = 4 * beat + i
                data |= ((int(in_phase[k]) & 0xFF) | ((int(quadrature[k]) & 0xFF) << 8)) << (16 * i)
            self.window.append(model.Line(data, spec.lane, 0))

        # Symbol run lines
        words = (spec.symbols + 15) // 16
        sent_words = words if spec.sent_words is None else spec.sent_words
        filler = rng.integers(0, 4, size=16 * words)
        filler[:spec.symbols] = run_symbols[:spec.symbols]
        junk = int(rng.integers(0, 8))
        self.run = [model.Line((spec.number & 0xFFFF) | ((spec.symbols & 0x1FFF) << 16) | (junk << 29), spec.lane, 1)]
        for word in range(sent_words):
            data = 0
            for j in range(16):
                data |= int(filler[16 * word + j]) << (2 * j)
            self.run.append(model.Line(data, spec.lane, 0))

        self.seed = (delay_seed, frequency_seed)

    def descriptor_lines(self):
        words = list(self.descriptor)
        length = self.packet.descriptor_length
        if length < 4:
            words = words[:length]
        while len(words) < length:
            words.append(words[-1] ^ 0x5A5A5A5A)
        return [model.Line(word, self.packet.lane, int(i == length - 1)) for i, word in enumerate(words)]

    def true_delay(self, n):
        # true delay around the samples of sub-block n
        spec = self.packet
        middle = 128 * n + 64 + spec.delay
        return spec.delay + self.rate * middle

    def errors(self, records):
        """Delay error (samples) and frequency error per record of this packet."""
        result = []
        for n, (beat0, beat1) in enumerate(records):
            fields = model.unpack_record(beat0, beat1)
            result.append((fields["d"] / 4096.0 - self.true_delay(n + 1), fields["f"] - self.packet.frequency))
        return result


def interleave(sequences, chunk=1):
    queues = [list(sequence) for sequence in sequences if sequence]
    merged = []
    while queues:
        for queue in queues:
            merged.extend(queue[:chunk])
            del queue[:chunk]
        queues = [queue for queue in queues if queue]
    return merged


def concat(sequences):
    return [line for sequence in sequences for line in sequence]


def spacer(port, lane, idle=255):
    if port == "smp":
        return model.Line(0x0123456789ABCDEF, lane, 0, idle)
    return model.Line(0x89ABCDEF, lane, 0, idle)


def retag(lines, lane):
    return [model.Line(line.data, lane, line.flag) for line in lines]


def unbuilt(lanes, index=0):
    """Tag of a lane that is not built, taking the unbuilt tags in turn."""
    tags = list(range(lanes, TAGS))
    return tags[index % len(tags)]


@dataclass
class Case:
    name: str
    streams: dict
    accesses: list
    built: list
    phase_of: dict = None


def counter_reads(lanes):
    addresses = [model.ADDR_LOOP_GAIN, model.ADDR_COUPLING, model.ADDR_BAD_LANE, model.ADDR_BAD_DESCRIPTORS]
    for k in range(lanes):
        base = model.ADDR_LANE_BASE + model.ADDR_LANE_STRIDE * k
        addresses += [base, base + 4, base + 8]
    return addresses


def build_packets(specs, coupling, rng):
    return [Built(spec, coupling, rng) for spec in specs]


def by_lane(built, lanes, part):
    return [concat(getattr(b, part) if part != "descriptor" else b.descriptor_lines()
                   for b in built if b.packet.lane == k) for k in range(lanes)]


def standard_streams(built, lanes, sample_chunk=1):
    return {
        "dsc": interleave(by_lane(built, lanes, "descriptor"), 4),
        "smp": interleave(by_lane(built, lanes, "window"), sample_chunk),
        "sym": interleave(by_lane(built, lanes, "run")),
    }


def setup_writes(lanes, loop_gain, coupling):
    return [model.Access(model.ADDR_ID, model.ID_BASE + lanes),
            model.Access(model.ADDR_LOOP_GAIN, loop_gain, write=True),
            model.Access(model.ADDR_COUPLING, coupling & 0xFFFF, write=True)]


# Cases

# Balance the lanes at 88 sub-blocks each, in packets of 12 to 20
SHORT_PLANS = [
    [(0, 256, 3.25, 1800.0), (2, 64, 10.75, -2500.0), (4, 16, 7.5, 900.0), (3, 32, 15.0625, 2200.0),
     (6, 3, 8.625, 3600.0), (4, 12, 13.1875, -1500.0)],
    [(1, 160, 6.875, -3100.0), (6, 4, 20.125, -4200.0), (5, 8, 4.3125, -700.0), (0, 320, 11.5, 5200.0),
     (2, 64, 5.9375, 2700.0)],
]

# Balance the lanes at 272 sub-blocks each, in packets of 128 and 144, as a loaded gateway sends them
LONG_PLANS = [
    [(2, 512, 6.375, 2100.0), (6, 36, 12.8125, -2900.0)],
    [(0, 2048, 9.625, -3400.0), (4, 144, 4.5625, 1600.0)],
    [(5, 64, 14.1875, 4300.0), (3, 288, 7.25, -1200.0)],
]


def sustained_specs(rng, lanes, plans=SHORT_PLANS):
    specs = []
    for lane in range(lanes):
        for index, (sf_code, symbols, delay, frequency) in enumerate(plans[lane % len(plans)]):
            specs.append(Packet(
                lane=lane, number=0x0040 * (lane + 1) + index, sf_code=sf_code, symbols=symbols,
                delay=delay, frequency=frequency,
                delay_error=float(rng.choice([-1, 1]) * rng.uniform(0.1, 0.45)),
                frequency_error=float(rng.choice([-1, 1]) * rng.uniform(40, 160)),
                phase=float(rng.uniform(0, 1)), amplitude=float(rng.uniform(28, 44)),
                extra_drift=float(rng.uniform(-0.004, 0.004))))
    return specs


def case_sustained(rng, lanes, coupling=1200, loop_gain=0x332, chunk=1, name="sustained"):
    plans = LONG_PLANS if lanes > 2 and name == "sustained" else SHORT_PLANS
    built = build_packets(sustained_specs(rng, lanes, plans), coupling, rng)
    streams = standard_streams(built, lanes, chunk)
    return Case(name, streams, setup_writes(lanes, loop_gain, coupling), built)


def case_bursts(rng, lanes):
    return case_sustained(rng, lanes, coupling=-900, loop_gain=0x342, chunk=32, name="bursts")


def pairing_plan(base):
    # Lose the run of the first, the window of the fourth and the seed of the seventh
    plan = []
    for i in range(9):
        plan.append(((base + i) & 0xFFFF, i != 6, i != 3, i != 0))
    return plan


def case_pairing(rng, lanes):
    coupling = 1000
    # Lane 1 climbs back to the wrap through 0x5A00 and 0xB400, because a step of half the
    # number range or more would make the next packet older instead of newer.
    plans = [
        pairing_plan(0xFFF9),
        pairing_plan(0xFFFF) + [(0x5A00, True, True, True), (0xB400, True, True, True)] + pairing_plan(0xFFFC),
    ]
    specs, presence = [], []
    for lane in range(lanes):
        for number, seed, window, run in plans[lane % 2]:
            spec = Packet(lane=lane, number=number, sf_code=int(rng.integers(0, 7)), symbols=0,
                          delay=float(rng.uniform(2, 40)), frequency=float(rng.uniform(-4000, 4000)),
                          delay_error=float(rng.uniform(-0.3, 0.3)), frequency_error=float(rng.uniform(-100, 100)),
                          phase=float(rng.uniform(0, 1)))
            sf = 1 << (spec.sf_code + 2)
            spec.symbols = max(1, (64 * int(rng.integers(4, 7))) // sf)
            specs.append(spec)
            presence.append((seed, window, run))
    built = build_packets(specs, coupling, rng)
    descriptors = [[] for _ in range(lanes)]
    windows = [[] for _ in range(lanes)]
    runs = [[] for _ in range(lanes)]
    for b, (seed, window, run) in zip(built, presence):
        if seed:
            descriptors[b.packet.lane] += b.descriptor_lines()
        if window:
            windows[b.packet.lane] += b.window
        if run:
            runs[b.packet.lane] += b.run
    streams = {"dsc": interleave(descriptors, 4), "smp": interleave(windows), "sym": interleave(runs)}
    return Case("pairing", streams, setup_writes(lanes, 0x342, coupling), built)


def good_packet(rng, lane, number, sf_code=None, symbols=None, **fields):
    sf_code = int(rng.integers(0, 7)) if sf_code is None else sf_code
    sf = 1 << (sf_code + 2)
    if symbols is None:
        symbols = max(1, (64 * int(rng.integers(4, 7))) // sf)
    values = dict(lane=lane, number=number, sf_code=sf_code, symbols=symbols,
                  delay=float(rng.uniform(2, 60)), frequency=float(rng.uniform(-4000, 4000)),
                  delay_error=float(rng.uniform(-0.3, 0.3)), frequency_error=float(rng.uniform(-100, 100)),
                  phase=float(rng.uniform(0, 1)))
    values.update(fields)
    return Packet(**values)


def case_descriptors(rng, lanes):
    coupling = 800
    specs = [
        good_packet(rng, 0, 0x0010, descriptor_length=3),
        good_packet(rng, 0, 0x0011),
        good_packet(rng, 0, 0x0012),
        good_packet(rng, 0, 0x0013, descriptor_length=5),
        good_packet(rng, 0, 0x0014),
        good_packet(rng, 0, 0x0015),
        good_packet(rng, 0, 0x0016, descriptor_sf_code=7),
        good_packet(rng, 0, 0x0017),
        good_packet(rng, 0, 0x0018),
    ]
    overflow = [good_packet(rng, 1, 0x0100 + i) for i in range(33)]
    built = build_packets(specs + overflow, coupling, rng)
    ordinary = built[:len(specs)]
    crowded = built[len(specs):]
    tracked = [b for b in crowded if b.packet.number in (0x011E, 0x011F)]

    # Queue the 33 seeds of lane 1 before any of its windows or runs can arrive
    dsc = concat(b.descriptor_lines() for b in crowded)

    # Repeat descriptors of built lanes under unbuilt tags, so that a tag taken modulo the
    # lane count lands a 34th seed on lane 1 or breaks up the words of lane 0.
    low, high = unbuilt(lanes, 0), unbuilt(lanes, 1)
    dsc += retag(tracked[0].descriptor_lines(), high)
    dsc += interleave([retag(ordinary[1].descriptor_lines(), low), concat(b.descriptor_lines() for b in ordinary)])

    # Hold back every window and run for about 765 cycles behind unbuilt-lane spacers
    smp = [spacer("smp", low), spacer("smp", high), spacer("smp", low),
           model.Line(0x0000_0004_0000_0005 | (0x0003 << 48), high, 1), spacer("smp", high, 0)]
    smp += retag(ordinary[0].window[:2], low)
    sym = [spacer("sym", low), spacer("sym", high), spacer("sym", low), model.Line(0x0001_0005, high, 1)]
    sym += retag(ordinary[0].run[:2], low)

    # Interleave both lanes, with unbuilt-lane beats in the middle of their windows and runs
    lane0 = concat(b.window for b in ordinary)
    lane1 = concat(b.window for b in tracked)
    middle = min(len(lane0), len(lane1))
    body = interleave([lane0, lane1])
    body[middle:middle] = [model.Line(0x7F80_7F80_7F80_7F80, low, 0)] + retag(tracked[1].window[:1], high)
    smp += body
    lane0 = concat(b.run for b in ordinary)
    lane1 = concat(b.run for b in tracked)
    middle = min(len(lane0), len(lane1))
    body = interleave([lane0, lane1])
    body[middle:middle] = [model.Line(0xFFFF_FFFF, high, 0)] + retag(ordinary[4].run[:1], low)
    sym += body

    # Give lane 2 two packets, with an unbuilt-lane copy of its descriptor, of a window header
    # inside its first window and of a run header inside its first run
    if lanes > 2:
        third = build_packets([good_packet(rng, 2, 0x0200 + i) for i in range(2)], coupling, rng)
        built += third
        dsc += concat(b.descriptor_lines() for b in third) + retag(third[0].descriptor_lines(), high)
        window = list(third[0].window)
        window[3:3] = retag(third[1].window[:1], high)
        smp += window + third[1].window
        run = list(third[0].run)
        run[2:2] = retag(third[1].run[:1], high)
        sym += run + third[1].run

    streams = {"dsc": dsc, "smp": smp, "sym": sym}
    return Case("descriptors", streams, setup_writes(lanes, 0x342, coupling), built)


def case_edges(rng, lanes):
    coupling = 1200
    specs = [
        # window ends before the drifted delay needs it
        good_packet(rng, 0, 0x0700, sf_code=0, symbols=256, delay=30.5, frequency=9000.0,
                    frequency_error=60.0, extra_drift=0.03),
        # symbol run cut by an early header
        good_packet(rng, 0, 0x0701, sf_code=0, symbols=160, sent_words=6),
        good_packet(rng, 0, 0x0702),
        # delay seed 0 with a negative drift
        good_packet(rng, 1, 0x0800, sf_code=1, symbols=96, delay=0.06, delay_error=-0.06,
                    frequency=-20000.0, frequency_error=-80.0, extra_drift=-0.02),
        # N = 0
        good_packet(rng, 1, 0x0801, sf_code=0, symbols=15),
        good_packet(rng, 1, 0x0802),
        # window cut by an early header
        good_packet(rng, 1, 0x0803, sf_code=2, symbols=48, sent_beats=200),
        good_packet(rng, 1, 0x0804),
    ]
    built = build_packets(specs, coupling, rng)

    # Amplitude seeds far above the signal, so that the upper bits decay through the records
    loud = [good_packet(rng, 0, 0x0703, sf_code=1, symbols=80, amplitude_seed=0xFFFF),
            good_packet(rng, 1, 0x0805, sf_code=2, symbols=40, amplitude_seed=0x6B2D)]
    specs += loud
    built += build_packets(loud, coupling, rng)
    # Cut lane 2's first run after 3 of its 20 words, a shorter cut than lane 0's
    if lanes > 2:
        specs += [good_packet(rng, 2, 0x0900, sf_code=0, symbols=320, sent_words=3), good_packet(rng, 2, 0x0901)]
        built += build_packets(specs[-2:], coupling, rng)
    first = built[0]
    first.declared_beats = (128 * (first.subblocks - 1) + int(first.packet.delay) + 70) // 4
    first.window[0].data = (first.window[0].data & ~(0xFFFFFFFF << 16)) | (first.declared_beats << 16)
    del first.window[1 + first.declared_beats:]

    # Stray beats and words before the first header, and one beat after a full window
    windows = by_lane(built, lanes, "window")
    runs = by_lane(built, lanes, "run")
    windows[1] = [model.Line(0x7F7F_8080_0101_FEFE, 1, 0), model.Line(0x0102_0304_0506_0708, 1, 0)] + windows[1]
    after = 1 + built[3].declared_beats
    windows[1].insert(2 + after, model.Line(0x1111_2222_3333_4444, 1, 0))
    runs[1] = [model.Line(0xFFFF_0000, 1, 0)] + runs[1]
    streams = {
        "dsc": interleave(by_lane(built, lanes, "descriptor"), 4),
        "smp": interleave(windows),
        "sym": interleave(runs),
    }
    return Case("edges", streams, setup_writes(lanes, 0x342, coupling), built)


def case_gain_change(rng, lanes):
    coupling = 1500
    specs = [good_packet(rng, 0, 0x0A00, sf_code=1, symbols=384, delay=12.3, frequency=3000.0,
                         delay_error=0.35, frequency_error=150.0),
             good_packet(rng, 0, 0x0A01, sf_code=3, symbols=96, delay=5.8, frequency=-2600.0,
                         delay_error=-0.3, frequency_error=-120.0)]
    built = build_packets(specs, coupling, rng)
    accesses = setup_writes(lanes, 0x342, coupling)
    accesses += [
        model.Access(model.ADDR_LOOP_GAIN, 0x231, write=True, triggered=True, lane=0, record=6),
        model.Access(model.ADDR_COUPLING, (-700) & 0xFFFF, write=True, triggered=True, lane=0, record=13),
        model.Access(model.ADDR_LOOP_GAIN, 0x453, write=True, triggered=True, lane=0, record=60),
    ]
    return Case("gain_change", standard_streams(built, lanes), accesses, built)


def case_reset(rng, lanes):
    coupling = 1100
    phase0 = [good_packet(rng, k, 0x0200 + 16 * k + i, symbols=None) for k in range(lanes) for i in range(2)]
    phase1 = [good_packet(rng, k, 0x0100 + 16 * k + i, symbols=None) for k in range(lanes) for i in range(2)]
    built0 = build_packets(phase0, coupling, rng)
    built1 = build_packets(phase1, 0, rng)
    streams0 = standard_streams(built0, lanes)
    streams1 = standard_streams(built1, lanes)
    streams = {port: streams0[port] + [model.Line(reset=True)] + streams1[port] for port in model.PORTS}
    return Case("reset", streams, setup_writes(lanes, 0x233, coupling), built0 + built1,
                phase_of={id(b): (0 if b in built0 else 1) for b in built0 + built1})


def case_deadlock(rng, lanes):
    coupling = 600
    hoarder = [good_packet(rng, 1, 0x0010 + i, sf_code=0, symbols=1024, descriptor_symbols=64,
                           delay=float(rng.uniform(2, 20))) for i in range(5)]
    starved = [good_packet(rng, 0, 0x0020, sf_code=0, symbols=64, delay=9.5),
               good_packet(rng, 0, 0x0021, sf_code=0, symbols=256, delay=14.25)]
    built = build_packets(hoarder + starved, coupling, rng)

    # Fill the symbol memory of lane 0 with words while its header queue has room. A word
    # taken beyond the 256 would overwrite symbols not yet read.
    filler = [good_packet(rng, 0, 0x0022, sf_code=0, symbols=4096, descriptor_symbols=64, delay=6.75),
              good_packet(rng, 0, 0x0023, sf_code=0, symbols=128, delay=11.5)]
    built += build_packets(filler, coupling, rng)
    lane1 = built[:5]
    lane0 = built[5:]

    # Hold back the seeds of lane 1, so that it first fills up on windows and runs it must keep
    held = [spacer("dsc", unbuilt(lanes, i)) for i in range(6)]
    streams = {
        "dsc": concat(b.descriptor_lines() for b in lane0) + held + concat(b.descriptor_lines() for b in lane1),
        "smp": concat(b.window for b in lane0) + concat(b.window for b in lane1),
        "sym": concat(b.run for b in lane1) + concat(b.run for b in lane0),
    }
    return Case("deadlock", streams, setup_writes(lanes, 0x342, coupling), built)


def case_idle(rng, lanes):
    coupling = 900
    specs = [good_packet(rng, 0, 0x0C00 + i, sf_code=int(rng.integers(0, 4)), symbols=None) for i in range(4)]
    for spec in specs:
        sf = 1 << (spec.sf_code + 2)
        spec.symbols = (64 * 10) // sf
    built = build_packets(specs, coupling, rng)
    gaps = [1000, 3000, 2000]
    smp = list(built[0].window)
    for previous, following, gap in zip(built, built[1:], gaps):
        wait = gap + SUBBLOCK_CYCLES * previous.subblocks - previous.declared_beats
        lines = [model.Line(line.data, line.lane, line.flag) for line in following.window]
        for line in lines:
            line.idle = min(255, wait)
            wait -= line.idle
            if wait <= 0:
                break
        smp += lines

    # Fill the symbol memory of lane 1 to one word short of full before its seeds arrive. Only
    # words for unbuilt lanes follow for a while, and lane 1 must stay ready meanwhile.
    holder = build_packets([good_packet(rng, 1, 0x0D00, sf_code=0, symbols=4080, descriptor_symbols=64),
                            good_packet(rng, 1, 0x0D01, sf_code=0, symbols=64)], coupling, rng)
    held = [spacer("dsc", unbuilt(lanes, i)) for i in range(8)]
    passing = [spacer("sym", unbuilt(lanes, i), 1 if i == 0 else 0) for i in range(32)]
    following = [model.Line(line.data, line.lane, line.flag) for line in holder[1].run]
    following[0].idle = 1
    streams = {"dsc": concat(b.descriptor_lines() for b in built) + held + concat(b.descriptor_lines() for b in holder),
               "smp": concat(b.window for b in holder) + smp,
               "sym": concat(b.run for b in built) + holder[0].run + passing + following}
    return Case("idle", streams, setup_writes(lanes, 0x342, coupling), built + holder)


def case_zero_prompt(rng, lanes):
    coupling = 700

    # One packet long enough to fill the record queue and the lane's buffers with one
    # record to spare, so that the same case checks the queue size
    subblocks = model.RECORD_QUEUE + model.LANE_RECORDS + 1
    spec = good_packet(rng, 0, 0x0E00, sf_code=0, symbols=16 * subblocks, delay=17.25, frequency=2600.0,
                       delay_error=0.3, frequency_error=90.0, phase=0.4, phase_error=40)
    built = build_packets([spec], coupling, rng)
    packet = built[0]
    streams = standard_streams(built, lanes)
    accesses = setup_writes(lanes, 0x342, coupling)

    # Fade the signal to zero over exactly the samples of one sub-block in mid-packet. Its
    # neighbours read a few of them, so repeat until the faded span covers the sub-block.
    # Only records before the zero prompt place the fade, so both zero-prompt rules give
    # the same stimulus.
    faded = set()
    while True:
        records, _, _ = model.run_case(streams, accesses, lanes)
        delay = model.unpack_record(*records[0][0][ZERO_PROMPT_SUBBLOCK - 1])["d"]
        first = ((((2 * model.SUBBLOCK_CHIPS * ZERO_PROMPT_SUBBLOCK) << 12) + delay) >> 12) - 2
        wanted = set(range(first, first + model.SUBBLOCK_SAMPLES))
        if wanted <= faded:
            break
        faded |= wanted
        for index in faded:
            packet.window[1 + index // 4].data &= ~(0xFFFF << (16 * (index % 4)))
    return Case("zero_prompt", streams, accesses, built)


def case_held_prompts(rng, lanes):
    coupling = 800

    # Phase 0: one packet on each lane whose window ends before its first sub-block, so that
    # every sub-block has a zero prompt. At spreading factor 4 each symbol word is one
    # sub-block, and the testbench starts them one at a time by holding back the words.
    held = [good_packet(rng, lane, 0x0B00 + 0x80 * lane, sf_code=0, symbols=16 * count, delay=12.25 + 3 * lane,
                        delay_error=0.0, frequency=1500.0 - 2500.0 * lane, window_beats=1, sent_beats=1)
            for lane, count in enumerate(HELD_SUBBLOCKS[:lanes])]
    built0 = build_packets(held, coupling, rng)

    # Phase 1, after a core reset: one good packet on each lane, with no zero prompt
    good = [good_packet(rng, lane, 0x0B01 + 0x80 * lane, sf_code=1, symbols=80) for lane in range(lanes)]
    built1 = build_packets(good, 0, rng)
    streams0 = standard_streams(built0, lanes)
    streams1 = standard_streams(built1, lanes)
    streams = {port: streams0[port] + [model.Line(reset=True)] + streams1[port] for port in model.PORTS}
    return Case("held_prompts", streams, setup_writes(lanes, 0x342, coupling), built0 + built1,
                phase_of={id(b): (0 if b in built0 else 1) for b in built0 + built1})


# Counts that the case descriptions promise, by lane count
PROMISED_REGISTERS = {
    2: {
        "pairing": {0x100: 0x0002_0006, 0x104: 0x0002_0002, 0x120: 0x0004_000E, 0x124: 0x0004_0004},
        "descriptors": {0x020: 0x0008_0809, 0x024: 3, 0x100: 0x0000_0006, 0x104: 0x0003_0003, 0x108: 0,
                        0x120: 0x001E_0002, 0x124: 0, 0x128: 0x0000_0001},
        "edges": {0x020: 0, 0x100: 4, 0x104: 0, 0x108: 0, 0x120: 6, 0x124: 0, 0x128: 0x0103_0000},
        "deadlock": {0x020: 0x0006_0000, 0x100: 4, 0x120: 5},
        "idle": {0x020: 0x0008_2000, 0x100: 4, 0x120: 2},
        "zero_prompt": {0x100: 1, 0x120: 0},
    },
    3: {
        "pairing": {0x100: 0x0002_0006, 0x104: 0x0002_0002, 0x120: 0x0004_000E, 0x124: 0x0004_0004,
                    0x140: 0x0002_0006, 0x144: 0x0002_0002},
        "descriptors": {0x020: 0x000C_090A, 0x024: 3, 0x100: 0x0000_0006, 0x104: 0x0003_0003, 0x108: 0,
                        0x120: 0x001E_0002, 0x124: 0, 0x128: 0x0000_0001, 0x140: 2, 0x144: 0, 0x148: 0},
        "edges": {0x020: 0, 0x100: 4, 0x104: 0, 0x108: 0, 0x120: 6, 0x124: 0, 0x128: 0x0103_0000,
                  0x140: 2, 0x144: 0, 0x148: 0},
        "deadlock": {0x020: 0x0006_0000, 0x100: 4, 0x120: 5, 0x140: 0},
        "idle": {0x020: 0x0008_2000, 0x100: 4, 0x120: 2, 0x140: 0},
        "zero_prompt": {0x100: 1, 0x120: 0, 0x140: 0},
    },
}
PROMISED_RECORDS = {
    2: {"sustained": [88, 88], "bursts": [88, 88], "zero_prompt": [132, 0]},
    3: {"sustained": [272, 272, 272], "bursts": [88, 88, 88], "zero_prompt": [132, 0, 0]},
}
PROMISED_ZERO_PROMPTS = {"zero_prompt": [(0, ZERO_PROMPT_SUBBLOCK)]}

# Release 2.1's held flag: zero-prompt sub-blocks of each lane in phase 0, none in phase 1
HELD_SUBBLOCKS = [24, 26]


def frequency_jumps(records, index):
    """Steps of f into record index and into the record after it."""
    frequency = [model.unpack_record(*record)["f"] for record in records[index - 1:index + 2]]
    return frequency[1] - frequency[0], frequency[2] - frequency[1]


def broken_promises(name, lanes, registers, records_per_lane, records=None, zero_prompts=None,
                    zero_prompt_hold=False):
    problems = []
    promised = PROMISED_ZERO_PROMPTS.get(name)
    if promised is not None:
        if zero_prompts != promised:
            problems.append(f"zero prompts at {zero_prompts}, promised {promised}")
        else:
            for lane, index in promised:
                jump, back = frequency_jumps(records[-1][lane], index)
                if zero_prompt_hold:
                    if jump != 0 or abs(back) >= HELD_STEP:
                        problems.append(f"lane {lane} record {index}: f steps by {jump} and then by {back}, "
                                        f"promised a hold and then a step below {HELD_STEP}")
                elif abs(jump) < ZERO_PROMPT_JUMP or jump * back >= 0 or abs(jump + back) > abs(jump) // 4:
                    problems.append(f"lane {lane} record {index}: f steps by {jump} and then by {back}, "
                                    f"promised a jump of {ZERO_PROMPT_JUMP} or more that the next record takes back")
    for address, value in PROMISED_REGISTERS[lanes].get(name, {}).items():
        if registers.get(address) != value:
            problems.append(f"register {address:#05x} reads {registers.get(address, 0):#010x}, promised {value:#010x}")
    promised = PROMISED_RECORDS[lanes].get(name)
    if promised is not None and records_per_lane != promised:
        problems.append(f"records per lane {records_per_lane}, promised {promised}")
    return problems


# Release 2.1's cases, written only when named and with --held-flag
HELD_CASES = {
    "held_prompts": case_held_prompts,
}

def broken_held_promises(held_by_phase):
    """Every phase-0 sub-block holds, as many as HELD_SUBBLOCKS, and no phase-1 one."""
    problems = []
    for lane, (zero_prompts, records, held) in enumerate(held_by_phase[0]):
        if zero_prompts != records or records != HELD_SUBBLOCKS[lane] or not held:
            problems.append(f"phase 0 lane {lane}: {zero_prompts} zero prompts in {records} records, "
                            f"promised {HELD_SUBBLOCKS[lane]} of {HELD_SUBBLOCKS[lane]}")
    for lane, (zero_prompts, records, held) in enumerate(held_by_phase[-1]):
        if zero_prompts or held or not records:
            problems.append(f"phase 1 lane {lane}: {zero_prompts} zero prompts in {records} records, promised none")
    return problems


CASES = {
    "sustained": case_sustained,
    "bursts": case_bursts,
    "pairing": case_pairing,
    "descriptors": case_descriptors,
    "edges": case_edges,
    "gain_change": case_gain_change,
    "reset": case_reset,
    "deadlock": case_deadlock,
    "idle": case_idle,
    "zero_prompt": case_zero_prompt,
}


# Writing

def record_lines(records_per_lane, zero_prompts_per_lane):
    # interleave the lanes to mimic arrival; only each lane's own order matters
    queues = [[(b0, b1, lane, int(index in zero_prompts_per_lane[lane])) for index, (b0, b1) in enumerate(records)]
              for lane, records in enumerate(records_per_lane)]
    return [(b0 | (b1 << 64) | (lane << 128) | (zero << 131)) for b0, b1, lane, zero in interleave(queues)]


def estimate_cycles(case, records, lanes):
    per_lane = [0] * lanes
    for phase in records:
        for lane, lane_records in enumerate(phase):
            per_lane[lane] += len(lane_records) * SUBBLOCK_CYCLES
    smp = case.streams["smp"]
    transfer = sum(1 + line.idle for line in smp)
    return max(max(per_lane), transfer) + 400


def write_case(case, folder, lanes, check_orders=True, zero_prompt_hold=False, held_flag=False):
    folder.mkdir(parents=True, exist_ok=True)
    records, registers, blocks = model.run_case(case.streams, case.accesses, lanes, zero_prompt_hold=zero_prompt_hold,
                                                held_flag=held_flag)

    differing = []
    if check_orders:
        for order in ("dsc_first", "dsc_last", "smp_last", "sym_last"):
            other_records, other_registers, _ = model.run_case(case.streams, case.accesses, lanes, order=order,
                                                               zero_prompt_hold=zero_prompt_hold, held_flag=held_flag)
            if other_records != records or other_registers != registers:
                differing.append(order)

    for port in model.PORTS:
        model.write_hex(folder / f"{port}.hex", port, [model.encode_line(port, line) for line in case.streams[port]])
    words = []
    for phase, phase_records in enumerate(records):
        if phase:
            words.append(1 << 130)
        words += record_lines(phase_records, [lane.zero_prompts for lane in blocks[phase].lanes])
    model.write_hex(folder / "rec.hex", "rec", words)

    accesses = [model.Access(access.address, registers[model.ADDR_ID]) if access.address == model.ADDR_ID
                and not access.write else access for access in case.accesses]
    accesses += [model.Access(address, registers[address], after=True) for address in counter_reads(lanes)]
    model.write_hex(folder / "apb.hex", "apb", [model.encode_access(access) for access in accesses])

    summary = {
        "records": sum(len(lane) for phase in records for lane in phase),
        "records_per_lane": [sum(len(phase[k]) for phase in records) for k in range(lanes)],
        "smp": len(case.streams["smp"]),
        "dsc": len(case.streams["dsc"]),
        "sym": len(case.streams["sym"]),
        "cycles": estimate_cycles(case, records, lanes),
        "differing": differing,
        "most_seeds": max(lane.most_seeds for block in blocks for lane in block.lanes),
        "clipped": sum(b.clipped for b in case.built),
        "zero_prompts": [(lane, index) for lane, state in enumerate(blocks[-1].lanes) for index in state.zero_prompts],
        "held_by_phase": [[(len(state.zero_prompts), len(state.records), state.held) for state in block.lanes]
                          for block in blocks],
    }
    return records, registers, summary


def tracking_report(case, records):
    # Walk each lane's records in order, because a packet number can recur on one lane
    lines = []
    cursor = {}
    for b in case.built:
        phase = case.phase_of[id(b)] if case.phase_of else len(records) - 1
        lane_records = records[phase][b.packet.lane]
        start = cursor.get((phase, b.packet.lane), 0)
        mine = []
        for b0, b1 in lane_records[start:]:
            fields = model.unpack_record(b0, b1)
            if fields["packet"] != (b.packet.number & 0xFFFF) or fields["n"] != len(mine):
                break
            mine.append((b0, b1))
        if not mine:
            continue
        cursor[(phase, b.packet.lane)] = start + len(mine)
        errors = b.errors(mine)
        first_delay = b.packet.delay_error
        lines.append(f"    lane {b.packet.lane} packet {b.packet.number:#06x} N {len(mine):3d}: "
                     f"delay error {first_delay:+.3f} -> {errors[-1][0]:+.3f} samples, "
                     f"frequency error {b.seed[1] - b.packet.frequency:+7.1f} -> {errors[-1][1]:+7.1f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="write the Moresca-TRK test cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--lanes", type=int, default=2, choices=(2, 3, 4), help="NUM_LANES of the bench (default 2)")
    parser.add_argument("--out", type=Path,
                        help="folder of the cases (default tests/cases, for three lanes tests/cases/three_lanes)")
    parser.add_argument("--verbose", action="store_true", help="print the tracking errors of every packet")
    parser.add_argument("--zero-prompt-hold", action="store_true",
                        help="expect release 1.1's zero-prompt rule in rec.hex (default: release 1.0's)")
    parser.add_argument("--held-flag", action="store_true",
                        help="expect release 2.1's ID version 0x02, and allow its cases (with --zero-prompt-hold)")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    generators = dict(CASES, **HELD_CASES)

    # Refuse a lane count whose promised counts are not written down
    if arguments.lanes not in PROMISED_REGISTERS:
        print(f"no promised counts for {arguments.lanes} lanes, so their cases cannot be checked")
        return 1
    if arguments.lanes == 3 and not arguments.zero_prompt_hold:
        print("the three-lane derivative has release 1.1's zero-prompt rule, so give --zero-prompt-hold")
        return 1
    if arguments.held_flag and (arguments.lanes != 2 or not arguments.zero_prompt_hold):
        print("release 2.1 is the two-lane block on release 1.1, so give --held-flag with --zero-prompt-hold and 2 lanes")
        return 1
    unknown = [name for name in names if name not in generators]
    refused = [name for name in names if name in HELD_CASES and not arguments.held_flag]
    if unknown or refused:
        print(f"unknown cases {unknown}, release 2.1 cases without --held-flag {refused}")
        return 1
    out = arguments.out or CASE_FOLDERS[arguments.lanes]

    failures = 0
    print(f"{'case':12s} {'seconds':>7s} {'records':>7s} {'smp':>6s} {'dsc':>5s} {'sym':>5s} {'cycles':>7s}  notes")
    for name in names:
        started = time.perf_counter()
        rng = np.random.default_rng([0x4D54, list(generators).index(name)])
        case = generators[name](rng, arguments.lanes)
        records, registers, summary = write_case(case, out / name, arguments.lanes,
                                                 zero_prompt_hold=arguments.zero_prompt_hold,
                                                 held_flag=arguments.held_flag)
        seconds = time.perf_counter() - started
        notes = []
        if summary["differing"]:
            notes.append("order-dependent under " + ",".join(summary["differing"]))
        if summary["clipped"]:
            notes.append(f"{summary['clipped']} clipped samples")
        if summary["zero_prompts"]:
            notes.append(f"{len(summary['zero_prompts'])} zero-prompt sub-blocks")
        print(f"{name:12s} {seconds:7.2f} {summary['records']:7d} {summary['smp']:6d} {summary['dsc']:5d} "
              f"{summary['sym']:5d} {summary['cycles']:7d}  {'; '.join(notes)}")
        if arguments.verbose:
            print("\n".join(tracking_report(case, records)))
        problems = broken_promises(name, arguments.lanes, registers, summary["records_per_lane"], records,
                                   summary["zero_prompts"], arguments.zero_prompt_hold)
        if name in HELD_CASES:
            problems += broken_held_promises(summary["held_by_phase"])
        for problem in problems:
            print(f"  {name}: {problem}")
            failures += 1
        if summary["cycles"] > 150000:
            print(f"  {name}: estimated {summary['cycles']} cycles, over the 150,000 budget")
            failures += 1
    print(f"{len(names)} cases written to {out}, {failures} broken promises")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
