"""Write the testbench cases in tests/cases/ from the reference model."""

import argparse
import functools
import math
import shutil
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ssw_model as model  # noqa: E402

SYNC_TAPS = 16

# Signal construction
#
# A mark is a run of symbols at unit spacing: the signs of the sync coefficients (SYNC_TAPS symbols,
# the last one at the intended peak) times a sync amplitude, added to the dibit pattern (32 symbols
# of the PRBS, +1 for a one, also ending at the peak) times a dibit amplitude. A fractional peak
# position is made by linear interpolation between neighbouring samples. Gaussian noise is added,
# and the samples are rounded and clipped to [-32, 31]. The sync correlation then peaks at the mark,
# and the dibit correlation there is about 32 times the dibit amplitude, because the PRBS was chosen
# orthogonal to the sync signs over the overlap. Where a case needs exact correlation values (equal
# maxima, a maximum equal to the threshold, an amplitude sum of zero), single samples are then nudged
# until the model gives them; the newest coefficient is 1 so that one sample moves one value by 1.
#
# With only 16 taps the coefficients decide whether a mark between two samples is still seen. Their
# response to the sign pattern one sample early or late is kept positive (0.27 and 0.15 of the peak),
# so a mark midway between samples still reaches 0.6 of its peak, well above a threshold set for 3.2
# of 9. The PRBS is chosen with them so that the dibit pattern adds almost nothing to the sync
# correlation at the peak and its neighbours, and the peak does not move with the dibit amplitude.
# Its complement keeps that property, and the boundary case uses it, so that every bit of the
# template's PRBS word is seen at both values.

SYNC_COEFFICIENTS = [11, -16, 0, -10, 9, 15, 2, 10, 3, 10, 11, 14, 14, -16, -16, 1]
PRBS = 0xF470F874
PRBS_COMPLEMENT = ~PRBS & 0xFFFFFFFF
ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
TAIL_CYCLES = 32
RELEASE_CYCLES = 64
ACQUISITION_QUIET_LIMIT = 250


def coefficients():
    assert len(SYNC_COEFFICIENTS) == SYNC_TAPS
    return SYNC_COEFFICIENTS


def template_words(taps, prbs, threshold, fill_unused):
    """Eight template words, with nonzero unused slots and bits when fill_unused is set."""
    slots = list(taps) + [((k + 3) % 32 - 16) if fill_unused else 0 for k in range(36 - len(taps))]
    words = []
    for word in range(6):
        value = 0
        for j in range(6):
            value |= (slots[6 * word + j] & 31) << (5 * j)
        if fill_unused:
            value |= 2 << 30
        words.append(value)
    words.append(prbs & 0xFFFFFFFF)
    words.append((threshold & 0xFFFF) | ((0x5A00 if fill_unused else 0) << 16))
    return words


def threshold_for(amplitude):
    """The sync correlation of a clean mark of this amplitude at its peak."""
    return round(amplitude * sum(abs(value) for value in coefficients()))


def pack_pair(low, high):
    return (low & 0xFFFF) | ((high & 0xFFFF) << 16)


def pack_gain(low, high):
    return (low & 0xFFF) | ((high & 0xFFF) << 16)


