"""Bit-exact reference model of the track finder, after the interface document's Processing section."""

TRACK_SLOTS = 6
SEGMENTS_MAX = 256
ROWS = 32
QUADRANT_BINS = 128
LIST_DEPTH = 16
CLASS_DEPTH = 8

CLASS_OWN = 0
CLASS_LOWER = 1
CLASS_UPPER = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


class Config:
    """One register set, as the ring holds it and the core uses it."""

    def __init__(self):
        self.threshold = 3
        self.radius = [24 * (i + 1) for i in range(8)]
        self.slope = [2 * (i + 1) for i in range(8)]
        self.window = [24 if i % 2 == 0 else 160 for i in range(8)]
        self.weight = [8] * 8
        self.zscale = [16] * 8

    def copy(self):
        other = Config()
        other.threshold = self.threshold
        other.radius = list(self.radius)
        other.slope = list(self.slope)
        other.window = list(self.window)
        other.weight = list(self.weight)
        other.zscale = list(self.zscale)
        return other

    def write(self, address, data):
        data &= 0xFF
        if address == 0x00:
            self.threshold = data & 0x7
        elif 0x10 <= address < 0x18:
            self.radius[address - 0x10] = data
        elif 0x18 <= address < 0x20:
            self.slope[address - 0x18] = min(data, 16)
        elif 0x20 <= address < 0x28:
            self.window[address - 0x20] = data
        elif 0x28 <= address < 0x30:
            self.weight[address - 0x28] = data & 0xF
        elif address in (0x31, 0x33, 0x35, 0x37):
            self.zscale[address - 0x30] = data

    def registers(self):
        values = {0x00: self.threshold}
        for i in range(8):
            values[0x10 + i] = self.radius[i]
            values[0x18 + i] = self.slope[i]
            values[0x20 + i] = self.window[i]
            values[0x28 + i] = self.weight[i]
        for i in (1, 3, 5, 7):
            values[0x30 + i] = self.zscale[i]
        return values


# Segment fields

def segment_fields(word):
    return {
        "end": (word >> 31) & 1,
        "superlayer": (word >> 28) & 0x7,
        "azimuth": (word >> 16) & 0xFFF,
        "angle": (word >> 8) & 0xFF,
        "quality": (word >> 4) & 0xF,
    }


def segment_word(superlayer, azimuth, quality=1, angle=0, reserved=0):
    return ((superlayer & 0x7) << 28) | ((azimuth % 4096) << 16) | ((angle & 0xFF) << 8) \
        | ((quality & 0xF) << 4) | (reserved & 0xF)


END_WORD = 1 << 31


def split_events(words):
    """Cut a word stream into events, each ending with its end-of-event word."""
    events = []
    current = []
    for word in words:
        current.append(word)
        if word >> 31:
            events.append(current)
            current = []
    return events, current


class Result:
    """Everything the model derives from one event, kept for the generator's checks."""

    def __init__(self):
        self.accepted = []
        self.extra = 0
        self.kept = [[[] for _ in range(4)] for _ in range(4)]
        self.bank_overflow = [0] * 4
        self.list_overflow = [0] * 4
        self.counts = {}
        self.peak_words = [[] for _ in range(4)]
        self.candidates = [[] for _ in range(4)]
        self.edge_removed = 0
        self.no_slot = 0
        self.slots = []
        self.tracks = []
        self.words = []


def bank_class(quadrant, azimuth, slope):
    home = azimuth >> 10
    if home == quadrant:
        return CLASS_OWN
    if home == (quadrant - 1) % 4 and ((azimuth + 31 * slope) % 4096) >> 10 == quadrant:
        return CLASS_LOWER
    if home == (quadrant + 1) % 4 and ((azimuth - 31 * slope) % 4096) >> 10 == quadrant:
        return CLASS_UPPER
    return None


def fill_histogram(result, config):
    bits = [set() for _ in range(4)]
    occupancy = {}
    for index, word in enumerate(result.accepted):
        fields = segment_fields(word)
        if fields["quality"] == 0 or fields["superlayer"] % 2:
            continue
        bank = fields["superlayer"] // 2
        azimuth = fields["azimuth"]
        slope = config.slope[2 * bank]
        for quadrant in range(4):
            klass = bank_class(quadrant, azimuth, slope)
            if klass is None:
                continue
            key = (quadrant, bank, klass)
            occupancy[key] = occupancy.get(key, 0) + 1
            if occupancy[key] > CLASS_DEPTH:
                result.bank_overflow[quadrant] = 1
                continue
            result.kept[quadrant][bank].append(index)
            for row in range(ROWS):
                position = (azimuth - (2 * row - 31) * slope) % 4096
                global_bin = position >> 3
                if global_bin >> 7 == quadrant:
                    bits[bank].add((row, global_bin))
    counts = {}
    for bank in range(4):
        for key in bits[bank]:
            counts[key] = counts.get(key, 0) + 1
    result.counts = counts


