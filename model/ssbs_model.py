from dataclasses import dataclass, field

# SIZES
TAPS = 128
LANES = 32
LANE_OPTIONS = (32, 16)
SEGMENTS = 4
SEGMENT_TAPS = TAPS // SEGMENTS
POLARIZATIONS = 2
HYPOTHESES = 9
SLOTS = 72
LAGS = 32
RESULTS = 8
BANK_WORDS = 256
COEF_WORDS = 64
METRIC_MAX = 0xFFFF

# Residual rotation constants (C, S) over 512 for r = 0 to 3 steps of 22.5 degrees
ROTATION = ((512, 0), (473, 196), (362, 362), (196, 473))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def direction(step):
    cosine, sine = ROTATION[step & 3]
    for _ in range(step >> 2):
        cosine, sine = -sine, cosine
    return cosine, sine


DIRECTIONS = tuple(direction(step) for step in range(16))


# SAMPLES AND COEFFICIENTS
def unpack_sample(word):
    return tuple((signed(word >> (16 * pol), 8), signed(word >> (16 * pol + 8), 8))
                 for pol in range(POLARIZATIONS))


def pack_sample(pol0, pol1):
    word = 0
    for pol, (i, q) in enumerate((pol0, pol1)):
        assert fits(i, 8) and fits(q, 8)
        word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * pol)
    return word


def pack_coefficient(i, q):
    assert fits(i, 4) and fits(q, 4)
    return (i & 15) | (q & 15) << 4


def word_coefficients(word):
    return [(signed(word >> (8 * tap), 4), signed(word >> (8 * tap + 4), 4)) for tap in range(SEGMENT_TAPS)]


def memory_from_registers(registers):
    assert len(registers) == 8 * COEF_WORDS
    return [sum((registers[8 * word + part] & 0xFFFFFFFF) << (32 * part) for part in range(8))
            for word in range(COEF_WORDS)]


def registers_from_memory(memory):
    return [(memory[address >> 3] >> (32 * (address & 7))) & 0xFFFFFFFF for address in range(8 * COEF_WORDS)]


def coefficient_word(hyp, seg):
    return SEGMENTS * hyp + seg


# DATA PATH
def lane_product(sample, coefficient):
    xi, xq = sample
    ci, cq = coefficient
    return xi * ci - xq * cq, xi * cq + xq * ci


def segment_sum(samples, coefficients):
    total_i = total_q = 0
    for sample, coefficient in zip(samples, coefficients, strict=True):
        product_i, product_q = lane_product(sample, coefficient)
        total_i += product_i
        total_q += product_q
    assert fits(total_i, 18) and fits(total_q, 18)
    return total_i, total_q


def differential(current, previous):
    si, sq = current
    pi, pq = previous
    return si * pi + sq * pq, sq * pi - si * pq


# Phase boundaries lie at (2k+1) x 11.25 degrees. In the first octant they are compared as y/x against
# convergents p/q of tan(11.25) and tan(33.75) with q above 2^33. A fraction strictly between a convergent and
# the tangent has a larger denominator than the convergent, and folded z has 0 <= y <= x < q, so y q against
# x p gives the same answer as y against x tan, and never equality. Neither tangent is rational, so integer
# z other than 0 never lies on a boundary. A tie would go to the lower step, and a 15/0 tie to 15.
BOUNDARY_FRACTIONS = ((3506908854, 17630421377), (9129316234, 13662987285))
QUANT_LIMIT = min(denominator for _, denominator in BOUNDARY_FRACTIONS)


def quantize(z):
    re, im = z
    assert abs(re) < QUANT_LIMIT and abs(im) < QUANT_LIMIT, z
    if re == 0 and im == 0:
        return 0

    # Quadrant turn into re > 0, im >= 0
    turns = 0
    while not (re > 0 and im >= 0):
        re, im = im, -re
        turns += 1

    # Octant fold about 45 degrees, which lies inside step 2
    swap = im > re
    x, y = (im, re) if swap else (re, im)
    step = sum(1 for numerator, denominator in BOUNDARY_FRACTIONS if y * denominator > x * numerator)
    if swap:
        step = 4 - step
    return (step + 4 * turns) % 16


def rotate(value, phase):
    i, q = value
    for _ in range(phase >> 2):
        i, q = q, -i
    cosine, sine = ROTATION[phase & 3]
    return (cosine * i + sine * q + 256) >> 9, (cosine * q - sine * i + 256) >> 9


@dataclass
class Alignment:
    segments: list
    products: list
    steps: list
    phases: list
    rotated: list
    total: tuple


