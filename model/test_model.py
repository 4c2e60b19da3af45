#!/usr/bin/env python3
import math
import random
import sys
from decimal import Decimal, localcontext
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.dont_write_bytecode = True

import gen_cases
import ssbs_model as model

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# 60-DIGIT REFERENCE
# Angles by series in decimal arithmetic, kept apart from the model's octant fold
DIGITS = 60


def decimal_atan(value):
    with localcontext() as context:
        context.prec = DIGITS + 10
        value = Decimal(value)
        for _ in range(3):
            value = value / (1 + (1 + value * value).sqrt())
        total = term = value
        square = value * value
        index = 1
        while abs(term) > Decimal(10) ** -(DIGITS + 8):
            term *= -square
            index += 2
            total += term / index
        return 8 * total


def decimal_pi():
    with localcontext() as context:
        context.prec = DIGITS + 10
        return 16 * decimal_atan(Decimal(1) / 5) - 4 * decimal_atan(Decimal(1) / 239)


def decimal_tan(angle):
    with localcontext() as context:
        context.prec = DIGITS + 10
        sine = cosine = Decimal(0)
        term = Decimal(1)
        index = 0
        while abs(term) > Decimal(10) ** -(DIGITS + 8):
            if index % 2 == 0:
                cosine += term if index % 4 == 0 else -term
            else:
                sine += term if index % 4 == 1 else -term
            index += 1
            term = term * angle / index
        return sine / cosine


def reference_step(z):
    # Nearest multiple of 22.5 degrees, ties to the lower step and a 15/0 tie to 15
    if z == (0, 0):
        return 0
    with localcontext() as context:
        context.prec = DIGITS
        pi = decimal_pi()
        x, y = Decimal(z[0]), Decimal(z[1])
        if abs(y) <= abs(x):
            angle = decimal_atan(y / x) + (pi if x < 0 else 0)
        else:
            angle = pi / 2 - decimal_atan(x / y) + (pi if y < 0 else 0)
        position = angle / (pi / 8)
        if position < 0:
            position += 16
        lower = int(position)
        fraction = position - lower
        assert abs(fraction - Decimal("0.5")) > Decimal(10) ** -40, z
        return (lower if fraction < Decimal("0.5") else lower + 1) % 16


def convergents(value, limit):
    found = []
    previous, current = (0, 1), (1, 0)
    with localcontext() as context:
        context.prec = DIGITS
        while current[1] <= limit:
            whole = int(value)
            previous, current = current, (whole * current[0] + previous[0], whole * current[1] + previous[1])
            found.append(current)
            value = 1 / (value - whole)
    return found


# ARITHMETIC
@check
def constants():
    assert model.DIRECTIONS[0] == (512, 0)
    assert model.DIRECTIONS[1] == (473, 196)
    assert model.DIRECTIONS[2] == (362, 362)
    assert model.DIRECTIONS[5] == (-196, 473)
    assert model.DIRECTIONS[8] == (-512, 0)
    assert model.DIRECTIONS[15] == (473, -196)


@check
def products():
    assert model.lane_product((3, -2), (1, 2)) == (7, 4)
    assert model.lane_product((-128, -128), (-8, -8)) == (0, 2048)
    assert model.differential((3, 4), (1, 2)) == (11, -2)
    assert model.segment_sum([(-128, -128)] * 32, [(-8, -8)] * 32) == (0, 65536)


@check
def quantizer_fractions():
    # Each boundary fraction is the first convergent of its tangent with a denominator above 2^33
    pi = decimal_pi()
    for (numerator, denominator), eighths in zip(model.BOUNDARY_FRACTIONS, (1, 3)):
        with localcontext() as context:
            context.prec = DIGITS
            tangent = decimal_tan(pi * eighths / 16)
            root = Decimal(2).sqrt()
            closed = (4 + 2 * root).sqrt() - root - 1 if eighths == 1 else (4 - 2 * root).sqrt() - root + 1
            assert abs(tangent - closed) < Decimal(10) ** -55, (tangent, closed)
        first = next(fraction for fraction in convergents(tangent, 1 << 40) if fraction[1] > 1 << 33)
        assert first == (numerator, denominator), (first, numerator, denominator)
    assert model.QUANT_LIMIT > gen_cases.Z_LIMIT


