#!/usr/bin/env python3
# Moresca-TRK reference model

import argparse
import math
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

SUBBLOCK_CHIPS = 64
SUBBLOCK_SAMPLES = 132
REGION_SEEDS = 32

# Record storage in records. The model has no timing, so only the case generator uses these.
RECORD_QUEUE = 129
LANE_RECORDS = 2

MAX_SYMBOLS = 4096
DELTA_D_LIMIT = 131071
RESET_LOOP_GAIN = 0x342
ID_BASE = 0x4D540100
ID_BASE_HELD = 0x4D540200
CODE_TAPS = 0x80200003
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]

ADDR_ID = 0x000
ADDR_LOOP_GAIN = 0x010
ADDR_COUPLING = 0x014
ADDR_BAD_LANE = 0x020
ADDR_BAD_DESCRIPTORS = 0x024
ADDR_LANE_BASE = 0x100
ADDR_LANE_STRIDE = 0x20


class ModelError(Exception):
    pass


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def is_older(a, b):
    return ((a - b) & 0xFFFF) >= 0x8000


# Constant tables

def sine_table():
    cosine = [round(511 * math.cos(2 * math.pi * t / 256)) for t in range(256)]
    sine = [round(511 * math.sin(2 * math.pi * t / 256)) for t in range(256)]
    return cosine, sine


def lagrange_weights(u):
    return [
        -u * (u - 1) * (u - 2) / 6,
        (u + 1) * (u - 1) * (u - 2) / 2,
        -(u + 1) * u * (u - 2) / 2,
        (u + 1) * u * (u - 1) / 6,
    ]


def weight_table():
    table = []
    for mu in range(32):
        weights = lagrange_weights(Fraction(mu, 32))
        table.append([math.floor(256 * h + Fraction(1, 2)) for h in weights])
    return table


COS_TABLE, SIN_TABLE = sine_table()
WEIGHTS = weight_table()


def print_tables(out=sys.stdout):
    out.write("# t C(t) S(t)\n")
    for t in range(256):
        out.write(f"{t:3d} {COS_TABLE[t]:5d} {SIN_TABLE[t]:5d}\n")
    out.write("# mu W-1 W0 W1 W2\n")
    for mu in range(32):
        w = WEIGHTS[mu]
        out.write(f"{mu:2d} {w[0]:5d} {w[1]:5d} {w[2]:5d} {w[3]:5d}\n")


# Lane arithmetic

def cordic(prompt_i, prompt_q):
    if prompt_i < 0:
        x, y, z = -8 * prompt_i, -8 * prompt_q, 0x8000
    else:
        x, y, z = 8 * prompt_i, 8 * prompt_q, 0
    for i, alpha in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + alpha
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - alpha
    return z & 0xFFFF, x >> 3


# Release 1.0 takes a zero prompt through the CORDIC like any other. With y = 0 every
# step takes the y >= 0 branch, so the angle is the sum of the steps, 18,177.
ZERO_PROMPT_ANGLE = sum(CORDIC_ANGLES)


def zero_prompt_angle(previous_angle, hold=False):
    """Angle that the loops use for a sub-block whose prompt is zero in both components.
    With hold, release 1.1's rule: the previous sub-block's angle, or 0 on a packet's first."""
    if not hold:
        return ZERO_PROMPT_ANGLE
    return 0 if previous_angle is None else previous_angle


def delay_error(early, late):
    e = early[0] ** 2 + early[1] ** 2
    l = late[0] ** 2 + late[1] ** 2
    total = l + e
    if total == 0:
        return e, l, 0
    q = total.bit_length() - 1
    return e, l, ((l - e) << 11) >> q


def interpolate(weights, reduced, shift):
    # reduced[o + 2] holds A'_o for o = -2 to 3
    result = []
    for part in range(2):
        total = sum(weights[i + 1] * reduced[i + shift + 2][part] for i in range(-1, 3))
        result.append(total >> 8)
    return tuple(result)