def base_configuration(select, threshold, marks, half_width, mark_spacing, spiral_spacing,
                       search_gap, spirals_per_rev, spiral_first, amplitude_minimum,
                       time_gains, position_gains, cross_gains, learn_shift, rro_enable,
                       learn_enable, fill_unused=True, prbs=PRBS, taps=None):
    taps = coefficients() if taps is None else taps
    configuration = model.Configuration(sync_taps=SYNC_TAPS)
    words = template_words(taps, prbs, threshold, fill_unused)
    configuration.template_ram[8 * select:8 * select + 8] = words

    # Neighbouring templates differ, so a wrong select shows
    decoy = template_words([-value for value in taps], ~prbs, threshold // 2, fill_unused)
    for other in (select - 1, select + 1):
        if 0 <= other < 32:
            configuration.template_ram[8 * other:8 * other + 8] = decoy
    registers = configuration.registers
    registers[model.TEMPLATE_SELECT] = select
    registers[model.MARK_SPACING] = mark_spacing
    registers[model.SPIRAL_SPACING] = spiral_spacing
    registers[model.BURST] = marks | (half_width << 8)
    registers[model.SEARCH_GAP] = search_gap
    registers[model.SPIRALS] = spirals_per_rev | (spiral_first << 16)
    registers[model.AMP_MIN] = amplitude_minimum
    registers[model.GAIN_TIME] = pack_gain(*time_gains)
    registers[model.GAIN_POS] = pack_gain(*position_gains)
    registers[model.GAIN_CROSS] = pack_gain(*cross_gains)
    registers[model.LEARN] = learn_shift
    registers[model.CONTROL] = 1 | (rro_enable << 1) | (learn_enable << 2)
    return configuration


class Stream:
    def __init__(self, cycles, prbs=PRBS):
        self.wave = np.zeros(4 * cycles)
        self.prbs = prbs

    def add_mark(self, peak, sync_amplitude, dibit_amplitude):
        signs = [1 if value >= 0 else -1 for value in coefficients()]
        symbols = np.zeros(32)
        symbols[32 - SYNC_TAPS:] += sync_amplitude * np.array(signs)
        symbols += dibit_amplitude * np.array([1 if (self.prbs >> k) & 1 else -1 for k in range(32)])
        first = peak - 31
        base = math.floor(first)
        fraction = first - base
        for shift, weight in ((0, 1 - fraction), (1, fraction)):
            index = base + shift + np.arange(32)
            inside = (index >= 0) & (index < self.wave.size)
            self.wave[index[inside]] += weight * symbols[inside]

    def add_noise(self, rng, sigma):
        self.wave += rng.normal(0.0, sigma, self.wave.size)

    def samples(self):
        return np.clip(np.rint(self.wave), -32, 31).astype(np.int64)


def correlation_at(samples, position):
    return int(np.dot(samples[position - SYNC_TAPS + 1:position + 1], coefficients()))


def tune(samples, goals):
    """Nudge samples until every goal holds exactly.

    A goal ("equal", first, second) asks c[second] == c[first], and ("value", target, second) asks
    c[second] == target. The goals are met in order of their second position, each by moving
    samples in that position's support one step at a time, taking the move that reduces the error
    of the goals met so far the most.
    """
    goals = sorted(goals, key=lambda goal: goal[2])
    for count in range(1, len(goals) + 1):
        active = goals[:count]

        def error():
            total = 0
            for kind, first, second in active:
                target = first if kind == "value" else correlation_at(samples, first)
                total += abs(correlation_at(samples, second) - target)
            return total

        latest = active[-1][2]
        current = error()
        while current:
            best = None
            for position in range(latest - SYNC_TAPS + 1, latest + 1):
                for step in (-8, -4, -3, -2, -1, 1, 2, 3, 4, 8):
                    value = samples[position] + step
                    if not -30 <= value <= 29:
                        continue
                    samples[position] = value
                    trial = error()
                    samples[position] = value - step
                    if trial < current and (best is None or trial < best[0]):
                        best = (trial, position, step)
            assert best is not None, goals
            current, position, step = best
            samples[position] += step


def add_burst(stream, rng, base, marks, mark_spacing, offset=0.0, sync=9.0, centre=None,
              width=None, dibit_peak=6.0, dibit_floor=1.0, jitter=0.12, skip=(), limit=2.4):
    """Marks of one burst around base + i * mark_spacing, with a dibit envelope."""
    centre = (marks - 1) / 2 if centre is None else centre
    width = marks / 3.5 if width is None else width
    for i in range(marks):
        if i in skip:
            continue
        deviation = max(-limit, min(limit, offset + rng.normal(0.0, jitter)))
        dibit = dibit_floor + dibit_peak * math.exp(-((i - centre) / width) ** 2)
        stream.add_mark(base + i * mark_spacing + deviation, sync, dibit)


def adjust_amplitude_sum(samples, configuration, order, target, quiet_start=model.QUIET_LIMIT):
    """Move the oldest dibit-only samples of a spiral's accepted marks until its Sa equals target."""
    prbs = configuration.template()[1]
    for _ in range(8):
        result = model.run(configuration, model.pack_samples(samples), quiet_start)
        spiral = result.spirals[order - 1]
        needed = target - spiral.sum_amplitude
        if needed == 0:
            return
        for crossing in spiral.crossings:
            if crossing.outcome != model.ACCEPTED or needed == 0:
                continue
            for k in range(4):
                position = crossing.peak - 31 + k
                step = max(-20, min(20, needed)) * prbs[k]
                value = max(-30, min(29, samples[position] + step))
                needed -= (value - samples[position]) * prbs[k]
                samples[position] = value
                if needed == 0:
                    break
    raise AssertionError(f"amplitude sum of spiral {order} did not reach {target}")


def ramp_to_peak(samples, peak, rise, threshold):
    """Reshape the samples before a peak so that the sync correlation climbs through THR.

    c[peak - rise] to c[peak - 1] rise in steps of about 60 from THR + 40, c[peak - rise - 1] stays
    below THR and c[peak] keeps its value, so the above-threshold run opens rise positions before
    its only peak. Single-sample moves that most reduce the squared error are taken until none
    helps; integer steps keep the result the same on every machine.
    """
    positions = list(range(peak - rise - 1, peak + 1))
    targets = [threshold - 100] + [threshold + 40 + 60 * j for j in range(rise)]
    targets.append(correlation_at(samples, peak))
    low = positions[0] - SYNC_TAPS + 1

    def errors():
        return np.array([correlation_at(samples, n) - t for n, t in zip(positions, targets)])

    current = (errors() ** 2).sum()
    while current:
        best = None
        for position in range(low, peak + 1):
            for step in (-8, -4, -3, -2, -1, 1, 2, 3, 4, 8):
                value = samples[position] + step
                if not -30 <= value <= 29:
                    continue
                samples[position] = value
                trial = (errors() ** 2).sum()
                samples[position] = value - step
                if trial < current and (best is None or trial < best[0]):
                    best = (trial, position, step)
        if best is None:
            break
        current, position, step = best
        samples[position] += step
    assert np.abs(errors()).max() < 25, (peak, errors())


def search_with_rule(correlation, threshold, gap, cycles, quiet_start, rule):
    """Acquisition position under the run count as specified ("held") or a faulty one.

    "unheld" compares the quiet count of the peak's cycle, which is 0 after the first cycle of a
    run. "counting" keeps adding one to the run count in each further cycle of the run, as if the
    quiet time were measured up to the peak's cycle.
    """
    quiet = quiet_start
    above_before = False
    run = 0
    for cycle in range(cycles):
        positions = range(4 * cycle, 4 * cycle + 4)
        above = any(correlation[n] > threshold for n in positions)
        if above and not above_before:
            run = quiet
        elif above and rule == "counting":
            run += 1
        count = quiet if rule == "unheld" else run
        quiet = 0 if above else min(quiet + 1, model.QUIET_LIMIT)
        peaks = [n for n in positions
                 if correlation[n] > threshold
                 and correlation[n] > (correlation[n - 1] if n > 0 else 0)
                 and correlation[n] >= correlation[n + 1]]
        if peaks and count >= gap:
            return peaks[0]
        above_before = above
    return None


def above_cycles(correlation, threshold, cycles):
    return [bool((correlation[4 * k:4 * k + 4] > threshold).any()) for k in range(cycles)]


# Case files

def hex_lines(values, digits):
    mask = (1 << (4 * digits)) - 1
    return "".join(f"{value & mask:0{digits}x}\n" for value in values)


def write_case(name, configuration, sample_words, result, setup, root=CASES):
    folder = root / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    spirals = result.spirals
    assert spirals, name
    records = []
    for bank, spiral, time_word, ampos_word in result.records:
        records += [(bank << 12) | spiral, time_word, ampos_word]
    learned = []
    for spiral, word in result.learned_writes:
        learned += [spiral, word]
    guards = [(int(valid) << 31) | cycle for valid, cycle in result.guards]
    meta = [len(sample_words), len(result.corrections), len(spirals), len(setup),
            spirals[0].span_first // 4, spirals[-1].guard_position // 4,
            len(result.learned_writes), len(guards)]
    files = {
        "meta.hex": hex_lines(meta, 8),
        "setup.hex": hex_lines([(address << 32) | data for address, data in setup], 12),
        "samples.hex": hex_lines(sample_words, 6),
        "corrections.hex": hex_lines(result.corrections, 12),
        "records.hex": hex_lines(records, 8),
        "learned.hex": hex_lines(learned, 8),
        "guards.hex": hex_lines(guards, 8),
        "gate.hex": "".join(f"{bit}\n" for bit in result.gate),
    }
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    return meta


def finish(name, configuration, positions, quiet_start=model.QUIET_LIMIT, expected_start=None,
           root=CASES):
    """Run the model on a stream and write the case; returns the result."""
    sample_words = model.pack_samples(positions)
    result = model.run(configuration, sample_words, quiet_start)
    if expected_start is not None:
        assert result.acquisition_position == expected_start, (name, result.acquisition_position)
    check_margins(name, configuration, result)
    spirals_per_rev = model.field_of(configuration.register(model.SPIRALS), 0, 10)
    numbers = [spiral.number for spiral in result.spirals]
    numbers.append((numbers[-1] + 1) % spirals_per_rev)
    setup = configuration.setup_writes(
        [word for word in range(256) if configuration.template_ram[word]],
        sorted(set(numbers) | set(range(min(spirals_per_rev, 32)))))
    meta = write_case(name, configuration, sample_words, result, setup, root)
    print(f"{root.relative_to(CASES) / name}: {meta[0]} cycles, {meta[2]} spirals, "
          f"{meta[1]} corrections, {meta[6]} learned writes, {meta[3]} setup writes")
    return result


def check_margins(name, configuration, result):
    """The stream must end after the last correction and well before the next record."""
    register = configuration.register
    spacing = model.field_of(register(model.SPIRAL_SPACING), 0, 20)
    last = result.spirals[-1]
    assert result.stream_cycles - last.guard_position // 4 >= TAIL_CYCLES - 4, name
    next_guard = (last.guard_position + spacing) // 4
    assert next_guard - result.stream_cycles >= RELEASE_CYCLES, name


def stream_length(start, spiral_spacing, spirals, marks, mark_spacing, half_width):
    last_guard = start + spirals * spiral_spacing + (marks - 1) * mark_spacing + half_width + 1
    return last_guard // 4 + TAIL_CYCLES


def random_tables(rng, spirals, scale_time, scale_position):
    table = []
    for _ in range(spirals):
        time = int(rng.integers(-scale_time, scale_time + 1))
        position = int(rng.integers(-scale_position, scale_position + 1))
        table.append(pack_pair(time, position))
    return table + [0] * (512 - spirals)


# Cases

def case_workload():
    rng = np.random.default_rng(1001)
    marks, half_width, mark_spacing, spiral_spacing = 64, 3, 68, 4882
    spirals_per_rev, spiral_first, tracked = 6, 4, 14
    threshold = threshold_for(3.2)
    configuration = base_configuration(
        select=5, threshold=threshold, marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=60,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=2000,
        time_gains=(180, 36), position_gains=(150, 28), cross_gains=(-14, 9),
        learn_shift=2, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 300, 1500)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 200, 800)
    configuration.rro_learned[3] = pack_pair(32760, -32760)

    start = 211
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    stream.add_mark(start, 9.0, 4.0)
    for i in range(1, marks):
        stream.add_mark(start + i * mark_spacing, 9.0, 4.0)
    missed = {(3, 17), (6, 0), (9, 63), (11, 40), (11, 41)}
    for order in range(1, tracked + 1):
        number = (spiral_first + order) % spirals_per_rev
        phase = 2 * math.pi * number / spirals_per_rev
        offset = 1.1 * math.sin(phase + 0.4) + rng.normal(0.0, 0.25)
        slope = rng.normal(0.0, 0.008)
        centre = 31.5 + 6.0 * math.sin(phase + 1.3) + rng.normal(0.0, 1.0)
        sync = 9.0 + rng.normal(0.0, 0.4)
        for i in range(marks):
            if (order, i) in missed:
                continue
            deviation = offset + slope * (i - 31.5) + rng.normal(0.0, 0.12)
            deviation = max(-2.4, min(2.4, deviation))
            dibit = 1.0 + 7.0 * math.exp(-((i - centre) / 18.0) ** 2)
            peak = start + order * spiral_spacing + i * mark_spacing + deviation
            stream.add_mark(peak, sync, dibit)
    stream.add_noise(rng, 0.8)
    result = finish("workload", configuration, stream.samples(), expected_start=start)
    outcomes = [c.outcome for spiral in result.spirals for c in spiral.crossings]
    missed_count = sum(outcome != model.ACCEPTED for outcome in outcomes)
    assert len(missed) <= missed_count <= len(missed) + 10, missed_count
    assert all(spiral.valid for spiral in result.spirals)
    return result


def case_sparse():
    rng = np.random.default_rng(8008)
    marks, half_width, mark_spacing, spiral_spacing = 16, 5, 120, 2204
    spirals_per_rev, spiral_first, tracked = 5, 2, 6
    threshold = threshold_for(3.2)
    configuration = base_configuration(
        select=9, threshold=threshold, marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=60,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=500,
        time_gains=(160, 30), position_gains=(140, 25), cross_gains=(-10, 8),
        learn_shift=3, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 300, 1500)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 200, 800)

    # Marks 30 cycles apart, so every datapath clock gate closes between the windows of a burst
    start = 211
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    for i in range(marks):
        stream.add_mark(start + i * mark_spacing, 9.0, 4.0)
    missed = {(2, 0), (4, 7)}
    for order in range(1, tracked + 1):
        offset = rng.normal(0.0, 1.0)
        for i in range(marks):
            if (order, i) in missed:
                continue
            deviation = max(-4.4, min(4.4, offset + rng.normal(0.0, 0.3)))
            dibit = 1.0 + 6.0 * math.exp(-((i - 7.5) / 5.0) ** 2)
            stream.add_mark(start + order * spiral_spacing + i * mark_spacing + deviation, 9.0, dibit)
    stream.add_noise(rng, 0.8)
    result = finish("sparse", configuration, stream.samples(), expected_start=start)
    assert all(spiral.valid for spiral in result.spirals)
    return result