def scan_quadrant(result, config, quadrant):
    """Return the quadrant's peak words in scan order as (kind, row, bin, count, local_max)."""
    least = max(config.threshold, 3)
    counts = result.counts
    base = QUADRANT_BINS * quadrant

    def count(row, local_bin):
        if row < 0 or row >= ROWS or local_bin < 0 or local_bin >= QUADRANT_BINS:
            return 0
        return counts.get((row, base + local_bin), 0)

    found = []
    for (row, global_bin), value in counts.items():
        if global_bin >> 7 != quadrant or value < least:
            continue
        local_bin = global_bin - base
        before = (count(row - 1, local_bin - 1), count(row - 1, local_bin),
                  count(row - 1, local_bin + 1), count(row, local_bin - 1))
        after = (count(row, local_bin + 1), count(row + 1, local_bin - 1),
                 count(row + 1, local_bin), count(row + 1, local_bin + 1))
        local_max = all(value > other for other in before) and all(value >= other for other in after)
        if local_bin in (0, QUADRANT_BINS - 1):
            found.append((row, local_bin, "edge", value, local_max))
        elif local_max:
            found.append((row, local_bin, "peak", value, True))
    found.sort()
    return [(kind, row, local_bin, value, local_max) for row, local_bin, kind, value, local_max in found]


def peak_word(kind, row, local_bin, value, local_max):
    """The 14-bit word a partition sends for one peak or edge entry."""
    if kind == "peak":
        return (row << 8) | (local_bin << 1) | (1 if value == 4 else 0)
    side = 1 if local_bin else 0
    return (0b110 << 11) | (row << 6) | (side << 5) | ((1 if value == 4 else 0) << 4) \
        | ((1 if local_max else 0) << 3)


def merge_candidates(result, config):
    edge_table = [[[0] * ROWS for _ in range(2)] for _ in range(4)]
    for quadrant in range(4):
        entries = scan_quadrant(result, config, quadrant)
        result.peak_words[quadrant] = [peak_word(*entry) for entry in entries]
        listed = []
        for kind, row, local_bin, value, local_max in entries:
            if kind == "edge":
                edge_table[quadrant][1 if local_bin else 0][row] = value
                if not local_max:
                    continue
            if len(listed) < LIST_DEPTH:
                listed.append((quadrant, row, local_bin, value))
            else:
                result.list_overflow[quadrant] = 1
        result.candidates[quadrant] = listed

    survivors = []
    for quadrant in range(4):
        for candidate in result.candidates[quadrant]:
            _, row, local_bin, value = candidate
            removed = False
            for delta in (-1, 0, 1):
                other_row = row + delta
                if other_row < 0 or other_row >= ROWS:
                    continue
                # A tie removes the candidate only where the neighbour comes first in scan order
                if local_bin == 0:
                    neighbour = edge_table[(quadrant - 1) % 4][1][other_row]
                    tie_removes = delta <= 0
                elif local_bin == QUADRANT_BINS - 1:
                    neighbour = edge_table[(quadrant + 1) % 4][0][other_row]
                    tie_removes = delta < 0
                else:
                    continue
                if neighbour > value or (tie_removes and neighbour == value):
                    removed = True
            if removed:
                result.edge_removed += 1
            else:
                survivors.append(candidate)
    return survivors


def load_slots(result, survivors, slots):
    loaded = []
    for quadrant, row, local_bin, value in survivors:
        candidate = {"row": row, "bin": QUADRANT_BINS * quadrant + local_bin, "count": value}
        if len(loaded) < slots:
            loaded.append(candidate)
            continue
        if value == 4:
            for index, slot in enumerate(loaded):
                if slot["count"] == 3:
                    loaded[index] = candidate
                    break
        result.no_slot += 1
    result.slots = loaded


