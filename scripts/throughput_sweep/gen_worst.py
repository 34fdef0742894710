#!/usr/bin/env python3
"""Writes paced_peaks vectors whose busiest partition has the largest fill and many late peak words,
found by search within the load rules."""

import argparse
import functools
import math
import os
import random
import sys

AXIAL = (0, 2, 4, 6)
ROWS = 32
CLASSES = ("own", "lower", "upper")


def load_source(source):
    sys.path.insert(0, os.path.join(os.path.abspath(source), "tests"))
    import gen_cases
    if not hasattr(gen_cases, "peak_case"):
        sys.exit("gen_worst: %s has no paced_peaks generator" % source)
    return gen_cases


# Candidate events
#
# An event is 24 lines of axial segments, eight of each class of the target quadrant. A line puts
# superlayers 0 and 2 on its azimuth and superlayers 4 and 6 on azimuth + shift. A shift of 0 gives
# a count-4 line through the histogram. A shift of 8 or more splits it into two count-2 lines, which
# still cost the fill its words but give no peak words, so the search can trade peaks for fill.

class Layout:
    def __init__(self, quadrant, slope, peaks):
        self.quadrant = quadrant
        self.slope = slope
        self.peaks = peaks
        reach = 31 * slope
        base = 1024 * quadrant
        self.ranges = {
            "own": (base, base + 1023),
            "lower": (base - reach, base - 1),
            "upper": (base + 1024, base + 1024 + reach - 1),
        }
        self.lines = {name: [] for name in CLASSES}

    def fits(self, name, azimuth):
        low, high = self.ranges[name]
        return low <= azimuth <= high

    def azimuths(self, bank):
        """Azimuths of one bank (0 to 3), by class."""
        result = {}
        for name in CLASSES:
            result[name] = [(azimuth + (shift if bank >= 2 else 0)) % 4096
                            for azimuth, shift in self.lines[name]]
        return result

    def copy(self):
        other = Layout(self.quadrant, self.slope, self.peaks)
        other.lines = {name: list(lines) for name, lines in self.lines.items()}
        return other

    def segments(self, model, rng):
        words = []
        for name in CLASSES:
            for azimuth, shift in self.lines[name]:
                for bank, layer in enumerate(AXIAL):
                    value = (azimuth + (shift if bank >= 2 else 0)) % 4096
                    words.append(model.segment_word(layer, value, rng.randint(1, 15)))
        return words


# Fill cost
#
# Per row the engine evaluates the own group, then the lower neighbour group (rows 0 to 15) or the
# upper one (rows 16 to 31). Every group costs one read-modify-write per 32-bin word of the quadrant
# that it touches, and at least one cycle.

def group_words(azimuths, quadrant, slope, row):
    touched = set()
    for azimuth in azimuths:
        position = (azimuth - (2 * row - 31) * slope) % 4096
        if position >> 10 == quadrant:
            touched.add((position >> 8) & 3)
    return len(touched)


def bank_fill(azimuths, quadrant, slope):
    """Read-modify-writes and cycles of one bank's fill."""
    writes = 0
    cycles = 0
    for row in range(ROWS):
        own = group_words(azimuths["own"], quadrant, slope, row)
        neighbour = group_words(azimuths["lower" if row < 16 else "upper"], quadrant, slope, row)
        writes += own + neighbour
        cycles += max(own, 1) + max(neighbour, 1)
    return writes, cycles


def fill_load(layout):
    return [bank_fill(layout.azimuths(bank), layout.quadrant, layout.slope) for bank in range(4)]


# Partition timing
#
# A cycle model of one partition from the start of its fill to the push of its trailer: the four
# fill engines, whose issues wait while the scan reads, and the scan with its five skid credits,
# ten-word window and one peak word a cycle. Against the 2.3 bench the busiest partition's trailer
# reaches the top exactly 520 cycles after this count, counted from the event's first word, and the
# segment store is released about 92 cycles after that.

def fill_groups(azimuths, quadrant, slope):
    groups = []
    for row in range(ROWS):
        groups.append((row, group_words(azimuths["own"], quadrant, slope, row)))
        groups.append((row, group_words(azimuths["lower" if row < 16 else "upper"], quadrant, slope, row)))
    return groups