PEAK_SCENARIOS = [
    # Name, marks as (offset from E, sync, dibit) where p and q are solved, equalities between
    # offsets from E, expected outcome (None for any miss), expected peak offset from E
    ("centred", [(0.0, 9, 4)], [], model.ACCEPTED, 0),
    ("quarter late", [(0.25, 9, 4)], [], model.ACCEPTED, 0),
    ("early 0.4", [(-0.4, 9, 4)], [], model.ACCEPTED, 0),
    ("left inner edge", [(-3.0, 9, 4)], [], model.ACCEPTED, -3),
    ("right inner edge", [(3.0, 9, 4)], [], model.ACCEPTED, 3),
    ("left guard", [(-4.0, 9, 4)], [], None, None),
    ("right guard", [(4.0, 9, 4)], [], None, None),
    ("left guard, shoulder inside", [(-3.6, 14, 4)], [], model.LEFT_NOT_BELOW, -3),
    ("right guard, shoulder inside", [(3.6, 14, 4)], [], model.RIGHT_ABOVE, 3),
    ("flat midway", [("p", 12, 4)], [(0, 1)], model.ACCEPTED, 0),
    ("flat right edge and guard", [("p", 12, 4)], [(3, 4)], model.ACCEPTED, 3),
    ("flat left guard and edge", [("p", 12, 4)], [(-4, -3)], model.LEFT_NOT_BELOW, -3),
    ("flat left edge", [("p", 12, 4)], [(-3, -2)], model.ACCEPTED, -3),
    ("equal maxima apart", [(-1.0, 6, 2), (1.0, "p", 2)], [(-1, 1)], model.ACCEPTED, -1),
    ("flat three", [(-1.0, 5, 2), (0.0, "q", 0), (1.0, "p", 2)], [(-1, 0), (-1, 1)],
     model.ACCEPTED, -1),
    ("below threshold", [(0.0, 3, 4)], [], model.BELOW_THRESHOLD, None),
    ("at threshold", [(0.0, "p", 4)], [("threshold", 0)], model.BELOW_THRESHOLD, 0),
    ("threshold plus one", [(0.0, "p", 4)], [("threshold plus one", 0)], model.ACCEPTED, 0),
    ("no mark", [], [], model.BELOW_THRESHOLD, None),
    ("offset nearest below a rounding point", [("p", "s", "d")], [("rounding", ("below", 0))],
     model.ACCEPTED, 0),
    ("offset second nearest below a rounding point", [("p", "s", "d")], [("rounding", ("below", 1))],
     model.ACCEPTED, 0),
    ("offset third nearest below a rounding point", [("p", "s", "d")], [("rounding", ("below", 2))],
     model.ACCEPTED, 0),
    ("offset nearest above a rounding point", [("p", "s", "d")], [("rounding", ("above", 0))],
     model.ACCEPTED, 0),
    ("offset second nearest above a rounding point", [("p", "s", "d")], [("rounding", ("above", 1))],
     model.ACCEPTED, 0),
    ("offset third nearest above a rounding point", [("p", "s", "d")], [("rounding", ("above", 2))],
     model.ACCEPTED, 0),
]


def rounding_remainder(middle, left, right):
    """Part of r * y(q) + 2^(8+e) that the offset's shift drops, and the shift's step."""
    curvature = 2 * middle - left - right
    y, e = model.reciprocal(curvature)
    step = 1 << (9 + e)
    return ((right - left) * y + (1 << (8 + e))) % step, step


@functools.cache
def lone_marks():
    """Correlations at E - 1, E and E + 1 and the sample after E of lone marks near E."""
    peak = 40
    amplitudes = np.arange(7.0, 11.0, 0.004)
    taps = np.array(coefficients())
    candidates = {}
    for dibit in (2.0, 3.0, 4.0, 5.0, 6.0):
        for offset in np.arange(-0.4, 0.4, 0.004):
            sync_part = Stream(16, 0)
            sync_part.add_mark(peak + offset, 1.0, 0.0)
            dibit_part = Stream(16)
            dibit_part.add_mark(peak + offset, 0.0, dibit)
            waves = amplitudes[:, None] * sync_part.wave[None, :] + dibit_part.wave[None, :]
            samples = np.clip(np.rint(waves), -32, 31).astype(np.int64)
            values = [samples[:, n - SYNC_TAPS + 1:n + 1] @ taps for n in (peak - 1, peak, peak + 1)]
            for row, key in enumerate(zip(*values, samples[:, peak + 1])):
                mark = (round(float(offset), 3), round(float(amplitudes[row]), 3), dibit)
                candidates.setdefault(tuple(int(value) for value in key), mark)
    return candidates


@functools.cache
def rounding_marks(side, keep=None):
    """Lone marks near E, each with a nudge of the sample after E, nearest first to a rounding point.

    "below" ranks by the dropped remainder's distance below the step, "above" by the remainder
    itself. The mark's position and amplitudes give the coarse choice, and the sample after the
    peak, which moves the right neighbour alone, the fine one. The mark is formed alone, which
    holds in a peaks window, where no other mark or noise reaches the peak's neighbours. Each
    entry ends with the values (L, M, R) that the mark and nudge give. With keep, only values for
    which keep(M, L, R) holds are ranked.
    """
    ranked = {}
    for (left, middle, right, after), mark in sorted(lone_marks().items()):
        for nudge in range(-30 - after, 30 - after):
            if not middle > left or not middle >= right + nudge:
                continue
            if keep is not None and not keep(middle, left, right + nudge):
                continue
            remainder, step = rounding_remainder(middle, left, right + nudge)
            distance = (step - remainder if side == "below" else remainder) / step
            key = (left, middle, right + nudge)
            if key not in ranked or distance < ranked[key][0]:
                ranked[key] = (distance, mark, nudge, key)
    return sorted(ranked.values())[:3]


def rounding_mark(side, rank, keep=None):
    distance, (offset, amplitude, dibit), nudge, values = rounding_marks(side, keep)[rank]
    return {"p": offset, "s": amplitude, "d": dibit, "nudge": nudge, "values": values}


def offset_row(middle, left, right, digit):
    """Booth digit and multiple of one row of the peak unit's offset product.

    The unit scales r = R - L by 2^(16 - e(q)) to 18 bits and multiplies it by y(q) in radix-4
    Booth digits; row `digit` holds the digit's magnitude times y, inverted for a negative digit.
    """
    y, e = model.reciprocal(2 * middle - left - right)
    scaled = ((right - left) << (16 - e)) & ((1 << 18) - 1)
    bits = ((scaled << 1) >> (2 * digit)) & 7
    value = (bits & 1) + ((bits >> 1) & 1) - 2 * (bits >> 2)
    return value, abs(value) * y


# A row bit that is wrong at bit 13 of row 3 moves the offset product by 2^19, 1/64 of a rounding
# step, so it shows only in an offset that close to a rounding point. These select marks whose
# row 3 is zero or one times y with that bit clear, to be put just below a rounding point for a
# digit of 0 or +1 and just above one for -1, whose row is inverted.
def row_three_clear_rising(middle, left, right):
    value, multiple = offset_row(middle, left, right, 3)
    return value in (0, 1) and not (multiple >> 13) & 1


def row_three_clear_falling(middle, left, right):
    value, multiple = offset_row(middle, left, right, 3)
    return value == -1 and not (multiple >> 13) & 1