def align(segments, quantize=quantize, rotate=rotate):
    products = [None]
    steps = [0]
    phases = [0]
    rotated = []
    phase = 0
    total_i = total_q = 0
    for seg, value in enumerate(segments):
        if seg:
            z = differential(value, segments[seg - 1])
            step = quantize(z)
            phase = (phase + step) % 16
            products.append(z)
            steps.append(step)
            phases.append(phase)
        rotated_i, rotated_q = rotate(value, phase)
        rotated.append((rotated_i, rotated_q))
        total_i += rotated_i
        total_q += rotated_q
    assert fits(total_i, 20) and fits(total_q, 20)
    return Alignment(list(segments), products, steps, phases, rotated, (total_i, total_q))


def energy(total):
    top_i = total[0] >> 8
    top_q = total[1] >> 8
    return top_i * top_i + top_q * top_q


def metric(*totals):
    return min(sum(energy(total) for total in totals) >> 8, METRIC_MAX)


def covered_polarizations(lanes, sweep):
    # At 16 lanes sweep w correlates polarization w mod 2 only
    return tuple(range(POLARIZATIONS)) if lanes == 32 else (sweep % 2,)


def accumulate(stored, value):
    return min(stored + value, METRIC_MAX)


@dataclass
class HypothesisResult:
    alignments: list
    metric: int
    polarizations: tuple = tuple(range(POLARIZATIONS))


def hypothesis_result(taps, memory, hyp, quantize=quantize, rotate=rotate, lanes=LANES, sweep=0):
    # Both polarizations are aligned for inspection, and the metric takes only those that the sweep covers
    alignments = []
    for pol in range(POLARIZATIONS):
        segments = []
        for seg in range(SEGMENTS):
            coefficients = word_coefficients(memory[coefficient_word(hyp, seg)])
            samples = [taps[SEGMENT_TAPS * seg + tap][pol] for tap in range(SEGMENT_TAPS)]
            halves = [segment_sum(samples[first:first + lanes], coefficients[first:first + lanes])
                      for first in range(0, SEGMENT_TAPS, lanes)]
            segments.append(tuple(sum(part) for part in zip(*halves)))
        alignments.append(align(segments, quantize, rotate))
    polarizations = covered_polarizations(lanes, sweep)
    value = metric(*(alignments[pol].total for pol in polarizations))
    return HypothesisResult(alignments, value, polarizations)


# BANKS AND RANKER
def metric_address(ssb, lag):
    return LAGS * ssb + lag


class Bank:
    def __init__(self):
        self.words = [0] * BANK_WORDS
        self.written = set()

    def read(self, address):
        return (self.words[address >> 3] >> (16 * (address & 7))) & 0xFFFF

    def write(self, address, value):
        shift = 16 * (address & 7)
        word = self.words[address >> 3] & ~(0xFFFF << shift)
        self.words[address >> 3] = word | (value & 0xFFFF) << shift
        self.written.add(address)


@dataclass
class Candidate:
    metric: int
    hyp: int
    ssb: int
    lag: int

    def word(self):
        return 1 << 31 | self.hyp << 27 | self.ssb << 21 | self.lag << 16 | self.metric


class Ranker:
    def __init__(self):
        self.entries = []

    def offer(self, candidate):
        if len(self.entries) == RESULTS and candidate.metric <= self.entries[-1].metric:
            return
        position = sum(1 for entry in self.entries if entry.metric >= candidate.metric)
        self.entries.insert(position, candidate)
        del self.entries[RESULTS:]

    def words(self):
        return [entry.word() for entry in self.entries] + [0] * (RESULTS - len(self.entries))


# REGISTERS
STATUS_OVERRUN = 1 << 8
STATUS_EARLY_STROBE = 1 << 9
STATUS_WINDOW_STROBE = 1 << 10


def config_word(ssbs, sweeps):
    assert 1 <= ssbs <= 64 and 1 <= sweeps <= 256
    return (ssbs - 1) | (sweeps - 1) << 8


# SAMPLE STREAM AND RUN
@dataclass
class Sample:
    data: int
    gap: int
    strobe: bool = False
    lead: int = 0

    def word(self):
        return int(self.strobe) << 63 | self.lead << 48 | self.gap << 32 | self.data


@dataclass
class LagRecord:
    line: int
    window: int
    ssb: int
    sweep: int
    lag: int
    port_cycle: int
    shift_cycle: int
    hypotheses: list


@dataclass
class StrobeRecord:
    line: int
    port_cycle: int
    outcome: str
    ambiguous: bool = False