class FillEngine:
    def __init__(self, groups):
        self.groups = groups
        self.group = -1
        self.issued = 0
        self.writes = []

    def pending(self):
        if self.group < 0 or self.group >= len(self.groups):
            return 0
        return self.groups[self.group][1] - self.issued

    def rows_written(self):
        if self.writes:
            return min(row for row, _ in self.writes)
        if self.group >= len(self.groups):
            return ROWS
        if self.group <= 1 and self.pending() == 0:
            return 0
        return self.groups[self.group][0]

    def step(self, cycle, scan_read):
        if self.group < len(self.groups):
            pending = self.pending()
            issue = pending > 0 and not scan_read
            if issue:
                self.issued += 1
                self.writes.append((self.groups[self.group][0], cycle + 4))
            if pending - issue == 0:
                self.group += 1
                self.issued = 0
        self.writes = [(row, done) for row, done in self.writes if done > cycle]


def partition_cycles(bank_groups, word_peaks):
    """Cycles from the fill start to the trailer push, for the peak words of each of the 128 words."""
    engines = [FillEngine(groups) for groups in bank_groups]
    active = False
    step = 0
    credits = 0
    rows_ready = False
    landing = []
    skid = 0
    window_valid = False
    shifts = 0
    centre = 0
    flags = 0
    flags_last = False
    for cycle in range(4000):
        written = [engine.rows_written() for engine in engines]
        issue = active and step != 133 and credits != 5 and rows_ready
        for engine in engines:
            engine.step(cycle, issue and step < 128)

        busy = flags > 0 or flags_last
        load = window_valid and not busy
        shift = skid > 0 and (not window_valid or load)
        if busy and flags == 0:
            return cycle
        if busy:
            flags -= 1

        next_row = min((step >> 2) + ((step & 3) == 3), ROWS - 1)
        ready = active and all(rows > next_row for rows in written)
        if load:
            flags = word_peaks[centre] if centre < 128 else 0
            flags_last = centre == 127
        if issue:
            landing.append(cycle + 3)
        credits += (issue and not shift) - (shift and not issue)
        if not active and all(rows > 0 for rows in written):
            active = True
            step = 0
        elif issue:
            step += 1
        if shift:
            window_valid = shifts >= 5
            centre = shifts - 5
            shifts += 1
        elif load:
            window_valid = False
        skid += landing.count(cycle) - shift
        rows_ready = ready
    raise RuntimeError("partition model did not finish")


# Peak words
#
# The histogram of the axial lines alone, and the model's own scan of it. The final events are
# checked against the model's whole pipeline.

def histogram(layout):
    counts = {}
    for bank in range(4):
        bits = set()
        for azimuths in layout.azimuths(bank).values():
            for azimuth in azimuths:
                for row in range(ROWS):
                    bits.add((row, ((azimuth - (2 * row - 31) * layout.slope) % 4096) >> 3))
        for key in bits:
            counts[key] = counts.get(key, 0) + 1
    return counts


def model_peak_cells(model, config, counts, quadrant):
    """Row and local bin of every peak and edge word that the quadrant sends, by model.scan_quadrant."""
    result = model.Result()
    result.counts = counts
    return [(row, local_bin) for _, row, local_bin, _, _ in model.scan_quadrant(result, config, quadrant)]


# Search

class Figures:
    def __init__(self, layout, timed=True):
        quadrant = layout.quadrant
        fills = fill_load(layout)
        self.fill = max(writes for writes, _ in fills)
        self.fill_least = min(writes for writes, _ in fills)
        self.fill_cycles = max(cycles for _, cycles in fills)
        counts = histogram(layout)
        cells = {other: layout.peaks(counts, other) for other in range(4)}
        rows = [row for row, _ in cells[quadrant]]
        self.peaks = len(rows)
        self.others = max(len(cells[other]) for other in range(4) if other != quadrant)
        self.late = sum(1 for row in rows if row >= 30)
        self.row_peaks = [rows.count(row) for row in range(ROWS)]
        self.cycles = 0
        if timed:
            word_peaks = [0] * 128
            for row, local_bin in cells[quadrant]:
                word_peaks[4 * row + (local_bin >> 5)] += 1
            bank_groups = [fill_groups(layout.azimuths(bank), quadrant, layout.slope) for bank in range(4)]
            self.cycles = partition_cycles(bank_groups, word_peaks)