def scenario_wave(marks, values, expected, size):
    stream = Stream(size // 4)
    for offset, sync, dibit in marks:
        offset = values.get(offset, offset) if isinstance(offset, str) else offset
        sync = values.get(sync, sync) if isinstance(sync, str) else sync
        dibit = values.get(dibit, dibit) if isinstance(dibit, str) else dibit
        stream.add_mark(expected + offset, sync, dibit)
    return stream.wave


def solve_scenario(marks, equalities, expected, threshold, size):
    """Parameters that meet the equalities on the unrounded waveform."""
    names = sorted({item for mark in marks for item in mark if isinstance(item, str)})
    if not names:
        return {}
    offsets = {mark[0] for mark in marks}
    guess = {name: equalities[0][0] + 0.5 if name in offsets else 6.0 for name in names}

    def residuals(values):
        wave = scenario_wave(marks, values, expected, size)
        taps = np.array(coefficients(), dtype=float)
        result = []
        for first, second in equalities:
            c_second = float(np.dot(wave[expected + second - SYNC_TAPS + 1:expected + second + 1], taps))
            if first == "threshold":
                result.append(c_second - threshold)
            elif first == "threshold plus one":
                result.append(c_second - threshold - 1)
            else:
                c_first = float(np.dot(wave[expected + first - SYNC_TAPS + 1:expected + first + 1], taps))
                result.append(c_second - c_first)
        return np.array(result)

    base = residuals(guess)
    jacobian = np.zeros((len(equalities), len(names)))
    for column, name in enumerate(names):
        moved = dict(guess)
        moved[name] += 0.01
        jacobian[:, column] = (residuals(moved) - base) / 0.01
    step = np.linalg.solve(jacobian, -base)
    return {name: guess[name] + step[column] for column, name in enumerate(names)}


def case_peaks():
    rng = np.random.default_rng(2002)
    marks, half_width, mark_spacing, spiral_spacing = 4, 3, 64, 402
    threshold = threshold_for(4.33)
    amplitude_minimum = 100
    spirals = len(PEAK_SCENARIOS)
    configuration = base_configuration(
        select=0, threshold=threshold, marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=24,
        spirals_per_rev=32, spiral_first=31, amplitude_minimum=amplitude_minimum,
        time_gains=(256, 64), position_gains=(200, 40), cross_gains=(20, -20),
        learn_shift=0, rro_enable=0, learn_enable=1, fill_unused=False)
    configuration.rro_current = random_tables(rng, 32, 500, 500)
    configuration.rro_learned = random_tables(rng, 32, 100, 100)

    # Three ordinary marks per spiral around the scenario in window 2. A rounding scenario keeps
    # only the mark in window 3, so that the two crossings alone set the fitted time and a step of
    # the offset always moves it.
    start = 150
    cycles = stream_length(start, spiral_spacing, spirals, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    stream.add_mark(start, 9.0, 5.0)
    special = {}
    for order, (name, _, equalities, _, _) in enumerate(PEAK_SCENARIOS, start=1):
        base = start + order * spiral_spacing
        rounding = any(first == "rounding" for first, _ in equalities)
        for i in (0, 1, 3):
            jitter = rng.uniform(-0.3, 0.3)
            if not rounding or i == 3:
                stream.add_mark(base + i * mark_spacing + jitter, 9.0, 3.0 + i)
        special[order] = base + 2 * mark_spacing

    # Noise away from the scenario windows
    noise = rng.normal(0.0, 0.6, stream.wave.size)
    for expected in special.values():
        noise[expected - 40:expected + 12] = 0.0
    stream.wave += noise

    # Scenario marks, solved for their equalities
    nudges = {}
    for order, (name, scenario, equalities, _, _) in enumerate(PEAK_SCENARIOS, start=1):
        if equalities and equalities[0][0] == "rounding":
            values = rounding_mark(*equalities[0][1])
            nudges[special[order] + 1] = values["nudge"]
        else:
            values = solve_scenario(scenario, equalities, special[order], threshold, stream.wave.size)
        stream.wave += scenario_wave(scenario, values, special[order], stream.wave.size)
    samples = stream.samples()
    for position, nudge in nudges.items():
        samples[position] += nudge

    # Exact values after rounding
    for order, (name, _, equalities, _, _) in enumerate(PEAK_SCENARIOS, start=1):
        e = special[order]
        goals = []
        for first, second in equalities:
            if first == "threshold":
                goals.append(("value", threshold, e + second))
            elif first == "threshold plus one":
                goals.append(("value", threshold + 1, e + second))
            elif first == "rounding":
                continue
            else:
                goals.append(("equal", e + first, e + second))
        if goals:
            tune(samples, goals)

    result = finish("peaks", configuration, samples, expected_start=start)
    for spiral, (name, _, _, outcome, offset) in zip(result.spirals, PEAK_SCENARIOS):
        crossing = spiral.crossings[2]
        others = spiral.crossings[:2] + spiral.crossings[3:]
        if "rounding point" in name:
            others = spiral.crossings[3:]
            assert spiral.count == 2 and spiral.valid, name
            for step in (-1, 1):
                moved = model.fit(spiral.count, spiral.sum_index, spiral.sum_index_squared,
                                  spiral.sum_time + step, spiral.sum_index_time + 2 * step,
                                  spiral.sum_amplitude, spiral.sum_index_amplitude, marks,
                                  amplitude_minimum)
                assert moved[1] != spiral.time, name
        assert all(c.outcome == model.ACCEPTED for c in others), name
        if outcome is not None:
            assert crossing.outcome == outcome, (name, crossing)
        else:
            assert crossing.outcome != model.ACCEPTED, (name, crossing)
        if offset is not None:
            assert crossing.peak - crossing.expected == offset, (name, crossing)
        if name.startswith("flat") and outcome == model.ACCEPTED:
            assert crossing.middle == crossing.right and crossing.delta == 128, (name, crossing)
        if "rounding point" in name:
            remainder, step = rounding_remainder(crossing.middle, crossing.left, crossing.right)
            distance = step - remainder if "below" in name else remainder
            assert distance < step >> 15, (name, crossing, distance, step)
            print(f"peaks: {name}, L M R {crossing.left} {crossing.middle} {crossing.right}, "
                  f"{distance} of {step} from the rounding point")
    return result


def case_missed():
    rng = np.random.default_rng(3003)
    marks, half_width, mark_spacing, spiral_spacing = 64, 3, 64, 4190
    threshold = threshold_for(3.2)
    configuration = base_configuration(
        select=9, threshold=threshold, marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=28,
        spirals_per_rev=8, spiral_first=0, amplitude_minimum=200,
        time_gains=(220, 50), position_gains=(160, 30), cross_gains=(11, -7),
        learn_shift=3, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, 8, 200, 1000)
    configuration.rro_learned = random_tables(rng, 8, 200, 1000)

    # Spirals: exact times all present, the same with the last missed, missed at the start, in
    # the middle and at the end, one accepted, none accepted, two accepted
    start = 180
    plans = [
        ("exact", ()),
        ("exact, last missed", (63,)),
        ("start", (0, 1, 2)),
        ("middle", (10, 31, 32)),
        ("end", (61, 62, 63)),
        ("one accepted", tuple(i for i in range(marks) if i != 20)),
        ("none accepted", tuple(range(marks))),
        ("two accepted", tuple(i for i in range(marks) if i not in (5, 50))),
    ]
    cycles = stream_length(start, spiral_spacing, len(plans), marks, mark_spacing, half_width)
    stream = Stream(cycles)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    quiet = []
    for order, (name, skip) in enumerate(plans, start=1):
        base = start + order * spiral_spacing
        if name.startswith("exact"):
            for i in range(marks):
                if i not in skip:
                    stream.add_mark(base + i * mark_spacing + 0.3, 9.0, 4.0)
            quiet.append(base)
            continue
        add_burst(stream, rng, base, marks, mark_spacing, offset=rng.normal(0.0, 0.8),
                  centre=30.0 + 4 * order, dibit_floor=3.0, skip=skip)

        # Missed in three ways: absent, weak, and outside the window
        if name == "start":
            stream.add_mark(base + 0.2, 3.0, 4.0)
            stream.add_mark(base + mark_spacing + 9.0, 9.0, 4.0)
        if name == "middle":
            stream.add_mark(base + 31 * mark_spacing - 12.0, 9.0, 4.0)
        if name == "end":
            stream.add_mark(base + 63 * mark_spacing + 0.1, 2.5, 4.0)
    noise = rng.normal(0.0, 0.7, stream.wave.size)
    for base in quiet:
        noise[base - 40:base + marks * mark_spacing] = 0.0
    stream.wave += noise

    result = finish("missed", configuration, stream.samples(), expected_start=start)
    counts = [spiral.count for spiral in result.spirals]
    assert counts == [64, 63, 61, 61, 61, 1, 0, 2], counts
    assert [spiral.valid for spiral in result.spirals] == [True] * 5 + [False, False, True]
    exact, last_missed = result.spirals[0], result.spirals[1]
    assert len({c.deviation for c in exact.crossings}) == 1
    assert abs(exact.time - last_missed.time) <= 1, (exact.time, last_missed.time)
    return result


def case_gain():
    rng = np.random.default_rng(4004)
    marks, half_width, mark_spacing, spiral_spacing = 16, 3, 64, 1202
    threshold = threshold_for(3.46)
    amplitude_minimum = 1
    configuration = base_configuration(
        select=17, threshold=threshold, marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=40,
        spirals_per_rev=16, spiral_first=3, amplitude_minimum=amplitude_minimum,
        time_gains=(1500, 2047), position_gains=(-2048, 2047), cross_gains=(-1024, 777),
        learn_shift=7, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, 16, 30000, 30000)
    configuration.rro_learned = random_tables(rng, 16, 30000, 30000)

    # Spirals: one burst at two read gains, Sa of zero, an ordinary burst, Sa negative, Sa equal to
    # AMP_MIN with the amplitude at both ends (position saturates), ordinary
    start = 160
    plans = ["gain", "gain hot", "zero", "ordinary", "negative", "at minimum", "ordinary"]
    cycles = stream_length(start, spiral_spacing, len(plans), marks, mark_spacing, half_width)

    # The two gain bursts are built in units of 4 and 5 samples, so the hotter one is exactly 25%
    # larger and every correlation scales by 5/4
    units = Stream(cycles)
    offsets = rng.uniform(-1.5, 1.5, marks)
    for i in range(marks):
        dibit = 0.3 + 1.2 * math.exp(-((i - 9.2) / 4.0) ** 2)
        for order in (1, 2):
            units.add_mark(start + order * spiral_spacing + i * mark_spacing + offsets[i], 1.75, dibit)
    unit_samples = np.rint(units.wave).astype(np.int64)
    scale = np.zeros(unit_samples.size, dtype=np.int64)
    scale[start + spiral_spacing - 64:start + 2 * spiral_spacing - 64] = 4
    scale[start + 2 * spiral_spacing - 64:start + 3 * spiral_spacing - 64] = 5

    stream = Stream(cycles)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    for order, plan in enumerate(plans, start=1):
        base = start + order * spiral_spacing
        if plan == "ordinary":
            add_burst(stream, rng, base, marks, mark_spacing, offset=rng.normal(0.0, 0.7), centre=5.0)
        elif plan == "zero":
            for i in range(marks):
                stream.add_mark(base + i * mark_spacing + rng.uniform(-1, 1), 9.0, 3.0 if i % 2 else -3.0)
        elif plan == "negative":
            add_burst(stream, rng, base, marks, mark_spacing, dibit_peak=-5.0, dibit_floor=-1.0)
        elif plan == "at minimum":
            for i in range(marks):
                stream.add_mark(base + i * mark_spacing + int(rng.integers(-2, 3)), 9.0,
                                -18.0 if i < marks // 2 else 18.0)
    noise = rng.normal(0.0, 0.7, stream.wave.size)
    noise[scale > 0] = 0.0
    stream.wave += noise
    samples = np.where(scale > 0, unit_samples * scale, stream.samples())
    samples = np.clip(samples, -32, 31)

    adjust_amplitude_sum(samples, configuration, plans.index("zero") + 1, 0)
    adjust_amplitude_sum(samples, configuration, plans.index("at minimum") + 1, amplitude_minimum)

    result = finish("gain", configuration, samples, expected_start=start)
    spirals = result.spirals
    cool, hot = spirals[0], spirals[1]
    assert cool.count == hot.count == marks
    assert 5 * cool.sum_amplitude == 4 * hot.sum_amplitude
    assert cool.position == hot.position and cool.time == hot.time, (cool, hot)
    assert spirals[2].sum_amplitude == 0 and not spirals[2].valid
    assert spirals[4].sum_amplitude < 0 and not spirals[4].valid
    assert spirals[5].sum_amplitude == amplitude_minimum and spirals[5].valid
    assert spirals[5].position == (1 << 23) - 1
    assert all(spiral.count == marks for spiral in spirals)
    return result


def case_boundary():
    rng = np.random.default_rng(5005)
    marks, half_width, mark_spacing = 8, 7, 65
    spiral_spacing = marks * mark_spacing + 2 * half_width + 80
    spirals_per_rev, spiral_first, tracked = 3, 1, 10
    configuration = base_configuration(
        select=31, threshold=threshold_for(4.1), marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=24,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=300,
        time_gains=(100, 20), position_gains=(90, 15), cross_gains=(5, 5),
        learn_shift=1, rro_enable=1, learn_enable=1, prbs=PRBS_COMPLEMENT)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 400, 400)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 400, 400)

    # The last spiral of each revolution runs late, up to the edge of its last window. Spirals 5
    # and 6 have Sa one below AMP_MIN and equal to it.
    start = 140
    amplitude_minimum = 300
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles, PRBS_COMPLEMENT)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    for order in range(1, tracked + 1):
        number = (spiral_first + order) % spirals_per_rev
        offset = 6.6 if number == spirals_per_rev - 1 else rng.normal(0.0, 1.5)
        weak = order in (5, 6)
        add_burst(stream, rng, start + order * spiral_spacing, marks, mark_spacing, offset=offset,
                  centre=rng.uniform(2, 5), limit=6.7, dibit_peak=1.5 if weak else 6.0,
                  dibit_floor=0.5 if weak else 1.0)
    stream.add_noise(rng, 0.7)
    samples = stream.samples()
    adjust_amplitude_sum(samples, configuration, 5, amplitude_minimum - 1)
    adjust_amplitude_sum(samples, configuration, 6, amplitude_minimum)

    result = finish("boundary", configuration, samples, expected_start=start)
    spirals = result.spirals
    assert spiral_spacing % 4 != 0
    assert sum(spiral.number == spirals_per_rev - 1 for spiral in spirals) >= 3
    assert all(spiral.count == marks for spiral in spirals)
    assert [spiral.valid for spiral in spirals] == [True] * 4 + [False] + [True] * 5
    return result