def link_slot(result, config, slot):
    reference = 8 * slot["bin"] + 4
    offsets = [(2 * slot["row"] - 31) * config.slope[i] for i in range(8)]
    predictions = [(reference + offsets[i]) % 4096 for i in range(8)]
    best = [None] * 8
    for index, word in enumerate(result.accepted):
        fields = segment_fields(word)
        if fields["quality"] == 0:
            continue
        layer = fields["superlayer"]
        distance = ((fields["azimuth"] - predictions[layer] + 2048) % 4096) - 2048
        if abs(distance) > config.window[layer]:
            continue
        if best[layer] is None or abs(distance) < abs(best[layer][1]):
            best[layer] = (index, distance)
    return reference, offsets, best


def weighted_fit(points):
    """Straight-line fit y = a + b r over (r, w, y) points, in the document's integer arithmetic."""
    if len(points) < 2:
        return 0, 0, False
    s = sum(w for r, w, y in points)
    sr = sum(w * r for r, w, y in points)
    srr = sum(w * r * r for r, w, y in points)
    sy = sum(w * y for r, w, y in points)
    sry = sum(w * r * y for r, w, y in points)
    det = s * srr - sr * sr
    if det <= 0:
        return 0, 0, False
    length = det.bit_length()
    inverse = (1 << (length + 15)) // det
    a = ((srr * sy - sr * sry) * inverse) >> (length + 15)
    b = ((s * sry - sr * sy) * inverse) >> (length + 7)
    return saturate(a, -2048, 2047), saturate(b, -2048, 2047), True


def fit_slot(result, config, index, slot):
    reference, offsets, best = link_slot(result, config, slot)
    circle = []
    helix = []
    mask = 0
    for layer in range(8):
        if best[layer] is None:
            continue
        mask |= 1 << layer
        distance = best[layer][1]
        r = config.radius[layer]
        w = config.weight[layer]
        if layer % 2 == 0:
            circle.append((r, w, offsets[layer] + distance))
        else:
            helix.append((r, w, (distance * signed(config.zscale[layer], 8)) >> 4))
    a_circle, b_circle, circle_valid = weighted_fit(circle)
    a_z, b_z, z_valid = weighted_fit(helix)
    phi0 = (reference + a_circle) % 4096
    track = {
        "slot": index, "row": slot["row"], "bin": slot["bin"], "count": slot["count"],
        "links": best, "mask": mask, "phi0": phi0, "kappa": b_circle, "z0": a_z,
        "cot_theta": b_z, "circle_valid": circle_valid, "z_valid": z_valid,
    }
    word = (index << 60) | (phi0 << 48) | ((b_circle & 0xFFF) << 36) | ((a_z & 0xFFF) << 24) \
        | ((b_z & 0xFFF) << 12) | (mask << 4) | (int(circle_valid) << 3) | (int(z_valid) << 2) \
        | (int(slot["count"] == 4) << 1)
    track["word"] = word
    return track


def trailer_word(number, tracks, extra, bank_overflow, list_overflow, no_slot, edge_removed):
    word = 1 << 63
    word |= (number & 0xFFFF) << 47
    word |= (tracks & 0xF) << 43
    word |= min(extra, 255) << 35
    for quadrant in range(4):
        word |= bank_overflow[quadrant] << (31 + quadrant)
        word |= list_overflow[quadrant] << (27 + quadrant)
    word |= min(no_slot, 255) << 19
    word |= min(edge_removed, 255) << 11
    return word


def process_event(words, config, number=0, slots=TRACK_SLOTS):
    """Output words (tracks in slot order, then the trailer) of one event under one configuration."""
    result = Result()
    segments = [word for word in words if not word >> 31]
    result.accepted = segments[:SEGMENTS_MAX]
    result.extra = len(segments) - len(result.accepted)
    fill_histogram(result, config)
    survivors = merge_candidates(result, config)
    load_slots(result, survivors, slots)
    result.tracks = [fit_slot(result, config, index, slot) for index, slot in enumerate(result.slots)]
    result.words = [track["word"] for track in result.tracks]
    result.words.append(trailer_word(number, len(result.tracks), result.extra, result.bank_overflow,
                                     result.list_overflow, result.no_slot, result.edge_removed))
    return result


def run(words, config, slots=TRACK_SLOTS):
    """Process a whole stream from a core reset on; returns the results per event."""
    events, rest = split_events(words)
    return [process_event(event, config, number, slots) for number, event in enumerate(events)]