@check
def quantizer_examples():
    # 10000 + 6684j at 33.7588 degrees lies above the 33.75-degree boundary, where the rotator constants give 1
    assert model.quantize((10000, 6684)) == 2
    assert gen_cases.quantize_rotator_constants((10000, 6684)) == 1

    # z(2) of the quant_nearest case at 168.7487 degrees, below the 168.75-degree boundary
    assert model.quantize((-433434617, 86225634)) == 7
    assert gen_cases.quantize_rotator_constants((-433434617, 86225634)) == 8

    assert model.quantize((16600, 11100)) == 2
    assert model.quantize((0, 0)) == 0
    assert [model.quantize(z) for z in ((5, 0), (0, 5), (-5, 0), (0, -5))] == [0, 4, 8, 12]
    assert [model.quantize(z) for z in ((5, 1), (5, -1), (-5, 1), (-5, -1))] == [1, 15, 7, 9]
    limit = gen_cases.Z_LIMIT
    assert model.quantize((-limit, -limit)) == 10 and model.quantize((limit - 1, -limit)) == 14


@check
def quantizer_boundaries():
    # Points one unit either side of each boundary line fall on its two steps
    rng = random.Random(11)
    for boundary in range(16):
        for size in [5, 100, 25000, gen_cases.Z_LARGEST, gen_cases.Z_LIMIT - 1] + \
                [rng.randrange(1 << 30, gen_cases.Z_LIMIT) for _ in range(6)]:
            lower, upper = gen_cases.boundary_pair(boundary, size)
            assert abs(lower[0] - upper[0]) + abs(lower[1] - upper[1]) == 1
            steps = [boundary, (boundary + 1) % 16]
            assert [model.quantize(lower), model.quantize(upper)] == steps, (boundary, size)
            assert [reference_step(lower), reference_step(upper)] == steps, (boundary, size)


@check
def quantizer_against_reference():
    rng = random.Random(5)
    limit = gen_cases.Z_LIMIT
    points = [(rng.randrange(-limit, limit), rng.randrange(-limit, limit)) for _ in range(3000)]
    points += [(rng.randint(-400, 400), rng.randint(-400, 400)) for _ in range(1000)]
    for z in points:
        assert model.quantize(z) == reference_step(z), z


@check
def rotator_dr2():
    # S = 2 - 1j by -22.5 degrees rounds once to 1, where rounding each product gives 2
    assert model.rotate((2, -1), 1) == (1, -2)
    assert ((473 * 2 + 256) >> 9) + ((196 * -1 + 256) >> 9) == 2

    # 362 * 128 is 90.5 * 512, so I rounds up to 91 and Q = -90.5 rounds up to -90
    assert 362 * 128 == 90 * 512 + 256
    assert model.rotate((128, 0), 2) == (91, -90)
    assert model.rotate((0, 128), 2) == (91, 91)


@check
def rotator_quadrants():
    value = (1234, -567)
    assert model.rotate(value, 0) == value
    assert model.rotate(value, 4) == (-567, -1234)
    assert model.rotate(value, 8) == (-1234, 567)
    assert model.rotate(value, 12) == (567, 1234)
    assert model.rotate(value, 5) == model.rotate((-567, -1234), 1)


@check
def rotator_against_float():
    rng = random.Random(6)
    for _ in range(3000):
        value = (rng.randint(-65536, 65536), rng.randint(-65536, 65536))
        phase = rng.randrange(16)
        exact = complex(*value) * complex(math.cos(math.radians(-22.5 * phase)), math.sin(math.radians(-22.5 * phase)))
        rotated = model.rotate(value, phase)
        assert abs(rotated[0] - exact.real) < 16 and abs(rotated[1] - exact.imag) < 16, (value, phase)


@check
def alignment():
    segments = [(1000, 0), (0, 1000), (-1000, 0), (0, -1000)]
    result = model.align(segments)
    assert result.steps == [0, 4, 4, 4] and result.phases == [0, 4, 8, 12]
    assert result.total == (4000, 0)

    # Phase accumulates modulo 16
    segments = [(1000, 0), (-1000, 0), (1000, 0), (-1000, 0)]
    assert model.align(segments).phases == [0, 8, 0, 8]