@dataclass
class Run:
    ssbs: int
    sweeps: int
    lanes: int = LANES
    lags: list = field(default_factory=list)
    strobes: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    banks: list = field(default_factory=lambda: [Bank() for _ in range(HYPOTHESES)])
    ranker: Ranker = field(default_factory=Ranker)
    status: int = 0
    shifts: int = 0
    primed_cycle: int = None

    # SEG_COUNT counts 72 completed segments a lag at 32 lanes and 36 at 16
    @property
    def seg_count(self):
        return SLOTS * len(self.lags) * self.lanes // 32

    @property
    def lag_count(self):
        return len(self.lags)

    @property
    def done(self):
        return len(self.lags) == self.ssbs * self.sweeps * LAGS

    @property
    def last_lag_line(self):
        return self.lags[-1].line if self.done else None

    def metrics(self):
        return [(bank, address, self.banks[bank].read(address))
                for bank in range(HYPOTHESES) for address in sorted(self.banks[bank].written)]

    def lag(self, window, lag):
        return next(record for record in self.lags if record.window == window and record.lag == lag)


def simulate(config, registers, stream, quantize=quantize, rotate=rotate, lanes=LANES):
    assert lanes in LANE_OPTIONS
    ssbs = (config & 63) + 1
    sweeps = ((config >> 8) & 255) + 1
    windows = ssbs * sweeps
    memory = memory_from_registers(registers)
    run = Run(ssbs, sweeps, lanes)

    # Port cycles
    sample_at = {}
    strobe_at = {}
    cycle = 0
    for line, sample in enumerate(stream):
        assert sample.gap >= 1
        cycle += sample.gap
        sample_at[cycle] = line
        if sample.strobe:
            assert 0 <= sample.lead < sample.gap
            strobe_at[cycle - sample.lead] = line
    last_event = cycle

    delay_line = []
    hold = None
    slot_start = None
    window = None
    opened = 0
    close_cycles = []
    y = 0
    while y <= last_event + 1 or hold is not None:
        issuing = slot_start is not None and slot_start <= y < slot_start + SLOTS
        slot = y - slot_start if issuing else None

        # Holding register
        port = y - 1
        if port in sample_at:
            line = sample_at[port]
            if hold is None:
                tag = None
                if window is not None:
                    tag = (window[0], window[1])
                    window[1] += 1
                    if window[1] == LAGS:
                        window = None
                        close_cycles.append(y + 1)
                hold = (line, port, tag)
            else:
                run.dropped.append(line)
                run.status |= STATUS_OVERRUN

        # Shift into the delay lines
        if hold is not None and hold[1] + 2 <= y and (not issuing or slot == SLOTS - 1):
            line, port_cycle, tag = hold
            delay_line.append(unpack_sample(stream[line].data))
            del delay_line[:-TAPS]
            run.shifts += 1
            if run.shifts == TAPS:
                run.primed_cycle = y
            if tag is not None:
                slot_start = y + 1
                index, lag = tag
                taps = delay_line[::-1]
                sweep = index // ssbs
                results = [hypothesis_result(taps, memory, hyp, quantize, rotate, lanes, sweep)
                           for hyp in range(HYPOTHESES)]
                record = LagRecord(line, index, index % ssbs, sweep, lag, port_cycle, y, results)
                run.lags.append(record)
                commit(run, record)
            hold = None

        # Strobe of the previous port cycle, after the sample of that cycle, so that sample is never a lag
        if port in strobe_at:
            record = StrobeRecord(strobe_at[port], port, "ignored")
            if opened < windows and run.shifts < TAPS:
                record.outcome = "early"
                run.status |= STATUS_EARLY_STROBE
            elif opened < windows and window is not None:
                record.outcome = "window"
                run.status |= STATUS_WINDOW_STROBE
            elif opened < windows:
                record.outcome = "opened"
                window = [opened, 0]
                opened += 1
            run.strobes.append(record)
        y += 1

    # Strobes too close to priming or a window close for the outcome to be port-exact
    events = close_cycles + ([run.primed_cycle] if run.primed_cycle is not None else [])
    for record in run.strobes:
        record.ambiguous = any(abs(event - record.port_cycle) <= 4 for event in events)
    return run


def commit(run, record):
    address = metric_address(record.ssb, record.lag)
    first = record.sweep == 0
    last = record.sweep == run.sweeps - 1
    for hyp, result in enumerate(record.hypotheses):
        bank = run.banks[hyp]
        value = result.metric if first else accumulate(bank.read(address), result.metric)
        bank.write(address, value)
        if last:
            run.ranker.offer(Candidate(value, hyp, record.ssb, record.lag))