def score(figures, low, high, weights):
    value = weights[0] * figures.fill + figures.fill_least + weights[1] * figures.late \
        + weights[2] * figures.cycles
    value -= 40 * (max(0, figures.peaks - high) + max(0, low - figures.peaks))
    value -= 40 * max(0, figures.others - figures.peaks + 1)
    return value


def random_line(rng, layout, name):
    low, high = layout.ranges[name]
    return rng.randint(low, high), 0


def start_layout(rng, quadrant, slope, peaks):
    layout = Layout(quadrant, slope, peaks)
    for name in CLASSES:
        layout.lines[name] = [random_line(rng, layout, name) for _ in range(8)]
    return layout


def mutate(rng, layout):
    other = layout.copy()
    name = rng.choice(CLASSES)
    index = rng.randrange(8)
    azimuth, shift = other.lines[name][index]
    choice = rng.random()
    if choice < 0.2:
        azimuth, shift = random_line(rng, other, name)
    elif choice < 0.75:
        azimuth += rng.choice([-1, 1]) * rng.choice([1, 2, 4, 8, 16, 32, 64])
    elif shift:
        shift = 0
    else:
        shift = rng.choice([-1, 1]) * rng.randint(8, 24)
    if not other.fits(name, azimuth) or not other.fits(name, azimuth + shift):
        return None
    other.lines[name][index] = (azimuth, shift)
    return other


def anneal(rng, layout, steps, heat, low, high, weights):
    """Annealing from one layout, keeping the best layout seen."""
    best = layout
    best_score = current = score(Figures(layout, weights[2] > 0), low, high, weights)
    for step in range(steps):
        candidate = mutate(rng, layout)
        if candidate is None:
            continue
        value = score(Figures(candidate, weights[2] > 0), low, high, weights)
        temperature = heat * (1 - step / steps) + 0.5
        if value >= current or rng.random() < math.exp((value - current) / temperature):
            layout = candidate
            current = value
            if value > best_score:
                best = candidate
                best_score = value
    return best


def moved(layout, quadrant):
    """The same lines around another quadrant."""
    other = Layout(quadrant, layout.slope, layout.peaks)
    step = 1024 * (quadrant - layout.quadrant)
    other.lines = {name: [(azimuth + step, shift) for azimuth, shift in lines]
                   for name, lines in layout.lines.items()}
    return other