@check
def metrics():
    assert model.energy((262144, 0)) == 1 << 20
    assert model.metric((262144, 0), (0, -262144)) == 8192
    assert model.energy((-1, -257)) == 5
    assert model.metric((255, 255), (255, 255)) == 0
    assert model.accumulate(57344, 8192) == 65535
    assert model.accumulate(65535, 8192) == 65535
    assert model.accumulate(57343, 8192) == 65535
    assert model.accumulate(57342, 8192) == 65534


# FORMATS
@check
def samples_and_coefficients():
    assert model.unpack_sample(0x807F01FF) == ((-1, 1), (127, -128))
    assert model.pack_sample((-1, 1), (127, -128)) == 0x807F01FF
    assert model.word_coefficients(0x8F << 8)[1] == (-1, -8)
    assert model.coefficient_word(8, 3) == 35

    memory = [0] * model.COEF_WORDS
    memory[5] = 0xDEADBEEF << 96
    registers = model.registers_from_memory(memory)
    assert registers[8 * 5 + 3] == 0xDEADBEEF
    assert model.memory_from_registers(registers) == memory


@check
def bank_addressing():
    bank = model.Bank()
    address = model.metric_address(3, 17)
    assert address == 113
    bank.write(address, 0xABCD)
    assert bank.words[14] == 0xABCD << 16
    assert bank.read(address) == 0xABCD and bank.read(address + 1) == 0


@check
def ranker():
    ranker = model.Ranker()
    for index, value in enumerate([5, 7, 5, 7, 9, 1, 5, 5, 5, 5]):
        ranker.offer(model.Candidate(value, index % 9, 0, index))
    assert [(entry.metric, entry.lag) for entry in ranker.entries] == \
        [(9, 4), (7, 1), (7, 3), (5, 0), (5, 2), (5, 6), (5, 7), (5, 8)]
    ranker.offer(model.Candidate(5, 0, 0, 20))
    assert ranker.entries[-1].lag == 8
    ranker.offer(model.Candidate(6, 0, 0, 21))
    assert [entry.lag for entry in ranker.entries] == [4, 1, 3, 21, 0, 2, 6, 7]
    assert model.Candidate(0x1234, 8, 63, 31).word() == 0xC7FF1234
    assert model.Ranker().words() == [0] * 8


# SEQUENCING
def stream(gaps, strobes=()):
    leads = dict(strobes)
    return [model.Sample(index, gap, index in leads, leads.get(index, 0)) for index, gap in enumerate(gaps)]


REGISTERS = [0] * (8 * model.COEF_WORDS)


@check
def holding_register():
    # Extra sample 36 cycles after lag 1 is taken as lag 2, so the next regular sample is dropped
    gaps = [72] * 128 + [72, 72, 36, 36, 72, 72]
    run = model.simulate(model.config_word(1, 1), REGISTERS, stream(gaps, [(128, 36)]))
    assert run.dropped == [131]
    assert [record.line for record in run.lags] == [128, 129, 130, 132, 133]
    assert run.status == model.STATUS_OVERRUN
    shifts = [record.shift_cycle - record.port_cycle for record in run.lags]
    assert shifts == [2, 2, 38, 2, 2]

    # Extra sample one cycle after a regular one is dropped itself, one two cycles after is kept
    run = model.simulate(model.config_word(1, 1), REGISTERS, stream(gaps[:130] + [1, 71, 2, 70, 72]))
    assert run.dropped == [130]

    # Outside a window the issuer is idle, so samples two cycles apart are all kept
    run = model.simulate(model.config_word(1, 1), REGISTERS, stream([2] * 140))
    assert run.dropped == [] and run.shifts == 140
    run = model.simulate(model.config_word(1, 1), REGISTERS, stream([1] * 10))
    assert run.dropped == [1, 3, 5, 7, 9]