class CodeGenerator:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next_bit(self):
        bit = self.state & 1
        self.state >>= 1
        if bit:
            self.state ^= CODE_TAPS
        return bit


@dataclass
class Seed:
    number: int
    symbol_count: int
    sf_code: int
    code_seed: int
    delay: int
    phase: int
    frequency: int
    amplitude: int
    time: int = 0

    @classmethod
    def from_words(cls, words, time=0):
        return cls(
            number=words[0] & 0xFFFF,
            symbol_count=min((words[0] >> 16) & 0x1FFF, MAX_SYMBOLS),
            sf_code=(words[0] >> 29) & 7,
            code_seed=words[1] & 0xFFFFFFFF,
            delay=words[2] & 0x3FFFFF,
            phase=(words[2] >> 24) & 0xFF,
            frequency=wrap_signed(words[3], 16),
            amplitude=(words[3] >> 16) & 0xFFFF,
            time=time,
        )

    @property
    def spreading_factor(self):
        return 1 << (self.sf_code + 2)


@dataclass
class Window:
    number: int
    declared_beats: int
    time: int = 0
    samples: list = field(default_factory=list)
    cut: bool = False

    @property
    def beats(self):
        return len(self.samples) // 4

    @property
    def is_open(self):
        return not self.cut and self.beats < self.declared_beats

    @property
    def length(self):
        # samples inside the window
        return 4 * (self.beats if self.cut else self.declared_beats)

    def sample(self, index):
        if index < 0 or index >= self.length:
            return (0, 0)
        if index >= len(self.samples):
            raise ModelError(f"window {self.number:#06x} never delivers sample {index}, so the lane waits forever")
        return self.samples[index]


@dataclass
class Run:
    number: int
    count: int
    time: int = 0
    symbols: list = field(default_factory=list)
    words: int = 0
    cut: bool = False

    @property
    def declared_words(self):
        return (self.count + 15) // 16

    @property
    def is_open(self):
        return not self.cut and self.words < self.declared_words

    def symbol(self, index):
        # a symbol beyond the cut gives no reference
        if self.cut and index >= 16 * self.words:
            return None
        if index >= len(self.symbols):
            raise ModelError(f"run {self.number:#06x} never delivers symbol {index}, so the lane waits forever")
        return self.symbols[index]


@dataclass
class Gains:
    delay: int
    frequency: int
    amplitude: int
    coupling: int

    @classmethod
    def from_registers(cls, loop_gain, coupling):
        return cls(loop_gain & 0xF, (loop_gain >> 4) & 0xF, (loop_gain >> 8) & 0xF, wrap_signed(coupling, 16))


def subblock_count(seed, run):
    return (min(seed.symbol_count, run.count) * seed.spreading_factor) // SUBBLOCK_CHIPS


def pack_record(number, n, lane, delay, frequency, psi, amplitude, last):
    beat0 = (number & 0xFFFF) | ((n & 0x3FFF) << 16) | ((lane & 3) << 30) | ((delay & 0xFFFFFFFF) << 32)
    beat1 = (frequency & 0xFFFFFF) | ((psi & 0xFFFF) << 24) | ((amplitude & 0xFFFF) << 40) | (int(last) << 56)
    return beat0, beat1


def unpack_record(beat0, beat1):
    return {
        "packet": beat0 & 0xFFFF,
        "n": (beat0 >> 16) & 0x3FFF,
        "lane": (beat0 >> 30) & 3,
        "d": wrap_signed(beat0 >> 32, 32),
        "f": wrap_signed(beat1, 24),
        "psi": (beat1 >> 24) & 0xFFFF,
        "a": (beat1 >> 40) & 0xFFFF,
        "last": (beat1 >> 56) & 1,
        "zero": beat1 >> 57,
    }