def case_acquisition():
    rng = np.random.default_rng(6006)
    marks, half_width, mark_spacing, spiral_spacing = 16, 3, 64, 3002
    search_gap = 300
    threshold = threshold_for(3.2)
    configuration = base_configuration(
        select=12, threshold=threshold, marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=search_gap,
        spirals_per_rev=512, spiral_first=511, amplitude_minimum=500,
        time_gains=(128, 32), position_gains=(128, 32), cross_gains=(-3, 3),
        learn_shift=4, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, 512, 300, 300)
    configuration.rro_learned = random_tables(rng, 512, 300, 300)

    # The stream opens inside mark 8 of a burst, and a stray mark follows that burst after fewer
    # than SEARCH_GAP quiet cycles
    previous = 20 - 8 * mark_spacing
    stray = previous + marks * mark_spacing + 4 * 90

    # A decoy run opens after SEARCH_GAP - 1 quiet cycles and peaks two cycles later. The run of
    # the acquired burst's first mark opens after exactly SEARCH_GAP quiet cycles and also rises
    # for two cycles before its peak, so the run count must be held across cycles, and taken
    # from the cycle before the run, for acquisition to succeed there.
    rise = 5
    decoy = 4 * (stray // 4 + search_gap + 2)
    start = 4 * (decoy // 4 + search_gap + 3)
    tracked = 3
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    for i in range(8, marks):
        stream.add_mark(previous + i * mark_spacing, 9.0, 4.0)
    stream.add_mark(stray, 9.0, 4.0)
    assert (start - stray) // 4 > search_gap + 8
    stream.add_mark(decoy, 9.0, 4.0)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    for order in range(1, tracked + 1):
        add_burst(stream, rng, start + order * spiral_spacing, marks, mark_spacing,
                  offset=rng.normal(0.0, 0.8), centre=rng.uniform(5, 10))
    stream.add_noise(rng, 0.7)
    samples = stream.samples()
    ramp_to_peak(samples, decoy, rise, threshold)
    ramp_to_peak(samples, start, rise, threshold)
    correlation = model.correlate(samples, coefficients())
    assert correlation[:24].max() > threshold

    # Run shapes: the stray ends in its peak cycle, the decoy and the first mark are above
    # threshold from two cycles before their peak cycles, and the decoy has no earlier peak
    above = above_cycles(correlation, threshold, cycles)
    stray_last = stray // 4
    assert above[stray_last] and not any(above[stray_last + 1:decoy // 4 - 2])
    for peak in (decoy, start):
        assert above[peak // 4 - 3:peak // 4 + 1] == [False, True, True, True], peak
        assert np.all(np.diff(correlation[peak - rise - 1:peak + 1]) > 0), peak
        assert correlation[peak] >= correlation[peak + 1]
    assert decoy // 4 - 2 - stray_last - 1 == search_gap - 1
    assert not any(above[decoy // 4 + 1:start // 4 - 2])
    assert start // 4 - 2 - decoy // 4 - 1 == search_gap

    result = finish("acquisition", configuration, samples, quiet_start=0, expected_start=start)
    late = model.run(configuration, model.pack_samples(samples), ACQUISITION_QUIET_LIMIT)
    assert late.acquisition_position == start and late.records == result.records
    saturated = model.run(configuration, model.pack_samples(samples))
    assert saturated.acquisition_position != start

    # A run count that is not held passes over the first mark; one that counts on through the
    # run acquires at the decoy; one that is a cycle short, as with a gap one larger, passes over
    # the first mark
    for quiet_start in (0, ACQUISITION_QUIET_LIMIT):
        positions = {rule: search_with_rule(correlation, threshold, search_gap, cycles,
                                            quiet_start, rule)
                     for rule in ("held", "unheld", "counting")}
        assert positions["held"] == start, positions
        assert positions["unheld"] not in (None, start), positions
        assert positions["counting"] == decoy, positions
        short = search_with_rule(correlation, threshold, search_gap + 1, cycles, quiet_start, "held")
        assert short not in (None, decoy, start), short
    return result


def case_traffic():
    rng = np.random.default_rng(7007)
    marks, half_width, mark_spacing, spiral_spacing = 32, 4, 68, 2442
    spirals_per_rev, spiral_first, tracked = 4, 0, 8
    configuration = base_configuration(
        select=20, threshold=threshold_for(3.2), marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=40,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=1000,
        time_gains=(200, 40), position_gains=(170, 25), cross_gains=(-9, 13),
        learn_shift=3, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 300, 1200)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 300, 1200)

    start = 190
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    for order in range(1, tracked + 1):
        number = (spiral_first + order) % spirals_per_rev
        phase = 2 * math.pi * number / spirals_per_rev
        add_burst(stream, rng, start + order * spiral_spacing, marks, mark_spacing,
                  offset=1.2 * math.sin(phase) + rng.normal(0.0, 0.3),
                  centre=15.5 + 5 * math.cos(phase) + rng.normal(0.0, 1.0), limit=3.4)
    stream.add_noise(rng, 0.8)
    result = finish("traffic", configuration, stream.samples(), expected_start=start)
    assert all(spiral.valid for spiral in result.spirals)
    return result


# Cases at the limits of the window width, run by the bench's missed test from their own root

LIMITS = CASES / "limits"


def case_narrow():
    rng = np.random.default_rng(9009)
    marks, half_width, mark_spacing = 48, 1, 64
    spiral_spacing = marks * mark_spacing + 2 * half_width + 84
    spirals_per_rev, spiral_first, tracked = 5, 2, 8
    taps = list(coefficients())
    taps[1] = -15
    configuration = base_configuration(
        select=3, threshold=threshold_for(3.2), marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=24,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=1500,
        time_gains=(190, 30), position_gains=(120, 22), cross_gains=(7, -12),
        learn_shift=2, rro_enable=1, learn_enable=1, taps=taps)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 400, 1200)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 300, 900)

    # Windows of three positions. E(j, 0) moves by two lanes from spiral to spiral, so the first
    # window of every other burst has its inner positions in lanes 1 to 3 of one cycle. No burst
    # starts at E = 1 mod 4, where the inner positions and the right guard of its first window
    # share one cycle, because the RTL then carries the previous burst's Sia into the new one
    # (cases README). Spiral 3 carries a strong inverted dibit pattern whose Sa lies below -32768.
    start = 170
    inverted = 3
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    for order in range(1, tracked + 1):
        base = start + order * spiral_spacing
        if order == inverted:
            add_burst(stream, rng, base, marks, mark_spacing, sync=7.0, dibit_peak=0.0,
                      dibit_floor=-23.0, jitter=0.1, limit=0.4)
        else:
            add_burst(stream, rng, base, marks, mark_spacing, offset=rng.normal(0.0, 0.2),
                      centre=rng.uniform(10, 38), width=12.0, jitter=0.15, limit=0.8)
    stream.add_noise(rng, 0.6)

    result = finish("missed", configuration, stream.samples(), expected_start=start, root=LIMITS)
    spirals = result.spirals
    assert spiral_spacing % 4 == 2 and start % 4 == 2
    assert all(spiral.first_position % 4 in (0, 2) for spiral in spirals)
    assert len(spirals) == tracked
    assert spirals[inverted - 1].sum_amplitude < -32768 and not spirals[inverted - 1].valid
    assert all(spiral.valid for order, spiral in enumerate(spirals, start=1) if order != inverted)
    assert all(spiral.count >= marks - 2 for spiral in spirals)
    return result


def case_wide():
    rng = np.random.default_rng(9119)
    marks, half_width = 4, 31
    mark_spacing = 2 * half_width + 5
    spiral_spacing = marks * mark_spacing + 2 * half_width + 80
    amplitude_minimum = 100
    configuration = base_configuration(
        select=27, threshold=threshold_for(4.33), marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=28,
        spirals_per_rev=4, spiral_first=1, amplitude_minimum=amplitude_minimum,
        time_gains=(240, 50), position_gains=(180, 36), cross_gains=(-16, 18),
        learn_shift=1, rro_enable=0, learn_enable=1)
    configuration.rro_current = random_tables(rng, 4, 500, 500)
    configuration.rro_learned = random_tables(rng, 4, 100, 100)

    # Windows of 63 positions, packed so that the next window's inner positions begin four
    # positions after a close. The ordinary spirals put their marks anywhere in the windows. The
    # last two carry a mark near a rounding point in window 2 and an ordinary mark in window 3
    # only, as in the peaks case, chosen for the low rows of the offset product.
    offsets = [(0.2, -0.3, 0.1, -0.2), (-27.6, 25.4, -12.3, 28.7), (14.1, -29.8, 29.5, -6.4),
               (-3.5, 8.2, -19.7, 11.6)]
    rounding = [("below", row_three_clear_rising), ("above", row_three_clear_falling)]
    start = 150
    tracked = len(offsets) + len(rounding)
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    stream.add_mark(start, 9.0, 5.0)
    for order, burst in enumerate(offsets, start=1):
        base = start + order * spiral_spacing
        for i, offset in enumerate(burst):
            stream.add_mark(base + i * mark_spacing + offset, 9.0, 3.0 + i)
    special = {}
    for order in range(len(offsets) + 1, tracked + 1):
        base = start + order * spiral_spacing
        stream.add_mark(base + 3 * mark_spacing + rng.uniform(-0.3, 0.3), 9.0, 4.0)
        special[order] = base + 2 * mark_spacing
    noise = rng.normal(0.0, 0.5, stream.wave.size)
    for expected in special.values():
        noise[expected - 40:expected + 40] = 0.0
    stream.wave += noise

    # Of the three nearest, the mark with the smallest nudge is taken. Its values hold only to the
    # rounding of its recorded position and amplitudes, so they are tuned afterwards.
    nudges = {}
    goals = []
    for (side, keep), expected in zip(rounding, special.values()):
        rank = min(range(3), key=lambda rank: abs(rounding_marks(side, keep)[rank][2]))
        values = rounding_mark(side, rank, keep)
        stream.add_mark(expected + values["p"], values["s"], values["d"])
        nudges[expected + 1] = values["nudge"]
        goals += [("value", value, expected + shift)
                  for shift, value in zip((-1, 0, 1), values["values"])]
    samples = stream.samples()
    for position, nudge in nudges.items():
        samples[position] += nudge
    tune(samples, goals)

    result = finish("peaks", configuration, samples, expected_start=start, root=LIMITS)
    spirals = result.spirals
    assert len(spirals) == tracked
    for spiral, burst in zip(spirals, offsets):
        assert spiral.count == marks and spiral.valid
        for crossing, offset in zip(spiral.crossings, burst):
            assert abs(crossing.peak - crossing.expected - offset) <= 1, (spiral.order, crossing)
    for (side, keep), spiral in zip(rounding, spirals[len(offsets):]):
        crossing = spiral.crossings[2]
        assert spiral.count == 2 and spiral.valid and crossing.outcome == model.ACCEPTED
        assert crossing.peak == crossing.expected, (side, crossing)
        assert keep(crossing.middle, crossing.left, crossing.right), (side, crossing)
        remainder, step = rounding_remainder(crossing.middle, crossing.left, crossing.right)
        distance = step - remainder if side == "below" else remainder
        assert distance < step >> 8, (side, crossing, distance, step)
        for change in (-1, 1):
            moved = model.fit(spiral.count, spiral.sum_index, spiral.sum_index_squared,
                              spiral.sum_time + change, spiral.sum_index_time + 2 * change,
                              spiral.sum_amplitude, spiral.sum_index_amplitude, marks,
                              amplitude_minimum)
            assert moved[1] != spiral.time, side
    return result


# The carried-Sia fault, from a root of its own, outside the sign-off's bench runs

KNOWN_MISS = CASES / "known_miss"


def carried_sia(name, spiral_spacing):
    """Three spirals with H = 1 after an acquisition at P = 2 mod 4; the same bursts for every S."""
    rng = np.random.default_rng(9229)
    marks, half_width, mark_spacing = 16, 1, 64
    spirals_per_rev, spiral_first, tracked = 5, 2, 3
    configuration = base_configuration(
        select=3, threshold=threshold_for(3.2), marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=24,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=1500,
        time_gains=(190, 30), position_gains=(120, 22), cross_gains=(7, -12),
        learn_shift=2, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 400, 1200)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 300, 900)

    start = 170
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    for order in range(1, tracked + 1):
        add_burst(stream, rng, start + order * spiral_spacing, marks, mark_spacing,
                  offset=rng.normal(0.0, 0.2), centre=rng.uniform(3, 12), width=5.0, jitter=0.15,
                  limit=0.8)
    stream.add_noise(rng, 0.6)

    result = finish(name, configuration, stream.samples(), expected_start=start, root=KNOWN_MISS)
    spirals = result.spirals
    assert len(spirals) == tracked and all(spiral.valid for spiral in spirals)
    assert all(spiral.count >= marks - 1 for spiral in spirals)
    return result


def case_carried():
    # S = 1 mod 4 puts spiral 3 alone at E(3, 0) = 1 mod 4
    result = carried_sia("missed", 16 * 64 + 2 + 83)
    assert [spiral.first_position % 4 for spiral in result.spirals] == [3, 0, 1]
    return result


def case_carried_control():
    # One sample more, so no spiral starts at E = 1 mod 4
    result = carried_sia("peaks", 16 * 64 + 2 + 84)
    assert all(spiral.first_position % 4 != 1 for spiral in result.spirals)
    return result


# Every lane of a burst's first window at the smallest and the largest half width, from a root of
# its own that the ECO's bench reads

ALIGNMENT = CASES / "alignment"


def position_error(configuration, number, position):
    """ep of the loops for a spiral's position, against the current RRO table when it is on."""
    rro_enable = (configuration.register(model.CONTROL) >> 1) & 1
    current = configuration.rro_current[number] if rro_enable else 0
    return model.saturate(position - model.signed(current >> 16, 16), 16)


def check_carried_sia(configuration, result):
    """Orders of the spirals that the carried-Sia fault changes, checked to show it.

    The fault adds the previous burst's Sia to that of a burst at E(j, 0) = 1 mod 4 whose first
    crossing is accepted (cases README). Its ampos word must then change, and for a valid spiral
    its proportional position term and learned step too, so that the correction and the learned
    entry differ as well.
    """
    register = configuration.register
    marks = model.field_of(register(model.BURST), 0, 7)
    amplitude_minimum = model.field_of(register(model.AMP_MIN), 0, 18)
    gain = model.signed(register(model.GAIN_POS), 12)
    shift = model.field_of(register(model.LEARN), 0, 4)
    carried = []
    for previous, spiral in zip(result.spirals, result.spirals[1:]):
        if spiral.first_position % 4 != 1 or spiral.crossings[0].outcome != model.ACCEPTED:
            continue
        assert previous.sum_index_amplitude != 0, spiral.order
        valid, _, position = model.fit(
            spiral.count, spiral.sum_index, spiral.sum_index_squared, spiral.sum_time,
            spiral.sum_index_time, spiral.sum_amplitude,
            spiral.sum_index_amplitude + previous.sum_index_amplitude, marks, amplitude_minimum)
        assert valid == spiral.valid, spiral.order
        assert model.saturate(position, 16) != model.saturate(spiral.position, 16), spiral.order
        if valid:
            right = position_error(configuration, spiral.number, spiral.position)
            wrong = position_error(configuration, spiral.number, position)
            assert (gain * right) >> 8 != (gain * wrong) >> 8, spiral.order
            assert right >> shift != wrong >> shift, spiral.order
        carried.append(spiral.order)
    return carried


def case_aligned_narrow():
    rng = np.random.default_rng(9339)
    marks, half_width, mark_spacing = 16, 1, 64
    spiral_spacing = marks * mark_spacing + 2 * half_width + 83
    spirals_per_rev, spiral_first, tracked = 6, 2, 12
    configuration = base_configuration(
        select=14, threshold=threshold_for(3.2), marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=24,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=1200,
        time_gains=(170, 26), position_gains=(140, 0), cross_gains=(0, 10),
        learn_shift=1, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 400, 1200)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 300, 900)

    # S = 1 mod 4 after an acquisition at P = 2 mod 4 steps E(j, 0) through lanes 3, 0, 1 and 2
    # three times. Spiral 3 follows an ordinary burst and spiral 7 a burst with an inverted dibit
    # pattern, whose Sa and Sia are negative. Spiral 11 misses its first mark, which the fault
    # leaves alone. The integral position gain and the cross gain into time are zero, so a wrong
    # position changes its own correction alone.
    start = 170
    inverted, first_missed = 6, 11
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    add_burst(stream, rng, start, marks, mark_spacing, jitter=0.0)
    for order in range(1, tracked + 1):
        base = start + order * spiral_spacing
        if order == inverted:
            add_burst(stream, rng, base, marks, mark_spacing, sync=8.0, dibit_peak=-3.0,
                      dibit_floor=-4.0, jitter=0.1, limit=0.5)
        else:
            add_burst(stream, rng, base, marks, mark_spacing, offset=rng.normal(0.0, 0.2),
                      centre=rng.uniform(3, 12), width=5.0, jitter=0.15, limit=0.8,
                      skip=(0,) if order == first_missed else ())
    stream.add_noise(rng, 0.6)

    result = finish("missed", configuration, stream.samples(), expected_start=start, root=ALIGNMENT)
    spirals = result.spirals
    assert len(spirals) == tracked
    assert [spiral.first_position % 4 for spiral in spirals] == [3, 0, 1, 2] * 3
    assert check_carried_sia(configuration, result) == [3, 7]
    assert spirals[inverted - 1].sum_index_amplitude < 0 and not spirals[inverted - 1].valid
    assert spirals[first_missed - 1].crossings[0].outcome != model.ACCEPTED
    assert spirals[first_missed - 2].sum_index_amplitude != 0
    assert all(spiral.valid for spiral in spirals if spiral.order != inverted)
    assert all(spiral.count >= marks - 1 for spiral in spirals)
    return result


def case_aligned_wide():
    rng = np.random.default_rng(9449)
    marks, half_width = 6, 31
    mark_spacing = 2 * half_width + 5
    spiral_spacing = marks * mark_spacing + 2 * half_width + 81
    spirals_per_rev, spiral_first, tracked = 4, 1, 8
    configuration = base_configuration(
        select=22, threshold=threshold_for(3.6), marks=marks, half_width=half_width,
        mark_spacing=mark_spacing, spiral_spacing=spiral_spacing, search_gap=28,
        spirals_per_rev=spirals_per_rev, spiral_first=spiral_first, amplitude_minimum=300,
        time_gains=(210, 40), position_gains=(150, 30), cross_gains=(-11, 14),
        learn_shift=2, rro_enable=1, learn_enable=1)
    configuration.rro_current = random_tables(rng, spirals_per_rev, 500, 800)
    configuration.rro_learned = random_tables(rng, spirals_per_rev, 300, 600)

    # The same lane order with windows of 63 positions. Each first mark lies near an inner edge or
    # the middle of its window, and spiral 7 misses its first mark.
    start = 150
    first_offsets = [-31.0, 0.3, 31.0, -28.8, 28.9, -0.4, None, 31.0]
    cycles = stream_length(start, spiral_spacing, tracked, marks, mark_spacing, half_width)
    stream = Stream(cycles)
    stream.add_mark(start, 9.0, 5.0)
    for order, first in enumerate(first_offsets, start=1):
        base = start + order * spiral_spacing
        offsets = [first] + list(rng.uniform(-26.0, 26.0, marks - 1))
        for i, offset in enumerate(offsets):
            if offset is not None:
                dibit = 1.0 + 5.0 * math.exp(-((i - rng.uniform(1, 4)) / 2.5) ** 2)
                stream.add_mark(base + i * mark_spacing + offset, 9.0, dibit)
    stream.add_noise(rng, 0.5)

    result = finish("peaks", configuration, stream.samples(), expected_start=start, root=ALIGNMENT)
    spirals = result.spirals
    assert len(spirals) == tracked
    assert [spiral.first_position % 4 for spiral in spirals] == [3, 0, 1, 2] * 2
    for spiral, first in zip(spirals, first_offsets):
        crossing = spiral.crossings[0]
        if first is None:
            assert crossing.outcome != model.ACCEPTED, spiral.order
        else:
            assert crossing.outcome == model.ACCEPTED, (spiral.order, crossing)
            assert abs(crossing.peak - crossing.expected - first) <= 1, (spiral.order, crossing)
    assert all(spiral.valid and spiral.count >= marks - 1 for spiral in spirals)
    return result


CASE_BUILDERS = {
    "workload": case_workload,
    "peaks": case_peaks,
    "missed": case_missed,
    "gain": case_gain,
    "boundary": case_boundary,
    "acquisition": case_acquisition,
    "traffic": case_traffic,
    "sparse": case_sparse,
    "narrow": case_narrow,
    "wide": case_wide,
    "carried": case_carried,
    "carried_control": case_carried_control,
    "aligned_narrow": case_aligned_narrow,
    "aligned_wide": case_aligned_wide,
}


CASE_NOTES = {
    "workload": "sustained traffic: 14 tracked spirals of 64 marks, 6 spirals per revolution from spiral "
                "5 (three bank swaps), spacing 4,882 samples, noise, five missed marks, RRO and learning "
                "on, every gain nonzero, one learned entry close to saturation",
    "peaks": "one crossing scenario in window 2 of each spiral (list below), RRO off with a nonzero "
             "current table",
    "missed": "64 marks at exact times, the same with the last missed (time within one step), marks "
              "missed at the start, middle and end, one, zero and two accepted crossings",
    "gain": "one burst at two read gains (same time and position), Sa of zero, Sa negative, Sa equal "
            "to AMP_MIN with a saturated position, extreme gains that saturate the integrators",
    "boundary": "the shortest spiral spacing, 3 spirals per revolution, the last spiral of each "
                "revolution late in its windows, Sa one below and equal to AMP_MIN, the complement of "
                "the other cases' PRBS",
    "acquisition": "the stream opens inside a burst, followed by a stray mark and by a run that peaks two "
                   "cycles after it opens, each fewer than SEARCH_GAP quiet cycles after the last; the "
                   "engine passes over all three and acquires the next burst, whose first mark opens its "
                   "run after exactly SEARCH_GAP quiet cycles and also peaks two cycles into it (see below)",
    "traffic": "a shorter workload for back-pressure and memory contention",
    "sparse": "6 tracked spirals of 16 marks 120 samples apart and half width 5, with noise and two "
              "missed marks; no testbench run reads it, the gating probe runs it as its workload",
}


LIMIT_NOTES = {
    "missed": "H of 1, 8 tracked spirals of 48 marks 64 samples apart, S of 3,158 samples, so E(j, 0) "
              "moves by two lanes a spiral and every other first window lies in one cycle, sync "
              "coefficient 1 odd (-15), spiral 3 with Sa below -32768",
    "peaks": "H of 31 and D = 2H + 5 = 67, so each window's inner positions begin four positions "
             "after the previous close; four spirals with marks anywhere in their windows, then two "
             "offsets next to a rounding point, from below and from above, with row 3 of the offset "
             "product at a small multiple of y",
}


KNOWN_MISS_NOTES = {
    "missed": "H of 1, 3 tracked spirals of 16 marks 64 samples apart after an acquisition at P = 170, "
              "S of 1,109 samples, so E(j, 0) is 3, 0 and 1 mod 4 and spiral 3 starts at 1 mod 4",
    "peaks": "the same bursts with S of 1,110 samples, so E(j, 0) is 0, 2 and 0 mod 4",
}


ALIGNMENT_NOTES = {
    "missed": "H of 1, 12 tracked spirals of 16 marks 64 samples apart after an acquisition at P = 170, "
              "S of 1,109 samples, so E(j, 0) is 3, 0, 1 and 2 mod 4 three times; spiral 3 follows an "
              "ordinary burst, spiral 7 a burst whose Sa and Sia are negative, and spiral 11 misses "
              "its first mark; integral position gain and cross gain into time of 0",
    "peaks": "H of 31 and D = 2H + 5 = 67, 8 tracked spirals of 6 marks, S of 545 samples, so E(j, 0) "
             "is 3, 0, 1 and 2 mod 4 twice; first marks on the inner edges and in the middle of their "
             "windows, spiral 7 without a first mark, the other marks within 26 positions of E",
}


def table_row(folder, name, note):
    meta = (folder / name / "meta.hex").read_text().split()
    label = (folder / name).relative_to(CASES).as_posix()
    return f"| {label} | {int(meta[0], 16):,} | {int(meta[2], 16)} | {note} |"


def write_readme():
    rows = [table_row(CASES, name, note) for name, note in CASE_NOTES.items()]
    limit_rows = [table_row(LIMITS, name, note) for name, note in LIMIT_NOTES.items()]
    known_miss_rows = [table_row(KNOWN_MISS, name, note) for name, note in KNOWN_MISS_NOTES.items()]
    alignment_rows = [table_row(ALIGNMENT, name, note) for name, note in ALIGNMENT_NOTES.items()]
    scenarios = "; ".join(scenario[0] for scenario in PEAK_SCENARIOS)
    text = f"""Generated by model/gen_cases.py from the reference model in model/ssw_model.py. Rerun it rather than edit these files.

Each folder holds one case as plain hex for $readmemh, one value per line. The cases are built for an engine
with SYNC_TAPS = {SYNC_TAPS}; the template of each case holds {SYNC_TAPS} coefficients, and the unused slots are
filled in most cases so that a wrong tap count shows.

| File | Contents |
|---|---|
| meta.hex | [0] stream cycles, [1] corrections, [2] records, [3] setup writes, [4] first stream cycle of the first tracked burst span, [5] last stream cycle of the last tracked burst span, [6] learned-RRO writes, [7] guard entries |
| setup.hex | {{addr[15:0], data[31:0]}}, APB writes in order before the stream, CONTROL with enable last |
| samples.hex | rc_sample in each stream cycle, [5:0] oldest |
| corrections.hex | sv_data of each correction, in order |
| records.hex | three words per record in write order: {{16'h0, bank[3:0], spiral[11:0]}}, time word, ampos word |
| learned.hex | two words per learned-RRO write in order: spiral, word |
| guards.hex | one word per tracked spiral: {{valid, stream cycle in which the right guard sample of its last window is on the pins}} |
| gate.hex | expected rc_window_gate in each stream cycle |

| Case | Stream cycles | Records | Contents |
|---|---|---|---|
{chr(10).join(rows)}

The model takes rc_sample as 0 before stream cycle 0 and after the last one, and the engine as in SEARCH at
stream cycle 0 with its quiet count saturated. The bench therefore starts the stream at least SEARCH_GAP + 16
cycles after STATUS.state reads 2.

The acquisition case is the exception. Its stream opens inside a burst, which the engine passes over only when
its quiet count is below SEARCH_GAP there. The bench starts that stream within {ACQUISITION_QUIET_LIMIT} cycles
after the engine enters SEARCH, which it does when it starts the stream as soon as STATUS.state reads 2. The
expected files hold for any quiet count from 0 to {ACQUISITION_QUIET_LIMIT} at stream cycle 0.

Every stream ends {TAIL_CYCLES} cycles after its last guard cycle, so the last correction and learned-RRO write
fall inside it. The next spiral's span may open before the stream ends (gate.hex shows it), but its last window
closes at least {RELEASE_CYCLES} cycles after the end. The bench clears CONTROL.enable before then, so that no
further record is written before the readout.

setup.hex writes the RRO entries of every tracked spiral and of the next one. RRO entries that setup.hex does
not write, and record words that records.hex does not name, are not used by the case, so a bench may access
them freely during tracking.

Peaks scenarios, one per spiral in this order: {scenarios}.

The rounding scenarios put the offset within a few parts in 10^5 of a rounding step of the interpolation, or
exactly on one, from below and from above. Their spirals have marks in windows 2 and 3 only, so that a change
of the offset by one step always moves the fitted time.

The folder limits holds two cases at the ends of the half-width range. The bench finds a case by the name of
its test, so these are named after the test that reads them: `+test=missed +cases=tests/cases/limits` runs
limits/missed and then limits/peaks. They follow every rule above.

| Case | Stream cycles | Records | Contents |
|---|---|---|---|
{chr(10).join(limit_rows)}

No burst in limits/missed starts at E(j, 0) = 1 mod 4. With H = 1 the inner positions and the right guard of
that burst's first window fall into one cycle, and the RTL then adds the previous burst's Sia to the new
one, which moves its position: the fit takes its weighted amplitude sum at the window's close from the sum
as it stood before the burst start cleared it. The model gives the specified sums there. Release 1.2's bench
leaves the alignment out, and known_miss/missed and alignment/missed below hold it.

The rounding spirals of limits/peaks put row 3 of the offset product (the Booth digit of bits 7 to 5 of the
scaled numerator) at 0 or +1 times y just below a rounding point, and at -1 times y just above one, each with
bit 13 of that multiple clear and within 1/256 of a step, so that a wrong bit there moves the offset.

The folder known_miss holds a case that the frozen RTL fails, and a control beside it. They are named after
the missed test, as in limits. Release 1.2's bench does not run them. `make check-known-misses` runs
`+test=missed +cases=tests/cases/known_miss` on the RTL and passes only while the bench fails on the
misaligned burst alone.

| Case | Stream cycles | Records | Contents |
|---|---|---|---|
{chr(10).join(known_miss_rows)}

In known_miss/missed the RTL adds the Sia of spiral 2 to that of spiral 3 (spiral number 0). Correction 2,
the ampos record of spiral 0 and learned entry 0, which is written from that spiral's position, then differ
from the model, and nothing else does. The time record is right, because only the amplitude-weighted sum is
carried. The control passes, so the fault follows the alignment and not the bursts. When the RTL is fixed,
the bench passes on known_miss/missed and the check fails, and the case then belongs in the bench's own runs.

The folder alignment holds two cases that put the first window of a burst in each of the four lanes, at the
smallest and at the largest half width. They are named after the missed test as well.

| Case | Stream cycles | Records | Contents |
|---|---|---|---|
{chr(10).join(alignment_rows)}

In alignment/missed, spirals 3, 7 and 11 start at E(j, 0) = 1 mod 4. The frozen RTL carries the Sia of
the burst before only into a burst whose first crossing is accepted, so spirals 3 and 7 (spiral numbers 5
and 3) are wrong there and spiral 11 is right. Corrections 2 and 5, the ampos records of bank 0 spiral 5 and
bank 1 spiral 3 and learned entries 5 and 3 then differ from the model. The generator checks that the fault
changes each of these. Because the integral position gain and the cross gain into time are zero, a wrong
position changes no later correction. alignment/peaks has no burst at risk, because a window of 63 positions
always spans several cycles.

The bench of ECO 1 (eco/tb/ssw_engine_tb.sv.patch) takes a comma-separated list of roots in +cases, and its
missed test runs the two cases of each root in turn. Its twelfth run,
`+test=missed +cases=tests/cases/limits,tests/cases/known_miss,tests/cases/alignment`, passes on the fixed RTL.
On the frozen RTL, with +reset_cases so that every case starts in bank 0, it fails on alignment/missed and
known_miss/missed alone, at the outputs named above, and `make check-eco1-bench-frozen` passes only while it
fails in exactly that way. Without +reset_cases the frozen RTL also fails the later cases of the run, because it
starts each case in bank 0 where the fixed RTL goes on in the active bank.
"""
    (CASES / "README").write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASE_BUILDERS))
    arguments = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for name in arguments.cases:
        CASE_BUILDERS[name]()
    write_readme()


if __name__ == "__main__":
    main()