@check
def strobes():
    gaps = [72] * 200
    strobes_in = [(40, 20), (128, 0), (140, 1), (162, 36), (199, 36)]
    run = model.simulate(model.config_word(2, 1), REGISTERS, stream(gaps, strobes_in))
    assert [record.outcome for record in run.strobes] == ["early", "opened", "window", "opened", "ignored"]
    assert run.lags[0].line == 129 and run.lags[31].line == 160 and run.lags[32].line == 162 and run.done
    assert run.status == model.STATUS_EARLY_STROBE | model.STATUS_WINDOW_STROBE
    assert run.seg_count == 72 * 64 and run.lag_count == 64 and run.last_lag_line == 193

    # A strobe inside the last window finds every window opened, and that row of the table is taken first
    run = model.simulate(model.config_word(1, 1), REGISTERS, stream(gaps, [(128, 36), (140, 36)]))
    assert [record.outcome for record in run.strobes] == ["opened", "ignored"] and run.status == 0

    # Priming needs 128 shifted samples
    run = model.simulate(model.config_word(1, 1), REGISTERS, stream([72] * 140, [(127, 36)]))
    assert run.strobes[0].outcome == "early" and not run.lags
    run = model.simulate(model.config_word(1, 1), REGISTERS, stream([72] * 140, [(128, 36)]))
    assert run.strobes[0].outcome == "opened" and run.lags[0].line == 128


@check
def sweeps():
    # Two windows of one SSB, the second added to the first and only it ranked
    coefs = gen_cases.random_coefs(random.Random(7))
    registers = model.registers_from_memory(gen_cases.coefficient_memory(coefs))
    rng = random.Random(8)
    gaps = [72] * (128 + 64)
    samples = stream(gaps, [(128, 36), (160, 36)])
    for sample in samples:
        sample.data = rng.getrandbits(32)
    run = model.simulate(model.config_word(1, 2), registers, samples)
    first = run.lag(0, 5).hypotheses[3].metric
    second = run.lag(1, 5).hypotheses[3].metric
    assert run.banks[3].read(5) == first + second
    assert len(run.metrics()) == 9 * 32
    best = max((record.hypotheses[hyp].metric + run.lag(0, record.lag).hypotheses[hyp].metric, hyp, record.lag)
               for record in run.lags if record.window == 1 for hyp in range(9))
    assert run.ranker.entries[0].metric == best[0]


# SIXTEEN LANES
@check
def sixteen_lane_metric():
    # x = -128 - 128j against c = -8 - 8j gives A = 262144j, and x = 127 + 127j gives A = -260096j
    memory = [0] * model.COEF_WORDS
    for seg in range(model.SEGMENTS):
        memory[model.coefficient_word(8, seg)] = int("88" * 32, 16)
    taps = [((-128, -128), (127, 127))] * model.TAPS
    whole = model.hypothesis_result(taps, memory, 8)
    assert whole.alignments[0].total == (0, 262144) and whole.alignments[1].total == (0, -260096)
    assert whole.metric == (1024 ** 2 + 1016 ** 2) >> 8 == 8128
    for sweep, value in ((0, 4096), (1, 4032), (2, 4096), (7, 4032)):
        result = model.hypothesis_result(taps, memory, 8, lanes=16, sweep=sweep)
        assert result.polarizations == (sweep % 2,) and result.metric == value, (sweep, result.metric)
        assert [alignment.segments for alignment in result.alignments] == \
            [alignment.segments for alignment in whole.alignments]


@check
def sixteen_lane_sweeps():
    # Two windows of one SSB, polarization 0 in the first sweep and polarization 1 in the second, added in the bank
    coefs = gen_cases.random_coefs(random.Random(7))
    registers = model.registers_from_memory(gen_cases.coefficient_memory(coefs))
    rng = random.Random(9)
    samples = stream([72] * (128 + 64), [(128, 36), (160, 36)])
    for sample in samples:
        sample.data = rng.getrandbits(32)
    run = model.simulate(model.config_word(1, 2), registers, samples, lanes=16)
    whole = model.simulate(model.config_word(1, 2), registers, samples)
    assert run.seg_count == 36 * 64 and run.lag_count == 64 and run.done
    differ = 0
    for lag in range(model.LAGS):
        for hyp in range(model.HYPOTHESES):
            first = run.lag(0, lag).hypotheses[hyp]
            second = run.lag(1, lag).hypotheses[hyp]
            assert first.metric == model.metric(first.alignments[0].total)
            assert second.metric == model.metric(second.alignments[1].total)
            assert run.banks[hyp].read(lag) == model.accumulate(first.metric, second.metric)
            differ += run.banks[hyp].read(lag) != whole.banks[hyp].read(lag)
    assert differ > 200, differ