def track_packet(seed, window, run, lane, gains_at, trace=None, zero_prompts=None, zero_prompt_hold=False):
    """Return the records of one packet. gains_at(n) gives the Gains latched at sub-block n.
    The index n of every sub-block with a zero prompt is appended to zero_prompts.
    zero_prompt_hold selects release 1.1's zero-prompt rule instead of release 1.0's."""
    count = subblock_count(seed, run)
    spreading = seed.spreading_factor
    delay = wrap_signed(seed.delay, 32)
    theta = (seed.phase << 16) & 0xFFFFFF
    frequency = wrap_signed(seed.frequency, 24)
    amplitude = seed.amplitude & 0xFFFF
    code = CodeGenerator(seed.code_seed)
    previous_angle = None
    records = []

    if trace:
        trace(f"packet {seed.number:#06x} lane {lane} N {count} SF {spreading} code seed {seed.code_seed:#010x}")
        trace(f"  d0 {delay} theta0 {theta} f0 {frequency} a0 {amplitude} window samples {window.length} "
              f"run symbols {run.count}{' cut at ' + str(16 * run.words) if run.cut else ''}")

    for n in range(count):
        gains = gains_at(n)

        # Place the sub-block
        position = ((2 * SUBBLOCK_CHIPS * n) << 12) + delay
        prompt_index = position >> 12
        mu = (position >> 7) & 31
        first = prompt_index - 2

        # Re-spread the code symbols
        references = []
        for c in range(SUBBLOCK_CHIPS):
            chip = SUBBLOCK_CHIPS * n + c
            sign = 1 - 2 * code.next_bit()
            symbol = run.symbol(chip // spreading)
            if symbol is None:
                references.append((0, 0))
            else:
                references.append((sign * (1 - 2 * (symbol & 1)), sign * (1 - 2 * ((symbol >> 1) & 1))))

        # Derotate and accumulate
        sums = [[0, 0] for _ in range(6)]
        for k in range(SUBBLOCK_SAMPLES):
            x_i, x_q = window.sample(first + k)
            t = ((theta + k * frequency) & 0xFFFFFF) >> 16
            y_i = (x_i * COS_TABLE[t] + x_q * SIN_TABLE[t]) >> 8
            y_q = (x_q * COS_TABLE[t] - x_i * SIN_TABLE[t]) >> 8
            for offset in range(-2, 4):
                if (k - 2 - offset) % 2:
                    continue
                c = (k - 2 - offset) // 2
                if 0 <= c < SUBBLOCK_CHIPS:
                    r_i, r_q = references[c]
                    sums[offset + 2][0] += r_i * y_i + r_q * y_q
                    sums[offset + 2][1] += r_i * y_q - r_q * y_i
        reduced = [(s[0] >> 6, s[1] >> 6) for s in sums]

        # Interpolate prompt, early and late
        weights = WEIGHTS[mu]
        prompt = interpolate(weights, reduced, 0)
        early = interpolate(weights, reduced, -1)
        late = interpolate(weights, reduced, 1)

        # Discriminate
        early_power, late_power, epsilon = delay_error(early, late)
        angle, magnitude = cordic(*prompt)
        if prompt == (0, 0):
            angle = zero_prompt_angle(previous_angle, zero_prompt_hold)
            if zero_prompts is not None:
                zero_prompts.append(n)

        # Update the loops
        delta_phi = 0 if previous_angle is None else wrap_signed(angle - previous_angle, 16)
        next_frequency = wrap_signed(frequency + ((2 * delta_phi) >> gains.frequency), 24)
        steer = (frequency * gains.coupling) >> 16
        delta_d = max(-DELTA_D_LIMIT, min(DELTA_D_LIMIT, (epsilon >> gains.delay) + steer))
        next_delay = wrap_signed(delay + delta_d, 32)
        next_amplitude = (amplitude + ((magnitude - amplitude) >> gains.amplitude)) & 0xFFFF
        next_theta = (theta + 128 * frequency) & 0xFFFFFF
        psi = ((theta >> 8) + angle) & 0xFFFF

        last = n == count - 1
        records.append(pack_record(seed.number, n, lane, next_delay, next_frequency, psi, next_amplitude, last))

        if trace:
            trace(f" n {n}: p {position} P {prompt_index} mu {mu} first {first} "
                  f"gains kd {gains.delay} kf {gains.frequency} ka {gains.amplitude} kappa {gains.coupling}")
            trace("   A  " + " ".join(f"{o:+d}:({s[0]},{s[1]})" for o, s in zip(range(-2, 4), sums)))
            trace("   A' " + " ".join(f"{o:+d}:({s[0]},{s[1]})" for o, s in zip(range(-2, 4), reduced)))
            trace(f"   W {weights} Pr {prompt} Ea {early} La {late}")
            trace(f"   e {early_power} l {late_power} epsilon {epsilon} angle {angle} magnitude {magnitude}")
            trace(f"   delta_phi {delta_phi} g {steer} delta_d {delta_d}")
            trace(f"   d {next_delay} f {next_frequency} a {next_amplitude} theta {next_theta} psi {psi}"
                  f"{' last' if last else ''}")
            trace(f"   record {records[-1][0]:016x} {records[-1][1]:016x}")

        previous_angle = angle
        delay, frequency, amplitude, theta = next_delay, next_frequency, next_amplitude, next_theta

    return records


# Block level

PORTS = ("dsc", "smp", "sym")


@dataclass
class Line:
    data: int = 0
    lane: int = 0
    flag: int = 0
    idle: int = 0
    reset: bool = False


@dataclass
class Access:
    address: int
    data: int = 0
    write: bool = False
    after: bool = False
    triggered: bool = False
    lane: int = 0
    record: int = 0


@dataclass
class LaneState:
    seeds: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    runs: list = field(default_factory=list)
    open_window: Window = None
    open_run: Run = None
    descriptor: list = field(default_factory=list)
    dropping: bool = False
    records: list = field(default_factory=list)
    packets_done: int = 0
    seeds_discarded: int = 0
    windows_discarded: int = 0
    runs_discarded: int = 0
    seed_overflows: int = 0
    stray_beats: int = 0
    stray_words: int = 0
    most_seeds: int = 0
    started: list = field(default_factory=list)
    zero_prompts: list = field(default_factory=list)
    held: bool = False


class Block:
    def __init__(self, lanes=2, loop_gain=RESET_LOOP_GAIN, coupling=0, changes=(), trace=None,
                 zero_prompt_hold=False, held_flag=False):
        self.lane_count = lanes
        self.lanes = [LaneState() for _ in range(lanes)]
        self.loop_gain = loop_gain & 0xFFF
        self.coupling = coupling & 0xFFFF
        self.bad_lane = {"smp": 0, "sym": 0, "dsc": 0}
        self.bad_descriptors = 0
        # changes: (lane, first record, address, value) from triggered writes
        self.changes = sorted(changes, key=lambda change: change[1])
        self.trace = trace
        self.zero_prompt_hold = zero_prompt_hold
        self.held_flag = held_flag

    # Gains seen by a lane at its record index
    def gains_for(self, lane, record_index):
        loop_gain, coupling = self.loop_gain, self.coupling
        for change_lane, first, address, value in self.changes:
            if change_lane != lane:
                raise ModelError("a triggered write must not meet traffic on another lane")
            if record_index >= first:
                if address == ADDR_LOOP_GAIN:
                    loop_gain = value & 0xFFF
                else:
                    coupling = value & 0xFFFF
        return Gains.from_registers(loop_gain, coupling)

    def final_registers(self):
        loop_gain, coupling = self.loop_gain, self.coupling
        for _, _, address, value in self.changes:
            if address == ADDR_LOOP_GAIN:
                loop_gain = value & 0xFFF
            else:
                coupling = value & 0xFFFF
        return loop_gain, coupling

    # Per-port handling of one line
    def take(self, port, line, time):
        if line.lane >= self.lane_count:
            self.bad_lane[port] = (self.bad_lane[port] + 1) & 0xFF
            return
        lane = self.lanes[line.lane]
        if port == "smp":
            self.take_sample_beat(line.lane, lane, line, time)
        elif port == "sym":
            self.take_symbol_word(line.lane, lane, line, time)
        else:
            self.take_descriptor_word(line.lane, lane, line, time)

    def take_sample_beat(self, index, lane, line, time):
        if line.flag:
            if lane.open_window is not None and lane.open_window.is_open:
                lane.open_window.cut = True
            window = Window(number=line.data & 0xFFFF, declared_beats=(line.data >> 16) & 0xFFFFFFFF, time=time)
            lane.open_window = window
            lane.windows.append(window)
            self.pair(index)
            return
        window = lane.open_window
        if window is None or not window.is_open:
            lane.stray_beats = (lane.stray_beats + 1) & 0xFF
            return
        for i in range(4):
            window.samples.append((wrap_signed(line.data >> (16 * i), 8), wrap_signed(line.data >> (16 * i + 8), 8)))

    def take_symbol_word(self, index, lane, line, time):
        if line.flag:
            if lane.open_run is not None and lane.open_run.is_open:
                lane.open_run.cut = True
            run = Run(number=line.data & 0xFFFF, count=min((line.data >> 16) & 0x1FFF, MAX_SYMBOLS), time=time)
            lane.open_run = run
            lane.runs.append(run)
            self.pair(index)
            return
        run = lane.open_run
        if run is None or not run.is_open:
            lane.stray_words = (lane.stray_words + 1) & 0xFF
            return
        run.words += 1
        for j in range(16):
            run.symbols.append((line.data >> (2 * j)) & 3)

    def take_descriptor_word(self, index, lane, line, time):
        if lane.dropping:
            if line.flag:
                lane.dropping = False
            return
        lane.descriptor.append(line.data & 0xFFFFFFFF)
        if len(lane.descriptor) < 4:
            if line.flag:
                self.bad_descriptors = (self.bad_descriptors + 1) & 0xFFFF
                lane.descriptor = []
            return
        words, lane.descriptor = lane.descriptor, []
        if not line.flag:
            self.bad_descriptors = (self.bad_descriptors + 1) & 0xFFFF
            lane.dropping = True
            return
        seed = Seed.from_words(words, time)
        if seed.sf_code == 7:
            self.bad_descriptors = (self.bad_descriptors + 1) & 0xFFFF
            return
        if len(lane.seeds) >= REGION_SEEDS:
            lane.seed_overflows = (lane.seed_overflows + 1) & 0xFFFF
            return
        lane.seeds.append(seed)
        lane.most_seeds = max(lane.most_seeds, len(lane.seeds))
        self.pair(index)

    # Apply the pairing rules. Tracking takes no time here, which changes no outcome except region space.
    def pair(self, index):
        lane = self.lanes[index]
        while lane.seeds:
            seed = lane.seeds[0]
            window = lane.windows[0] if lane.windows else None
            run = lane.runs[0] if lane.runs else None
            if window is not None and is_older(window.number, seed.number):
                lane.windows.pop(0)
                lane.windows_discarded = (lane.windows_discarded + 1) & 0xFFFF
                continue
            if run is not None and is_older(run.number, seed.number):
                lane.runs.pop(0)
                lane.runs_discarded = (lane.runs_discarded + 1) & 0xFFFF
                continue
            if (window is not None and window.number != seed.number) or (run is not None and run.number != seed.number):
                lane.seeds.pop(0)
                lane.seeds_discarded = (lane.seeds_discarded + 1) & 0xFFFF
                continue
            if window is None or run is None:
                return
            lane.seeds.pop(0)
            lane.windows.pop(0)
            lane.runs.pop(0)
            lane.started.append((seed, window, run))
            lane.packets_done = (lane.packets_done + 1) & 0xFFFF

    # Track the started packets once every stream has been taken
    def track(self, trace_lane=None, trace_packet=None, trace=print):
        for index, lane in enumerate(self.lanes):
            for seed, window, run in lane.started:
                base = len(lane.records)
                tracer = trace if index == trace_lane and seed.number == trace_packet else None
                zero_prompts = []
                lane.records.extend(track_packet(
                    seed, window, run, index, lambda n: self.gains_for(index, base + n), tracer, zero_prompts,
                    self.zero_prompt_hold))
                lane.zero_prompts.extend(base + n for n in zero_prompts)
                lane.held = lane.held or bool(zero_prompts)

    def registers(self):
        values = {
            ADDR_ID: (ID_BASE_HELD if self.held_flag else ID_BASE) + self.lane_count,
            ADDR_BAD_LANE: self.bad_lane["smp"] | (self.bad_lane["sym"] << 8) | (self.bad_lane["dsc"] << 16),
            ADDR_BAD_DESCRIPTORS: self.bad_descriptors,
        }
        values[ADDR_LOOP_GAIN], values[ADDR_COUPLING] = self.final_registers()
        for k, lane in enumerate(self.lanes):
            base = ADDR_LANE_BASE + ADDR_LANE_STRIDE * k
            values[base] = lane.packets_done | (lane.seeds_discarded << 16)
            values[base + 4] = lane.windows_discarded | (lane.runs_discarded << 16)
            values[base + 8] = lane.seed_overflows | (lane.stray_beats << 16) | (lane.stray_words << 24)
        return values


def nominal_times(lines):
    time = 0
    times = []
    for line in lines:
        time += 1 + line.idle
        times.append(time)
    return times


def run_phase(streams, lanes=2, loop_gain=RESET_LOOP_GAIN, coupling=0, changes=(), order="nominal",
              trace_lane=None, trace_packet=None, trace=print, zero_prompt_hold=False, held_flag=False):
    """streams maps 'smp', 'dsc', 'sym' to lists of Line. Returns the Block after tracking."""
    block = Block(lanes, loop_gain, coupling, changes, zero_prompt_hold=zero_prompt_hold, held_flag=held_flag)
    events = []
    rank = {"dsc_first": {"dsc": 0, "smp": 1, "sym": 1},
            "dsc_last": {"dsc": 1, "smp": 0, "sym": 0},
            "smp_last": {"dsc": 0, "smp": 1, "sym": 0},
            "sym_last": {"dsc": 0, "smp": 0, "sym": 1},
            "nominal": {"dsc": 0, "smp": 0, "sym": 0}}[order]
    for port_index, port in enumerate(PORTS):
        lines = streams.get(port, [])
        for position, (line, time) in enumerate(zip(lines, nominal_times(lines))):
            events.append((rank[port], time, port_index, position, port, line))
    events.sort(key=lambda event: event[:4])
    for _, time, _, _, port, line in events:
        block.take(port, line, time)
    block.track(trace_lane, trace_packet, trace)
    return block


def split_phases(lines):
    phases = [[]]
    for line in lines:
        if line.reset:
            phases.append([])
        else:
            phases[-1].append(line)
    return phases


def run_case(streams, accesses, lanes=2, order="nominal", trace_lane=None, trace_packet=None, trace=print,
             zero_prompt_hold=False, held_flag=False):
    """Return (records per phase per lane, expected register values after the case, blocks)."""
    split = {port: split_phases(streams.get(port, [])) for port in PORTS}
    phase_count = max(len(phases) for phases in split.values())
    if phase_count > 2:
        raise ModelError("more than one reset marker")
    loop_gain, coupling = RESET_LOOP_GAIN, 0
    for access in accesses:
        if access.write and not access.after and not access.triggered:
            if access.address == ADDR_LOOP_GAIN:
                loop_gain = access.data & 0xFFF
            elif access.address == ADDR_COUPLING:
                coupling = access.data & 0xFFFF
    changes = [(a.lane, a.record + 2, a.address, a.data) for a in accesses
               if a.triggered and a.write and a.address in (ADDR_LOOP_GAIN, ADDR_COUPLING)]
    blocks = []
    for phase in range(phase_count):
        phase_streams = {port: (split[port][phase] if phase < len(split[port]) else []) for port in PORTS}
        if phase > 0:
            loop_gain, coupling = RESET_LOOP_GAIN, 0
        blocks.append(run_phase(phase_streams, lanes, loop_gain, coupling,
                                changes if phase == phase_count - 1 else (), order,
                                trace_lane if phase == phase_count - 1 else None, trace_packet, trace,
                                zero_prompt_hold, held_flag))
    records = [[lane.records for lane in block.lanes] for block in blocks]
    return records, blocks[-1].registers(), blocks


# Case files

WIDTHS = {"smp": 20, "dsc": 12, "sym": 12, "rec": 36, "apb": 16}
HEADER = "// generated by model/gen_cases.py, do not edit"


def encode_line(port, line):
    if port == "smp":
        return line.data | (line.lane << 64) | (line.flag << 66) | (int(line.reset) << 68) | (line.idle << 72)
    return line.data | (line.lane << 32) | (line.flag << 34) | (int(line.reset) << 36) | (line.idle << 40)


def end_word(port):
    return {"smp": 1 << 67, "dsc": 1 << 35, "sym": 1 << 35, "rec": 1 << 143, "apb": 1 << 46}[port]


def encode_access(access):
    return (access.data & 0xFFFFFFFF) | (access.address << 32) | (int(access.write) << 44) \
        | (int(access.after) << 45) | (int(access.triggered) << 47) | (access.lane << 48) | (access.record << 50)


def write_hex(path, port, words):
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        for word in words:
            out.write(f"{word:0{WIDTHS[port]}x}\n")
        out.write(f"{end_word(port):0{WIDTHS[port]}x}\n")


def read_hex(path):
    words = []
    for text in Path(path).read_text().splitlines():
        text = text.split("//")[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def decode_stream(port, words):
    lines = []
    for word in words:
        if port == "smp":
            end, reset = (word >> 67) & 1, (word >> 68) & 1
            line = Line(word & ((1 << 64) - 1), (word >> 64) & 3, (word >> 66) & 1, (word >> 72) & 0xFF, bool(reset))
        else:
            end, reset = (word >> 35) & 1, (word >> 36) & 1
            line = Line(word & 0xFFFFFFFF, (word >> 32) & 3, (word >> 34) & 1, (word >> 40) & 0xFF, bool(reset))
        if end:
            return lines
        lines.append(line)
    raise ModelError(f"{port}.hex has no end line")


def decode_records(words):
    phases = [[]]
    for word in words:
        if (word >> 143) & 1:
            return phases
        if (word >> 130) & 1:
            phases.append([])
            continue
        phases[-1].append((word & ((1 << 64) - 1), (word >> 64) & ((1 << 64) - 1), (word >> 128) & 3))
    raise ModelError("rec.hex has no end line")


def decode_zero_prompts(words):
    """Per phase, the (lane, record index within the lane) of every record marked as a zero prompt."""
    phases = [[]]
    counts = [0] * 4
    for word in words:
        if (word >> 143) & 1:
            return phases
        if (word >> 130) & 1:
            phases.append([])
            counts = [0] * 4
            continue
        lane = (word >> 128) & 3
        if (word >> 131) & 1:
            phases[-1].append((lane, counts[lane]))
        counts[lane] += 1
    raise ModelError("rec.hex has no end line")


def decode_accesses(words):
    accesses = []
    for word in words:
        if (word >> 46) & 1:
            return accesses
        accesses.append(Access(address=(word >> 32) & 0xFFF, data=word & 0xFFFFFFFF, write=bool((word >> 44) & 1),
                               after=bool((word >> 45) & 1), triggered=bool((word >> 47) & 1),
                               lane=(word >> 48) & 3, record=(word >> 50) & 0x3FFF))
    raise ModelError("apb.hex has no end line")


def load_case(folder):
    folder = Path(folder)
    streams = {port: decode_stream(port, read_hex(folder / f"{port}.hex")) for port in PORTS}
    return streams, decode_records(read_hex(folder / "rec.hex")), decode_accesses(read_hex(folder / "apb.hex"))


def compare_records(expected, actual, lanes):
    """Compare per-lane record lists. Each list holds (beat0, beat1, lane). Return mismatch messages."""
    problems = []
    for lane in range(lanes):
        want = [(b0, b1) for b0, b1, k in expected if k == lane]
        got = [(b0, b1) for b0, b1, k in actual if k == lane]
        for index, (w, g) in enumerate(zip(want, got)):
            if w != g:
                problems.append(f"lane {lane} record {index}: expected {w[1]:016x}_{w[0]:016x} got {g[1]:016x}_{g[0]:016x}")
        if len(want) != len(got):
            problems.append(f"lane {lane}: expected {len(want)} records, got {len(got)}")
    return problems


def flatten(records_per_lane):
    return [(b0, b1, lane) for lane, records in enumerate(records_per_lane) for b0, b1 in records]


def check_case(folder, lanes=2, trace_lane=None, trace_packet=None, zero_prompt_hold=False, held_flag=False):
    streams, expected, accesses = load_case(folder)
    records, registers, blocks = run_case(streams, accesses, lanes, trace_lane=trace_lane, trace_packet=trace_packet,
                                          zero_prompt_hold=zero_prompt_hold, held_flag=held_flag)
    problems = []
    if len(expected) != len(records):
        problems.append(f"rec.hex has {len(expected)} phases, the streams {len(records)}")
    for phase, (want, got) in enumerate(zip(expected, records)):
        problems += [f"phase {phase}: {p}" for p in compare_records(want, flatten(got), lanes)]

    # Zero-prompt marks
    marked = decode_zero_prompts(read_hex(Path(folder) / "rec.hex"))
    for phase, (want, block) in enumerate(zip(marked, blocks)):
        got = sorted((lane, index) for lane, state in enumerate(block.lanes) for index in state.zero_prompts)
        if sorted(want) != got:
            problems.append(f"phase {phase}: rec.hex marks zero prompts at {sorted(want)}, the model has {got}")
    for access in accesses:
        if access.address == ADDR_ID and not access.write and access.data != registers[ADDR_ID]:
            problems.append(f"read of ID: file {access.data:#010x}, model {registers[ADDR_ID]:#010x}")
        if access.after and not access.write:
            value = registers.get(access.address)
            if value is None:
                problems.append(f"read of {access.address:#05x} has no model value")
            elif value != access.data:
                problems.append(f"read of {access.address:#05x}: file {access.data:#010x}, model {value:#010x}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Moresca-TRK reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("tables", help="print the sine table and the weight table")
    check = commands.add_parser("check", help="recompute a case folder and compare it with its files")
    check.add_argument("folder")
    check.add_argument("--lanes", type=int, default=2, help="NUM_LANES of the bench (default 2)")
    check.add_argument("--trace", nargs=2, metavar=("LANE", "PACKET"),
                       help="print every intermediate value of one packet (number in hex or decimal)")
    check.add_argument("--zero-prompt-hold", action="store_true",
                       help="apply release 1.1's zero-prompt rule (default: release 1.0's)")
    check.add_argument("--held-flag", action="store_true",
                       help="apply release 2.1's ID version 0x02 (with release 1.1's zero-prompt rule)")
    arguments = parser.parse_args()

    if arguments.command == "tables":
        print_tables()
        return 0

    trace_lane = trace_packet = None
    if arguments.trace:
        trace_lane, trace_packet = int(arguments.trace[0]), int(arguments.trace[1], 0)
    if arguments.held_flag and not arguments.zero_prompt_hold:
        print("release 2.1 builds on release 1.1, so give --zero-prompt-hold with --held-flag")
        return 1
    problems = check_case(arguments.folder, arguments.lanes, trace_lane, trace_packet, arguments.zero_prompt_hold,
                          arguments.held_flag)
    for problem in problems:
        print(problem)
    print(f"{arguments.folder}: {'MISMATCH' if problems else 'match'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
