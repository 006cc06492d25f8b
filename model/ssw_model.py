"""Bit-exact reference model of the spiral timing engine."""

from dataclasses import dataclass, field

import numpy as np

SYNC_TAPS = 16
DIBIT_TAPS = 32
QUIET_LIMIT = 65535

RECIPROCAL_A = [3855, 3427, 3066, 2759, 2497, 2270, 2072, 1900,
                1748, 1613, 1494, 1387, 1291, 1205, 1128, 1057]
RECIPROCAL_B = [65507, 61656, 58234, 55171, 52414, 49919, 47651, 45580,
                43682, 41935, 40323, 38830, 37443, 36153, 34948, 33821]

# Register byte addresses
ID = 0x00
CONTROL = 0x04
STATUS = 0x08
TEMPLATE_SELECT = 0x0C
MARK_SPACING = 0x10
SPIRAL_SPACING = 0x14
BURST = 0x18
SEARCH_GAP = 0x1C
SPIRALS = 0x20
AMP_MIN = 0x24
GAIN_TIME = 0x28
GAIN_POS = 0x2C
GAIN_CROSS = 0x30
LEARN = 0x34

# Memory base addresses
TEMPLATE_BASE = 0x1000
RECORD_TIME_BASE = (0x2000, 0x2800)
RECORD_AMPOS_BASE = (0x3000, 0x3800)
RRO_CURRENT_BASE = 0x4000
RRO_LEARNED_BASE = 0x4800