# NR PSS
@check
def pss_sequence():
    for nid2 in range(3):
        sequence = gen_cases.pss_sequence(nid2)
        assert len(sequence) == 127 and sum(sequence) == -1
    assert gen_cases.pss_sequence(0)[:8] == [1, -1, -1, 1, -1, -1, -1, -1]
    assert gen_cases.pss_sequence(1)[0] == gen_cases.pss_sequence(0)[43]


@check
def pss_storage():
    # conj(r[127 - i]) at tap i gives the peak, conj(r[i]) at tap i gives none
    right = 3 * gen_cases.PSS_NID2 + 1
    case, run = gen_cases.pss_case(reverse=True)
    peak = run.lag(0, gen_cases.PSS_LAG).hypotheses[right].metric
    assert run.ranker.entries[0].hyp == right and run.ranker.entries[0].lag == gen_cases.PSS_LAG
    assert peak >= 100

    case, wrong = gen_cases.pss_case(reverse=False)
    assert wrong.lag(0, gen_cases.PSS_LAG).hypotheses[right].metric * 20 < peak
    assert wrong.ranker.entries[0].metric * 8 < peak


# CASE FILES
CASE_NAMES = ["workload", "dr1_quant", "dr2_round", "dr4_peak", "overrun", "strobes", "pss", "short", "saturate",
              "quant_nearest"]


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0] == gen_cases.HEADER, path
    return [int(line, 16) for line in lines[1:]]


@check
def case_files():
    folders = [(gen_cases.CASES / name, 32) for name in CASE_NAMES]
    folders += [(gen_cases.CASES / "l16" / name, 16) for name in CASE_NAMES]
    for folder, lanes in folders:
        name = str(folder.relative_to(gen_cases.CASES))
        config = read_hex(folder / "config.hex")
        registers = read_hex(folder / "coef.hex")
        words = read_hex(folder / "samples.hex")
        metrics = read_hex(folder / "metrics.hex")
        results = read_hex(folder / "results.hex")
        assert len(config) == 8 and len(registers) == 512 and len(results) == 8, name
        assert config[1] == len(words) and config[5] == len(metrics), name

        samples = [model.Sample(word & 0xFFFFFFFF, (word >> 32) & 0xFFFF, bool(word >> 63), (word >> 48) & 0x7FFF)
                   for word in words]
        run = model.simulate(config[0], registers, samples, lanes=lanes)
        assert config[2] == run.status and config[3] == run.seg_count and config[4] == run.lag_count, name
        assert config[6] == (0xFFFFFFFF if run.last_lag_line is None else run.last_lag_line), name
        assert config[7] == int(run.done), name
        assert metrics == [bank << 28 | address << 16 | value for bank, address, value in run.metrics()], name
        assert results == run.ranker.words(), name


@check
def unit_files():
    for line in (gen_cases.CASES / "unit" / "quant.hex").read_text().splitlines()[1:]:
        re = model.signed(int(line[0:10], 16), 40)
        im = model.signed(int(line[10:20], 16), 40)
        assert -gen_cases.Z_LIMIT <= re < gen_cases.Z_LIMIT and -gen_cases.Z_LIMIT <= im < gen_cases.Z_LIMIT, line
        assert model.quantize((re, im)) == int(line[20], 16) == reference_step((re, im)), line
    for line in (gen_cases.CASES / "unit" / "rotate.hex").read_text().splitlines()[1:]:
        phase = int(line[0], 16)
        parts = [model.signed(int(line[1 + 5 * index:6 + 5 * index], 16), 20) for index in range(4)]
        assert model.rotate((parts[0], parts[1]), phase) == (parts[2], parts[3]), line


def main():
    failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error!r}")
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