def search(rng, quadrant, slope, peaks, steps, low, high, weights, warm=None, previous=None):
    """Three random starts for the first event, each annealed under the warm weights first when they
    are given. Later events go on from the previous event's lines, moved to their own quadrant, so
    that the search time adds up over the case."""
    if previous is not None:
        return anneal(rng, moved(previous, quadrant), steps, 8, low, high, weights)
    best = None
    best_score = -math.inf
    for _ in range(3):
        layout = start_layout(rng, quadrant, slope, peaks)
        if warm:
            layout = anneal(rng, layout, steps // 2, 30, low, high, warm)
            layout = anneal(rng, layout, steps // 2, 8, low, high, weights)
        else:
            layout = anneal(rng, layout, steps, 30, low, high, weights)
        value = score(Figures(layout, weights[2] > 0), low, high, weights)
        if value > best_score:
            best = layout
            best_score = value
    return best


# Event

def build_event(gen_cases, rng, layout, config):
    model = gen_cases.model
    segments = layout.segments(model, rng)
    while len(segments) < 255:
        segments.append(gen_cases.noise_segment(rng, [1, 3, 5, 7], quality=rng.randint(1, 15)))
    return gen_cases.finish(rng, segments)


def check_event(gen_cases, event, layout, figures, low, high):
    """Problems of one event against the load rules and the model, empty when it is usable."""
    model = gen_cases.model
    problems = []
    segments = [word for word in event if not word >> 31]
    if len(event) != 256 or len(segments) != 255:
        problems.append("%d words" % len(event))
    counts = gen_cases.axial_layer_count(segments)
    if max(counts.values()) > 8:
        problems.append("%d axial segments in one quadrant and superlayer" % max(counts.values()))
    result = model.process_event(event, gen_cases.PEAKS)
    if any(result.bank_overflow):
        problems.append("bank overflow %s" % result.bank_overflow)
    peak_words = [len(words) for words in result.peak_words]
    if peak_words[layout.quadrant] != figures.peaks or max(peak_words) != figures.peaks:
        problems.append("model gives %s peak words, the search %d" % (peak_words, figures.peaks))
    if not low <= figures.peaks <= high:
        problems.append("%d peak words, outside %d to %d" % (figures.peaks, low, high))
    late = sum(1 for word in result.peak_words[layout.quadrant] if late_row(word) >= 30)
    if late != figures.late:
        problems.append("model gives %d late peak words, the search %d" % (late, figures.late))
    return problems, gen_cases.busiest_quadrant(result)


def late_row(word):
    """Row of a peak or edge word as model.peak_word packs it."""
    if word >> 11 == 0b110:
        return (word >> 6) & 31
    return word >> 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy with tests/gen_cases.py and model/")
    parser.add_argument("--out", required=True, help="vector folder")
    parser.add_argument("--name", default="fill_late")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--events", type=int, default=17)
    parser.add_argument("--steps", type=int, default=3000, help="search steps of each event after the first")
    parser.add_argument("--first-steps", type=int, default=3000, help="search steps of each start of the first")
    parser.add_argument("--peaks", default="200-260", help="peak and edge words of the busiest quadrant")
    parser.add_argument("--weights", default="64,8,0",
                        help="weights of fill writes, peak words in rows 30-31 and modelled partition cycles")
    parser.add_argument("--warm-weights", help="weights that the first event's starts are annealed under first")
    arguments = parser.parse_args()

    gen_cases = load_source(arguments.source)
    config = gen_cases.PEAKS
    slope = config.slope[0]
    if any(config.slope[layer] != slope for layer in AXIAL):
        sys.exit("gen_worst: PEAKS no longer has one axial slope")
    peaks = functools.partial(model_peak_cells, gen_cases.model, config)
    low, high = (int(word) for word in arguments.peaks.split("-"))
    weights = [float(word) for word in arguments.weights.split(",")]
    warm = None
    if arguments.warm_weights:
        warm = [float(word) for word in arguments.warm_weights.split(",")]

    rng = random.Random(arguments.seed)
    case = gen_cases.Case(arguments.name, gen_cases.track_slots())
    case.ring_set(1, gen_cases.DEFAULT, config, check=False)
    print("event quadrant fill_rmw fill_least fill_cycles peaks late_30_31 others partition_cycles")
    previous = None
    for number in range(arguments.events):
        quadrant = rng.randrange(4)
        for attempt in range(4):
            steps = arguments.first_steps if previous is None else arguments.steps
            layout = search(rng, quadrant, slope, peaks, steps, low, high, weights, warm, previous)
            figures = Figures(layout)
            event = build_event(gen_cases, rng, layout, config)
            problems, busiest = check_event(gen_cases, event, layout, figures, low, high)
            if not problems:
                break
            print("event %d attempt %d: %s" % (number, attempt, "; ".join(problems)))
        else:
            sys.exit("gen_worst: no usable event %d" % number)
        previous = layout
        case.add(event, config)
        case.notes.append(busiest)
        print("%5d %8d %8d %10d %11d %5d %10d %6d %16d" % (
            number, quadrant, figures.fill, figures.fill_least, figures.fill_cycles, figures.peaks,
            figures.late, figures.others, figures.cycles))
        print("      peaks per row %s" % " ".join(str(value) for value in figures.row_peaks))
        sys.stdout.flush()

    os.makedirs(arguments.out, exist_ok=True)
    words, expected = case.write(arguments.out)
    tracks = sum(1 for word in expected[0] if not word >> 63)
    print("%s: %d events, %d to %d peak words, %d segment words, %d tracks" % (
        arguments.name, len(case.events), min(case.notes), max(case.notes), len(words), tracks))


if __name__ == "__main__":
    main()
