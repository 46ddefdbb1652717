#!/usr/bin/env python3
# Reference model self-test

import math
import shutil
import sys
import tempfile
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases  # noqa: E402
import trk_model as model  # noqa: E402

RESULTS = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        RESULTS["passed"] += 1
        print(f"PASS {name}")
    else:
        RESULTS["failed"] += 1
        print(f"FAIL {name} {detail}")


# Tables

def test_tables():
    worst = 0.0
    for t in range(256):
        for value, exact in ((model.COS_TABLE[t], 511 * math.cos(2 * math.pi * t / 256)),
                             (model.SIN_TABLE[t], 511 * math.sin(2 * math.pi * t / 256))):
            worst = max(worst, abs(value - exact))
    check("sine table within half an LSB of 511 cos and 511 sin", worst <= 0.5, f"worst {worst}")
    check("sine table corners", (model.COS_TABLE[0], model.SIN_TABLE[64], model.COS_TABLE[128], model.SIN_TABLE[192])
          == (511, 511, -511, -511))

    check("weights for mu = 0 are (0, 256, 0, 0)", model.WEIGHTS[0] == [0, 256, 0, 0], str(model.WEIGHTS[0]))
    exact = True
    for mu in range(32):
        u = Fraction(mu, 32)
        for i, h in enumerate(model.lagrange_weights(u)):
            scaled = 256 * h
            if not (scaled - Fraction(1, 2) < model.WEIGHTS[mu][i] <= scaled + Fraction(1, 2)):
                exact = False
    check("weights are 256 h rounded half up, exactly", exact)
    sums = {sum(row) for row in model.WEIGHTS}
    check("weight rows sum to 256 within one", sums <= {255, 256, 257}, str(sums))
    check("weights for mu = 16 are symmetric", model.WEIGHTS[16] == [-16, 144, 144, -16], str(model.WEIGHTS[16]))

    angles = [round(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(12)]
    check("CORDIC angle steps match the arctangent", angles == model.CORDIC_ANGLES, str(angles))


def test_cordic():
    # allow the last step plus about three LSB of truncation on the vector 8 |Pr|
    misses = []
    worst_gain = 0.0
    for magnitude in (24, 100, 700, 2000):
        tolerance = 8 + 3 * 65536 / (2 * math.pi) / (8 * magnitude)
        worst_angle = 0.0
        for step in range(256):
            theta = 2 * math.pi * (step + 0.37) / 256
            prompt_i = int(round(magnitude * math.cos(theta)))
            prompt_q = int(round(magnitude * math.sin(theta)))
            angle, size = model.cordic(prompt_i, prompt_q)
            exact = math.atan2(prompt_q, prompt_i) / (2 * math.pi) * 65536
            error = (angle - exact + 32768) % 65536 - 32768
            worst_angle = max(worst_angle, abs(error))
            worst_gain = max(worst_gain, abs(size / (gen_cases.CORDIC_GAIN * math.hypot(prompt_i, prompt_q)) - 1))
        print(f"     |Pr| {magnitude}: worst angle error {worst_angle:.1f} of {tolerance:.1f} allowed")
        if worst_angle > tolerance:
            misses.append(magnitude)
    check("CORDIC angle against atan2 within its resolution", not misses, f"missed at |Pr| {misses}")
    check("CORDIC magnitude within 2% of 1.647 |Pr|", worst_gain <= 0.02, f"worst {worst_gain:.4f}")
    angle, size = model.cordic(0, 0)
    check("CORDIC of a zero prompt takes the y >= 0 branch every step",
          (angle, size) == (sum(model.CORDIC_ANGLES) & 0xFFFF, 0), f"{angle} {size}")
    angle, _ = model.cordic(-100, 0)
    check("CORDIC of a negative real prompt gives half a turn within 8", abs(angle - 0x8000) <= 8, str(angle))


def test_discriminator():
    check("epsilon is 0 for no power", model.delay_error((0, 0), (0, 0))[2] == 0)
    _, _, epsilon = model.delay_error((0, 0), (30, 40))
    check("epsilon for late power only", epsilon == (2500 << 11) >> 11, str(epsilon))
    bound = True
    rng = np.random.default_rng(7)
    for _ in range(2000):
        early = tuple(int(v) for v in rng.integers(-1500, 1500, 2))
        late = tuple(int(v) for v in rng.integers(-1500, 1500, 2))
        if abs(model.delay_error(early, late)[2]) >= 4096:
            bound = False
    check("|epsilon| stays below one sample", bound)


def test_code():
    code = model.CodeGenerator(1)
    bits = [code.next_bit() for _ in range(4)]
    check("code register: seed 1 gives 1, 1, 0, 1", bits == [1, 1, 0, 1], str(bits))
    code = model.CodeGenerator(0)
    check("code register: seed 0 stays zero", [code.next_bit() for _ in range(64)] == [0] * 64)


def test_record_fields():
    beat0, beat1 = model.pack_record(0xBEEF, 0x3FFF, 2, -5, -1, 0x1234, 0xABCD, True)
    fields = model.unpack_record(beat0, beat1)
    check("record fields pack and unpack",
          (fields["packet"], fields["n"], fields["lane"], fields["d"], fields["f"], fields["psi"], fields["a"],
           fields["last"], fields["zero"]) == (0xBEEF, 0x3FFF, 2, -5, -1, 0x1234, 0xABCD, 1, 0), str(fields))


# Tracking of a clean signal at the default gains

def tracked(delay_error, frequency_error, frequency, coupling=0):
    rng = np.random.default_rng([17, abs(int(frequency))])
    spec = gen_cases.Packet(lane=0, number=0x55, sf_code=1, symbols=320, delay=9.4, frequency=frequency,
                            delay_error=delay_error, frequency_error=frequency_error, phase=0.2, noise=0.5)
    built = gen_cases.Built(spec, coupling, rng)
    streams = {"dsc": built.descriptor_lines(), "smp": built.window, "sym": built.run}
    accesses = [model.Access(model.ADDR_COUPLING, coupling & 0xFFFF, write=True)]
    records, _, _ = model.run_case(streams, accesses)
    return built.errors(records[0][0])


def test_tracking():
    for delay_error, frequency_error, frequency, coupling in ((0.4, 150.0, 2500.0, 0), (-0.35, -120.0, -3000.0, 1200)):
        errors = tracked(delay_error, frequency_error, frequency, coupling)
        final_delay = max(abs(e[0]) for e in errors[-5:])
        final_frequency = max(abs(e[1]) for e in errors[-5:])
        label = f"seed errors {delay_error:+} samples, {frequency_error:+} in f, kappa {coupling}"
        check(f"{len(errors)} sub-blocks tracked", len(errors) == 40, str(len(errors)))
        check(f"delay error shrinks below 0.06 samples ({label})",
              final_delay < 0.06 and final_delay < abs(delay_error) / 4, f"last {final_delay:.3f}")
        check(f"frequency error shrinks below a third ({label})",
              final_frequency < abs(frequency_error) / 3, f"last {final_frequency:.1f}")


# Block-level rules on small hand-made sequences

def descriptor(lane, number, symbols=0, sf_code=0, length=4):
    words = [number | (symbols << 16) | (sf_code << 29), 0x1234567, 0x10_2000, 0x0100_0000]
    words = (words + [0xDEAD, 0xBEEF])[:length]
    return [model.Line(word, lane, int(i == length - 1)) for i, word in enumerate(words)]


def window(lane, number, beats=1):
    return [model.Line(number | (beats << 16), lane, 1)] + [model.Line(0x0101010101010101, lane, 0)] * beats


def run(lane, number, symbols=16):
    return [model.Line(number | (symbols << 16), lane, 1)] + [model.Line(0, lane, 0)] * ((symbols + 15) // 16)


def block_of(dsc, smp, sym, order="nominal"):
    return model.run_phase({"dsc": dsc, "smp": smp, "sym": sym}, order=order)


def counters(block, lane=0):
    state = block.lanes[lane]
    return (state.packets_done, state.seeds_discarded, state.windows_discarded, state.runs_discarded)


def all_orders_agree(dsc, smp, sym, lane=0):
    results = {counters(block_of(dsc, smp, sym, order), lane)
               for order in ("nominal", "dsc_first", "dsc_last", "smp_last", "sym_last")}
    return len(results) == 1, results


def test_pairing():
    numbers = [5, 6, 7]
    dsc = sum((descriptor(0, n) for n in numbers), [])
    smp = sum((window(0, n) for n in numbers), [])
    sym = sum((run(0, n) for n in (6, 7)), [])
    block = block_of(dsc, smp, sym)
    check("missing run 5: seed 5 and window 5 discarded, 6 and 7 done", counters(block) == (2, 1, 1, 0),
          str(counters(block)))
    agree, results = all_orders_agree(dsc, smp, sym)
    check("missing run: outcome independent of port order", agree, str(results))

    dsc = sum((descriptor(0, n) for n in numbers), [])
    smp = sum((window(0, n) for n in (6, 7)), [])
    sym = sum((run(0, n) for n in numbers), [])
    check("missing window 5: seed 5 and run 5 discarded", counters(block_of(dsc, smp, sym)) == (2, 1, 0, 1))
    agree, results = all_orders_agree(dsc, smp, sym)
    check("missing window: outcome independent of port order", agree, str(results))

    dsc = sum((descriptor(0, n) for n in (6, 7)), [])
    smp = sum((window(0, n) for n in numbers), [])
    sym = sum((run(0, n) for n in numbers), [])
    check("lost seed 5: window 5 and run 5 discarded", counters(block_of(dsc, smp, sym)) == (2, 0, 1, 1))
    agree, results = all_orders_agree(dsc, smp, sym)
    check("lost seed: outcome independent of port order", agree, str(results))

    dsc = sum((descriptor(0, n) for n in (0x0000, 0x0001)), [])
    smp = sum((window(0, n) for n in (0xFFFF, 0x0000, 0x0001)), [])
    sym = sum((run(0, n) for n in (0xFFFF, 0x0000, 0x0001)), [])
    check("window and run 0xFFFF are older than seed 0x0000", counters(block_of(dsc, smp, sym)) == (2, 0, 1, 1))

    block = block_of([], window(0, 3) + window(0, 4), run(0, 3))
    check("without a seed nothing is discarded", counters(block) == (0, 0, 0, 0) and len(block.lanes[0].windows) == 2)

    block = block_of(descriptor(0, 9), window(0, 8), run(0, 9))
    check("an older window is discarded, the packet then waits for its window",
          counters(block) == (0, 0, 1, 0) and len(block.lanes[0].seeds) == 1)


def test_streams():
    smp = [model.Line(1, 0, 0), model.Line(2, 0, 0)] + window(0, 5, 2) + [model.Line(3, 0, 0)]
    sym = [model.Line(1, 0, 0)] + run(0, 5, 20) + [model.Line(3, 0, 0)]
    block = block_of(descriptor(0, 5, 20), smp, sym)
    lane = block.lanes[0]
    check("stray beats before the first header and after a full window", lane.stray_beats == 3, str(lane.stray_beats))
    check("stray words before the first header and after a full run", lane.stray_words == 2, str(lane.stray_words))

    cut_window = [model.Line(5 | (10 << 16), 0, 1)] + [model.Line(0x0202020202020202, 0, 0)] * 3 + window(0, 6)
    cut_run = [model.Line(5 | (64 << 16), 0, 1), model.Line(0, 0, 0)] + run(0, 6)
    block = block_of(descriptor(0, 5, 64) + descriptor(0, 6), cut_window, cut_run)
    started = block.lanes[0].started
    check("a window cut by a header keeps the beats received",
          started and started[0][1].cut and started[0][1].length == 12 and started[0][1].sample(12) == (0, 0))
    check("a run cut by a header keeps 16 symbols a word and reads no reference beyond",
          started and started[0][2].cut and started[0][2].symbol(15) == 0 and started[0][2].symbol(16) is None)
    check("N comes from the run header count after a cut",
          started and model.subblock_count(started[0][0], started[0][2]) == 4)
    check("a packet with N = 0 counts as done and sends no record",
          block.lanes[0].packets_done == 2 and len(block.lanes[0].records) == 4 and
          all(model.unpack_record(*r)["packet"] == 5 for r in block.lanes[0].records))

    dsc = descriptor(0, 1, length=3) + descriptor(0, 2, length=5) + descriptor(0, 3, sf_code=7) + descriptor(0, 4)
    block = block_of(dsc, [], [])
    check("3-word, 5-word and code-7 descriptors each count once",
          block.bad_descriptors == 3 and [s.number for s in block.lanes[0].seeds] == [4],
          f"{block.bad_descriptors} {[s.number for s in block.lanes[0].seeds]}")
    dsc = descriptor(0, 1, length=1) + descriptor(0, 2)
    block = block_of(dsc, [], [])
    check("a 1-word descriptor counts once and the next one is kept",
          block.bad_descriptors == 1 and [s.number for s in block.lanes[0].seeds] == [2])

    dsc = sum((descriptor(1, n) for n in range(33)), [])
    block = block_of(dsc, [], [])
    check("the 33rd seed of a region overflows", block.lanes[1].seed_overflows == 1 and len(block.lanes[1].seeds) == 32)

    block = block_of(descriptor(2, 1) + descriptor(3, 1), window(2, 1, 2) + window(3, 1), run(2, 1) + run(3, 1))
    check("unbuilt lane tags 2 and 3 are counted per port", block.bad_lane == {"dsc": 8, "smp": 5, "sym": 4},
          str(block.bad_lane))
    check("unbuilt lane tags reach no built lane",
          all(not lane.seeds and not lane.windows and not lane.runs for lane in block.lanes))

    block = block_of(descriptor(0, 1, symbols=5000, sf_code=6), [], [])
    check("symbol counts above 4,096 are taken as 4,096", block.lanes[0].seeds[0].symbol_count == 4096)


def test_zero_window():
    seed = model.Seed(number=1, symbol_count=64, sf_code=0, code_seed=3, delay=0, phase=0, frequency=100, amplitude=500)
    empty = model.Window(number=1, declared_beats=0)
    symbols = model.Run(number=1, count=64, symbols=[0] * 64, words=4)
    records = model.track_packet(seed, empty, symbols, 0, lambda n: model.Gains(2, 4, 3, 0))
    first = model.unpack_record(*records[0])
    check("an empty window gives epsilon 0, magnitude 0 and the amplitude decays",
          first["d"] == 0 and first["a"] == 500 + ((0 - 500) >> 3), str(first))
    check("only the last record of a packet has its last bit set",
          [model.unpack_record(*r)["last"] for r in records] == [0, 0, 0, 1])

    loud = model.Seed(number=2, symbol_count=64, sf_code=0, code_seed=3, delay=0, phase=0, frequency=0,
                      amplitude=0xFFFF)
    records = model.track_packet(loud, empty, symbols, 0, lambda n: model.Gains(2, 4, 3, 0))
    amplitudes = [model.unpack_record(*r)["a"] for r in records]
    check("an amplitude seed of 0xFFFF is unsigned and decays by an eighth a sub-block",
          amplitudes[:2] == [0xFFFF - 0x2000, 0xFFFF - 0x2000 - 0x1C00], str(amplitudes))


def empty_window_packet():
    """A seed, an empty window and a run: every sub-block reads zero samples."""
    seed = model.Seed(number=3, symbol_count=64, sf_code=0, code_seed=5, delay=0, phase=0x40, frequency=-300,
                      amplitude=900)
    empty = model.Window(number=3, declared_beats=0)
    symbols = model.Run(number=3, count=64, symbols=[1] * 64, words=4)
    return seed, empty, symbols


def zero_prompt_case():
    """The committed zero_prompt case folder, or None when it is missing."""
    folder = gen_cases.CASES_DIR / "zero_prompt"
    if not (folder / "rec.hex").exists():
        check("case folder tests/cases/zero_prompt exists", False)
        return None
    return folder


def test_zero_prompt():
    check("release 1.0 gives a zero prompt the angle 18,177, the sum of the CORDIC steps",
          model.zero_prompt_angle(0x1234) == 18177 == sum(model.CORDIC_ANGLES) and model.cordic(0, 0)[0] == 18177)

    # Samples outside the window read as zero, so every sub-block of an empty window has a zero prompt
    seed, empty, symbols = empty_window_packet()
    zero_prompts = []
    records = model.track_packet(seed, empty, symbols, 0, lambda n: model.Gains(2, 4, 3, 0), zero_prompts=zero_prompts)
    fields = [model.unpack_record(*record) for record in records]
    check("the model marks every sub-block of an empty window as a zero prompt", zero_prompts == [0, 1, 2, 3],
          str(zero_prompts))
    check("psi of a zero-prompt sub-block is (theta >>> 8) + 18,177",
          fields[0]["psi"] == ((0x40 << 8) + 18177) & 0xFFFF, f"{fields[0]['psi']:#06x}")
    check("f holds over zero-prompt sub-blocks that follow each other",
          [field["f"] for field in fields] == [-300] * 4, str([field["f"] for field in fields]))

    # Mid-packet zero prompt of the committed case: f jumps by twice the change of angle over 2^kf, then back
    folder = zero_prompt_case()
    if folder is None:
        return
    streams, expected, accesses = model.load_case(folder)
    _, _, blocks = model.run_case(streams, accesses)
    lane = blocks[0].lanes[0]
    index = gen_cases.ZERO_PROMPT_SUBBLOCK
    check("the zero_prompt case has exactly one zero prompt, in mid-packet",
          lane.zero_prompts == [index] and 0 < index < len(lane.records) - 1, str(lane.zero_prompts))
    jump, back = gen_cases.frequency_jumps(lane.records, index)
    check("f jumps on the zero prompt and the next sub-block takes the jump back",
          abs(jump) >= gen_cases.ZERO_PROMPT_JUMP and jump * back < 0 and abs(jump + back) <= abs(jump) // 4,
          f"steps {jump} and {back}")

    # Recompute the packet with a trace to read the angles around the zero prompt
    lines = []
    seed, window, run = lane.started[0]
    model.track_packet(seed, window, run, 0, lambda n: model.Gains.from_registers(0x342, 700), lines.append)
    angles = [int(line.split(" angle ")[1].split()[0]) for line in lines if " angle " in line]
    steps = [((2 * model.wrap_signed(angles[n] - angles[n - 1], 16)) >> 4) for n in (index, index + 1)]
    check("the angle is 18,177 and f steps by (2 delta phi) >>> kf into and out of the zero prompt",
          angles[index] == 18177 and steps == [jump, back], f"angle {angles[index]}, steps {steps}")

    # A wrong zero-prompt mark in rec.hex must be reported
    with tempfile.TemporaryDirectory() as temporary:
        copy = Path(temporary) / "zero_prompt"
        shutil.copytree(folder, copy)
        lines = (copy / "rec.hex").read_text().splitlines()
        word = int(lines[1 + index], 16) ^ (1 << 131)
        lines[1 + index] = f"{word:036x}"
        (copy / "rec.hex").write_text("\n".join(lines) + "\n")
        problems = model.check_case(copy)
        check("check_case reports a rec.hex line whose zero-prompt mark is lost", len(problems) == 1, str(problems))


def test_zero_prompt_hold():
    check("release 1.1 gives a zero prompt the previous angle, and 0 on the first sub-block",
          model.zero_prompt_angle(0x1234, hold=True) == 0x1234 and model.zero_prompt_angle(None, hold=True) == 0)

    # Every sub-block of an empty window, from the first on
    seed, empty, symbols = empty_window_packet()
    gains = lambda n: model.Gains(2, 4, 3, 0)
    held = [model.unpack_record(*r) for r in model.track_packet(seed, empty, symbols, 0, gains, zero_prompt_hold=True)]
    release = [model.unpack_record(*r) for r in model.track_packet(seed, empty, symbols, 0, gains)]
    check("with the hold, psi of a packet's first zero-prompt sub-block is (theta >>> 8) + 0",
          held[0]["psi"] == 0x40 << 8, f"{held[0]['psi']:#06x}")
    check("with the hold, f holds over zero-prompt sub-blocks from the first on",
          [field["f"] for field in held] == [-300] * 4, str([field["f"] for field in held]))
    check("with the hold, the amplitude decays as in release 1.0",
          [field["a"] for field in held] == [field["a"] for field in release], str([field["a"] for field in held]))

    # Mid-packet zero prompt of the committed case
    folder = zero_prompt_case()
    if folder is None:
        return
    streams, _, accesses = model.load_case(folder)
    release_records, _, _ = model.run_case(streams, accesses)
    records, _, blocks = model.run_case(streams, accesses, zero_prompt_hold=True)
    lane = blocks[0].lanes[0]
    index = gen_cases.ZERO_PROMPT_SUBBLOCK
    check("with the hold, the zero_prompt case keeps its one zero prompt", lane.zero_prompts == [index],
          str(lane.zero_prompts))
    check("with the hold, the records before the zero prompt are release 1.0's",
          records[0][0][:index] == release_records[0][0][:index])
    jump, back = gen_cases.frequency_jumps(lane.records, index)
    check("with the hold, f holds on the zero prompt and the next sub-block does not jump",
          jump == 0 and abs(back) < gen_cases.HELD_STEP, f"steps {jump} and {back}")
    check("with the hold, the zero prompt's amplitude is release 1.0's",
          model.unpack_record(*records[0][0][index])["a"] == model.unpack_record(*release_records[0][0][index])["a"])

    # Read the angles, Θ and ψ around the zero prompt from a trace
    lines = []
    seed, window, run = lane.started[0]
    model.track_packet(seed, window, run, 0, lambda n: model.Gains.from_registers(0x342, 700), lines.append,
                       zero_prompt_hold=True)
    angles = [int(line.split(" angle ")[1].split()[0]) for line in lines if " angle " in line]
    thetas = [int(line.split(" theta ")[1].split()[0]) for line in lines if " theta " in line and " psi " in line]
    psi = model.unpack_record(*records[0][0][index])["psi"]
    check("with the hold, the zero prompt keeps the previous angle, so delta phi is 0 and psi uses it",
          angles[index] == angles[index - 1] and psi == ((thetas[index - 1] >> 8) + angles[index - 1]) & 0xFFFF,
          f"angles {angles[index - 1]} {angles[index]}, psi {psi}")

    # Records written with the hold match the model only with the hold
    rng = np.random.default_rng([0x4D54, list(gen_cases.CASES).index("zero_prompt")])
    with tempfile.TemporaryDirectory() as temporary:
        copy = Path(temporary) / "zero_prompt"
        gen_cases.write_case(gen_cases.case_zero_prompt(rng, 2), copy, 2, check_orders=False, zero_prompt_hold=True)
        same = all((copy / name).read_bytes() == (folder / name).read_bytes()
                   for name in ("smp.hex", "dsc.hex", "sym.hex", "apb.hex"))
        check("the hold leaves the zero_prompt stimulus and register reads as they are", same)
        check("a case written with the hold matches the model with the hold",
              model.check_case(copy, zero_prompt_hold=True) == [])
        problems = model.check_case(copy)
        check("release 1.0's model reports the held records", len(problems) > 0, str(problems[:1]))


def test_held_flag():
    # A window that ends before the first sub-block, on lane 0 alone
    streams = {"dsc": descriptor(0, 3, 64), "smp": window(0, 3), "sym": run(0, 3, 64)}
    block = model.run_phase(streams, zero_prompt_hold=True, held_flag=True)
    check("release 2.1 reads ID version 0x02 and release 1.1 version 0x01",
          block.registers()[model.ADDR_ID] == 0x4D540202
          and model.run_phase(streams, zero_prompt_hold=True).registers()[model.ADDR_ID] == 0x4D540102)
    check("a lane with a zero prompt holds the flag and a lane without one does not",
          block.lanes[0].held and not block.lanes[1].held and block.lanes[0].zero_prompts != [],
          str([lane.held for lane in block.lanes]))

    folder = gen_cases.CASES_DIR / "held_prompts"
    if not (folder / "rec.hex").exists():
        check("case folder tests/cases/held_prompts exists", False)
        return
    check("the held_prompts case matches the model with release 2.1's rules",
          model.check_case(folder, zero_prompt_hold=True, held_flag=True) == [])
    problems = model.check_case(folder, zero_prompt_hold=True)
    check("release 1.1's model reports the held_prompts case's ID read", len(problems) == 1 and "ID" in problems[0],
          str(problems[:1]))
    streams, _, accesses = model.load_case(folder)
    _, _, blocks = model.run_case(streams, accesses, zero_prompt_hold=True, held_flag=True)
    check("held_prompts holds on every phase-0 sub-block of both lanes and on none in phase 1",
          all(len(lane.zero_prompts) == len(lane.records) == count and lane.held
              for lane, count in zip(blocks[0].lanes, gen_cases.HELD_SUBBLOCKS))
          and not any(lane.held or lane.zero_prompts for lane in blocks[1].lanes))


# Comparison helpers must catch a wrong record

def test_comparison():
    records = [(0x1111, 0x2222, 0), (0x3333, 0x4444, 1), (0x5555, 0x6666, 0)]
    check("identical records compare clean", model.compare_records(records, list(records), 2) == [])
    flipped = list(records)
    flipped[2] = (0x5555 ^ (1 << 37), 0x6666, 0)
    problems = model.compare_records(records, flipped, 2)
    check("a record with one bit flipped is reported", len(problems) == 1, str(problems))
    check("a missing record is reported", model.compare_records(records, records[:2], 2) != [])

    source = gen_cases.CASES_DIR / "reset"
    if not (source / "rec.hex").exists():
        check("case folder tests/cases/reset exists for the file check", False)
        return
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "reset"
        shutil.copytree(source, copy)
        lines = (copy / "rec.hex").read_text().splitlines()
        word = int(lines[5], 16) ^ (1 << 70)
        lines[5] = f"{word:036x}"
        (copy / "rec.hex").write_text("\n".join(lines) + "\n")
        problems = model.check_case(copy)
        check("check_case reports a rec.hex line with one bit flipped", len(problems) == 1, str(problems))


def test_committed_cases():
    # The three-lane cases have release 1.1's zero-prompt rule
    for lanes, root in gen_cases.CASE_FOLDERS.items():
        folders = sorted(p for p in root.iterdir() if p.is_dir() and p.name in gen_cases.CASES)
        check(f"{lanes}-lane case folders present", len(folders) == len(gen_cases.CASES), f"{len(folders)} found")
        for folder in folders:
            problems = model.check_case(folder, lanes, zero_prompt_hold=lanes > 2)
            check(f"{lanes}-lane case {folder.name} matches the model", problems == [], "; ".join(problems[:3]))


def main():
    for test in (test_tables, test_cordic, test_discriminator, test_code, test_record_fields, test_tracking,
                 test_pairing, test_streams, test_zero_window, test_zero_prompt, test_zero_prompt_hold, test_held_flag,
                 test_comparison,
                 test_committed_cases):
        print(f"-- {test.__name__[5:]}")
        try:
            test()
        except Exception as error:
            check(f"{test.__name__} ran", False, f"{type(error).__name__}: {error}")
    print(f"{RESULTS['passed']} passed, {RESULTS['failed']} failed")
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