# Crossing outcomes
ACCEPTED = "accepted"
BELOW_THRESHOLD = "below_threshold"
LEFT_NOT_BELOW = "left_not_below"
RIGHT_ABOVE = "right_above"


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def field_of(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def reciprocal(x):
    """Return (y, e) with 1/x about y * 2**-(16 + e)."""
    if x <= 0:
        return RECIPROCAL_B[0], 0
    e = x.bit_length() - 1
    u = ((x << 12) >> e) - 4096
    segment = u >> 8
    v = u & 255
    y = RECIPROCAL_B[segment] - ((RECIPROCAL_A[segment] * v) >> 8)
    return y, e


def unpack_samples(words):
    """Cycle words to a position-indexed array, lane 0 ([5:0]) first."""
    words = np.asarray(words, dtype=np.int64)
    lanes = [(words >> (6 * lane)) & 63 for lane in range(4)]
    raw = np.stack(lanes, axis=1).reshape(-1)
    return np.where(raw >= 32, raw - 64, raw)


def pack_samples(positions):
    positions = np.asarray(positions, dtype=np.int64)
    assert positions.size % 4 == 0
    assert positions.min() >= -32 and positions.max() <= 31
    lanes = (positions & 63).reshape(-1, 4)
    return [int(lanes[k, 0] | lanes[k, 1] << 6 | lanes[k, 2] << 12 | lanes[k, 3] << 18)
            for k in range(lanes.shape[0])]


def correlate(samples, taps):
    """c[n] = sum taps[k] * x[n - (len - 1) + k], zeros before position 0 and after the end."""
    count = len(taps)
    padded = np.concatenate([np.zeros(count - 1, dtype=np.int64),
                             np.asarray(samples, dtype=np.int64),
                             np.zeros(1, dtype=np.int64)])
    return np.correlate(padded, np.asarray(taps, dtype=np.int64), mode="valid")


@dataclass
class Configuration:
    registers: dict = field(default_factory=dict)
    template_ram: list = field(default_factory=lambda: [0] * 256)
    rro_current: list = field(default_factory=lambda: [0] * 512)
    rro_learned: list = field(default_factory=lambda: [0] * 512)
    sync_taps: int = SYNC_TAPS

    def register(self, address):
        return self.registers.get(address, 0) & 0xFFFFFFFF

    def template(self):
        base = 8 * field_of(self.register(TEMPLATE_SELECT), 0, 5)
        words = self.template_ram[base:base + 8]
        coefficients = [signed(field_of(words[k // 6], 5 * (k % 6), 5), 5)
                        for k in range(self.sync_taps)]
        prbs = [1 if (words[6] >> k) & 1 else -1 for k in range(DIBIT_TAPS)]
        threshold = signed(words[7], 16)
        return coefficients, prbs, threshold

    def setup_writes(self, template_words, spirals):
        """APB writes that load this configuration, CONTROL last."""
        writes = [(TEMPLATE_BASE + 4 * word, self.template_ram[word]) for word in template_words]
        for spiral in spirals:
            writes.append((RRO_CURRENT_BASE + 4 * spiral, self.rro_current[spiral]))
            writes.append((RRO_LEARNED_BASE + 4 * spiral, self.rro_learned[spiral]))
        for address in (TEMPLATE_SELECT, MARK_SPACING, SPIRAL_SPACING, BURST, SEARCH_GAP,
                        SPIRALS, AMP_MIN, GAIN_TIME, GAIN_POS, GAIN_CROSS, LEARN):
            writes.append((address, self.register(address)))
        writes.append((CONTROL, self.register(CONTROL) | 1))
        return writes


@dataclass
class Crossing:
    index: int
    expected: int
    peak: int
    middle: int
    left: int
    right: int
    outcome: str
    delta: int = 0
    deviation: int = 0
    amplitude: int = 0


@dataclass
class Spiral:
    order: int
    number: int
    bank: int
    first_position: int
    span_first: int
    guard_position: int
    crossings: list
    count: int
    sum_index: int
    sum_index_squared: int
    sum_time: int
    sum_index_time: int
    sum_amplitude: int
    sum_index_amplitude: int
    valid: bool
    time: int
    position: int
    time_word: int
    ampos_word: int
    correction: int = None
    learned_word: int = None
    integrator_time: int = 0
    integrator_position: int = 0


@dataclass
class Result:
    stream_cycles: int
    acquisition_position: int
    acquisition_cycle: int
    spirals: list
    gate: list
    correlation: np.ndarray
    dibit: np.ndarray

    @property
    def corrections(self):
        return [spiral.correction for spiral in self.spirals if spiral.correction is not None]

    @property
    def records(self):
        return [(spiral.bank, spiral.number, spiral.time_word, spiral.ampos_word)
                for spiral in self.spirals]

    @property
    def learned_writes(self):
        return [(spiral.number, spiral.learned_word) for spiral in self.spirals
                if spiral.learned_word is not None]

    @property
    def guards(self):
        return [(spiral.valid, spiral.guard_position // 4) for spiral in self.spirals]


def judge_window(correlation, expected, half_width, threshold):
    inner = correlation[expected - half_width:expected + half_width + 1]
    peak = expected - half_width + int(np.argmax(inner))
    middle = int(correlation[peak])
    left = int(correlation[peak - 1])
    right = int(correlation[peak + 1])
    if middle <= threshold:
        outcome = BELOW_THRESHOLD
    elif middle <= left:
        outcome = LEFT_NOT_BELOW
    elif middle < right:
        outcome = RIGHT_ABOVE
    else:
        outcome = ACCEPTED
    return peak, middle, left, right, outcome


def interpolate(middle, left, right):
    curvature = 2 * middle - left - right
    numerator = right - left
    y, e = reciprocal(curvature)
    delta = (numerator * y + (1 << (8 + e))) >> (9 + e)
    return max(-128, min(128, delta))


def fit(count, sum_index, sum_index_squared, sum_time, sum_index_time,
        sum_amplitude, sum_index_amplitude, marks, amplitude_minimum):
    valid = count >= 2 and sum_amplitude >= amplitude_minimum
    if not valid:
        return False, 0, 0
    determinant = count * sum_index_squared - sum_index * sum_index
    weight_time = 2 * sum_index_squared - (marks - 1) * sum_index
    weight_index_time = (marks - 1) * count - 2 * sum_index
    numerator = sum_time * weight_time + sum_index_time * weight_index_time
    y, e = reciprocal(determinant)
    time = saturate((numerator * y + (1 << (16 + e))) >> (17 + e), 24)
    y, e = reciprocal(sum_amplitude)
    centroid = (sum_index_amplitude * y + (1 << (7 + e))) >> (8 + e)
    position = saturate(centroid - 128 * (marks - 1), 24)
    return True, time, position


def search(correlation, threshold, gap, cycles, quiet_start=QUIET_LIMIT):
    """Acquisition in SEARCH from stream cycle 0; returns (P, cycle) or (None, None)."""
    quiet = quiet_start
    above_before = False
    run = 0
    for cycle in range(cycles):
        positions = range(4 * cycle, 4 * cycle + 4)
        above = any(correlation[n] > threshold for n in positions)
        if above:
            run = run if above_before else quiet
            quiet = 0
        else:
            quiet = min(quiet + 1, QUIET_LIMIT)
        peaks = [n for n in positions
                 if correlation[n] > threshold
                 and correlation[n] > (correlation[n - 1] if n > 0 else 0)
                 and correlation[n] >= correlation[n + 1]]
        if peaks and run >= gap:
            return peaks[0], cycle
        above_before = above
    return None, None


def run(configuration, sample_words, quiet_start=QUIET_LIMIT):
    """Expected outputs for a stream that starts in SEARCH at stream cycle 0."""
    samples = unpack_samples(sample_words)
    cycles = len(sample_words)
    positions = 4 * cycles
    coefficients, prbs, threshold = configuration.template()
    correlation = correlate(samples, coefficients)
    dibit = correlate(samples, prbs)

    register = configuration.register
    control = register(CONTROL)
    rro_enable = (control >> 1) & 1
    learn_enable = (control >> 2) & 1
    mark_spacing = field_of(register(MARK_SPACING), 0, 16)
    spiral_spacing = field_of(register(SPIRAL_SPACING), 0, 20)
    marks = field_of(register(BURST), 0, 7)
    half_width = field_of(register(BURST), 8, 5)
    gap = field_of(register(SEARCH_GAP), 0, 16)
    spirals_per_rev = field_of(register(SPIRALS), 0, 10)
    spiral_first = field_of(register(SPIRALS), 16, 10)
    amplitude_minimum = field_of(register(AMP_MIN), 0, 18)
    gain_proportional_time = signed(register(GAIN_TIME), 12)
    gain_integral_time = signed(register(GAIN_TIME) >> 16, 12)
    gain_proportional_position = signed(register(GAIN_POS), 12)
    gain_integral_position = signed(register(GAIN_POS) >> 16, 12)
    gain_cross_time = signed(register(GAIN_CROSS), 12)
    gain_cross_position = signed(register(GAIN_CROSS) >> 16, 12)
    learn_shift = field_of(register(LEARN), 0, 4)
    assert 2 <= marks <= 64 and 1 <= half_width <= 31 and mark_spacing >= max(64, 2 * half_width + 5)
    assert spiral_spacing >= marks * mark_spacing + 2 * half_width + 80
    assert 1 <= spirals_per_rev <= 512

    start, acquisition_cycle = search(correlation, threshold, gap, cycles, quiet_start)
    spirals = []
    gate = [0] * cycles
    if start is None:
        return Result(cycles, None, None, spirals, gate, correlation, dibit)

    learned = list(configuration.rro_learned)
    integrator_time = 0
    integrator_position = 0
    bank = 0
    order = 1
    while True:
        base = start + order * spiral_spacing
        span_first = base - half_width - 32
        span_last = base + (marks - 1) * mark_spacing + half_width + 1
        if span_first >= positions:
            break
        for cycle in range(max(span_first // 4, 0), min(span_last // 4 + 1, cycles)):
            gate[cycle] = 1
        if span_last >= positions:
            break
        number = (spiral_first + order) % spirals_per_rev

        # Crossings
        crossings = []
        sums = [0] * 7
        for index in range(marks):
            expected = base + index * mark_spacing
            peak, middle, left, right, outcome = judge_window(
                correlation, expected, half_width, threshold)
            crossing = Crossing(index, expected, peak, middle, left, right, outcome)
            if outcome == ACCEPTED:
                crossing.delta = interpolate(middle, left, right)
                crossing.deviation = 256 * (peak - expected) + crossing.delta
                crossing.amplitude = int(dibit[peak])
                sums[0] += 1
                sums[1] += index
                sums[2] += index * index
                sums[3] += crossing.deviation
                sums[4] += index * crossing.deviation
                sums[5] += crossing.amplitude
                sums[6] += index * crossing.amplitude
            crossings.append(crossing)

        # Fit
        count, sum_index, sum_index_squared, sum_time, sum_index_time, \
            sum_amplitude, sum_index_amplitude = sums
        valid, time, position = fit(count, sum_index, sum_index_squared, sum_time,
                                    sum_index_time, sum_amplitude, sum_index_amplitude,
                                    marks, amplitude_minimum)
        time_word = (int(valid) << 31) | (count << 24) | (time & 0xFFFFFF)
        ampos_word = ((saturate(position, 16) & 0xFFFF) << 16) | (saturate(sum_amplitude, 16) & 0xFFFF)
        spiral = Spiral(order, number, bank, base, span_first, span_last, crossings, *sums, valid, time,
                        position, time_word, ampos_word)

        # Loops and learned RRO
        if valid:
            current = configuration.rro_current[number] if rro_enable else 0
            error_time = saturate(time - signed(current, 16), 16)
            error_position = saturate(position - signed(current >> 16, 16), 16)
            integrator_time = saturate(
                integrator_time + ((gain_integral_time * error_time
                                    + gain_cross_time * error_position) >> 8), 24)
            output_time = saturate(
                integrator_time + ((gain_proportional_time * error_time) >> 8), 24)
            integrator_position = saturate(
                integrator_position + ((gain_integral_position * error_position
                                        + gain_cross_position * error_time) >> 8), 24)
            output_position = saturate(
                integrator_position + ((gain_proportional_position * error_position) >> 8), 24)
            spiral.correction = ((output_position & 0xFFFFFF) << 24) | (output_time & 0xFFFFFF)
            if learn_enable:
                entry = learned[number]
                learned_time = saturate(signed(entry, 16) + (error_time >> learn_shift), 16)
                learned_position = saturate(signed(entry >> 16, 16) + (error_position >> learn_shift), 16)
                learned[number] = ((learned_position & 0xFFFF) << 16) | (learned_time & 0xFFFF)
                spiral.learned_word = learned[number]
        spiral.integrator_time = integrator_time
        spiral.integrator_position = integrator_position
        spirals.append(spiral)

        # Bank swap
        if number == spirals_per_rev - 1:
            bank ^= 1
        order += 1

    return Result(cycles, start, acquisition_cycle, spirals, gate, correlation, dibit)
