import random
import sys

COLUMNS = 256
PIXEL_MAX = 4095
LINE_MODULUS = 1 << 30
MOMENT_MASK = LINE_MODULUS - 1
AREA_MAX = (1 << 14) - 1
HEIGHT_MAX = 256
MOMENT_CHANNELS = 3
UNITY_GAIN = 0x1000

# Port cycles per feature operation
COST_RUN_NEW = 1
COST_RUN_CONTINUE = 2
COST_ABSORB = 1
COST_CLOSING = 1
OPERATION_COST = {"new": COST_RUN_NEW, "continue": COST_RUN_CONTINUE, "absorb": COST_ABSORB}
QUEUE_CYCLES = 48
LINE_CYCLES = 272
LINE_BLANKING = 16
COUNT_MAX = 0xFFFF

FLAG_OVERFLOW = 2   # lost 1 and dropped 4 are never predicted


# FLAT FIELD

def flat_field(pixel, offset, gain):
    return min(PIXEL_MAX, (max(0, pixel - offset) * gain + 2048) >> 12)


def correct_line(raw_line, coefficients):
    corrected = []
    for x in range(COLUMNS):
        pixels = raw_line[x]
        corrected.append(tuple(
            flat_field(pixels[k], coefficients[x][k][0], coefficients[x][k][1])
            for k in range(4)))
    return corrected


def pack_pixels(pixels):
    return sum((pixels[k] & PIXEL_MAX) << (12 * k) for k in range(4))


# SMOOTHING AND THRESHOLD

def smooth_line(above, middle, below):
    weights = ((above, 1), (middle, 2), (below, 1))
    vertical = [sum(line[x] * w for line, w in weights) for x in range(COLUMNS)]
    padded = [0] + vertical + [0]
    return [padded[x] + 2 * padded[x + 1] + padded[x + 2] for x in range(COLUMNS)]


def kept_runs(mask):
    runs = []
    x = 0
    while x < COLUMNS:
        if mask[x]:
            start = x
            while x < COLUMNS and mask[x]:
                x += 1
            if x - start >= 2:
                runs.append((start, x - 1))
        else:
            x += 1
    return runs


# FEATURES

class Entry:
    def __init__(self):
        self.area = 0
        self.x_min = COLUMNS
        self.x_max = -1
        self.sum_x = 0
        self.sum_x2 = 0
        self.pixels = []
        self.sum = [0] * MOMENT_CHANNELS
        self.sumsq = [0] * MOMENT_CHANNELS
        self.peak = [0] * MOMENT_CHANNELS

    def add_run(self, position, line, start, end, intensities):
        self.pixels.append((position, line, start, end))
        self.area += end - start + 1
        self.x_min = min(self.x_min, start)
        self.x_max = max(self.x_max, end)
        for x in range(start, end + 1):
            self.sum_x += x
            self.sum_x2 += x * x
            for k in range(MOMENT_CHANNELS):
                value = intensities[x][k]
                self.sum[k] += value
                self.sumsq[k] += value * value
                self.peak[k] = max(self.peak[k], value)

    def absorb(self, other):
        self.pixels.extend(other.pixels)
        self.area += other.area
        self.x_min = min(self.x_min, other.x_min)
        self.x_max = max(self.x_max, other.x_max)
        self.sum_x += other.sum_x
        self.sum_x2 += other.sum_x2
        for k in range(MOMENT_CHANNELS):
            self.sum[k] += other.sum[k]
            self.sumsq[k] += other.sumsq[k]
            self.peak[k] = max(self.peak[k], other.peak[k])


class Record:
    def __init__(self, entry, closing_line, order):
        self.closing_line = closing_line
        self.order = order
        self.first_line = min(entry.pixels)[1]
        self.last_line = max(entry.pixels)[1]
        self.area = entry.area
        self.x_min = entry.x_min
        self.x_max = entry.x_max
        self.alone = False
        self.beats = record_beats(entry)


def record_beats(entry):
    # The top line is the one met first in the stream, whatever its number.
    top = min(entry.pixels)
    bottom = max(entry.pixels)
    first = top[1]
    last = bottom[1]
    flags = 0
    if entry.area > AREA_MAX:
        flags |= FLAG_OVERFLOW
    sum_y = 0
    sum_y2 = 0
    sum_xy = 0
    for _, line, start, end in entry.pixels:
        relative = (line - first) & MOMENT_MASK
        if relative >= HEIGHT_MAX:
            flags |= FLAG_OVERFLOW
        width = end - start + 1
        xs = sum(range(start, end + 1))
        sum_y += width * relative
        sum_y2 += width * relative * relative
        sum_xy += xs * relative
    height_m1 = (last - first) & 0xFF
    area = min(entry.area, AREA_MAX)
    beats = [0] * 8
    beats[0] = (area | (entry.x_min << 14) | (entry.x_max << 22)
                | (height_m1 << 30) | (flags << 38))
    beats[1] = (first & MOMENT_MASK) | ((entry.sum_x & 0x3FFFFF) << 30)
    beats[2] = (entry.sum_x2 & MOMENT_MASK) | ((sum_y & MOMENT_MASK) << 30)
    beats[3] = (sum_y2 & MOMENT_MASK) | ((sum_xy & MOMENT_MASK) << 30)
    for k in range(MOMENT_CHANNELS):
        beats[4 + k] = (entry.sum[k] & 0x3FFFFFF) | ((entry.sumsq[k] & 0x3FFFFFFFFF) << 26)
    beats[7] = entry.peak[0] | (entry.peak[1] << 12) | (entry.peak[2] << 24)
    return beats


def decode_beats(beats):
    fields = {}
    fields["area"] = beats[0] & 0x3FFF
    fields["x_min"] = (beats[0] >> 14) & 0xFF
    fields["x_max"] = (beats[0] >> 22) & 0xFF
    fields["height_m1"] = (beats[0] >> 30) & 0xFF
    fields["flags"] = (beats[0] >> 38) & 0xF
    fields["first_line"] = beats[1] & MOMENT_MASK
    fields["sum_x"] = (beats[1] >> 30) & 0x3FFFFF
    fields["sum_x2"] = beats[2] & MOMENT_MASK
    fields["sum_y"] = (beats[2] >> 30) & MOMENT_MASK
    fields["sum_y2"] = beats[3] & MOMENT_MASK
    fields["sum_xy"] = (beats[3] >> 30) & MOMENT_MASK
    for k in range(MOMENT_CHANNELS):
        fields["sum_%d" % k] = beats[4 + k] & 0x3FFFFFF
        fields["sumsq_%d" % k] = beats[4 + k] >> 26
        fields["peak_%d" % k] = (beats[7] >> (12 * k)) & PIXEL_MAX
    return fields


# PORT DEMAND

class PortDemand:
    """Largest demand of any window less its length, as the legal-stream rule counts it."""

    def __init__(self):
        self.time = None
        self.excess = -1
        self.worst_excess = -1
        self.violations = []

    def add_line(self, events, line):
        per_cycle = {}
        for cycle, cost in events:
            per_cycle[cycle] = per_cycle.get(cycle, 0) + cost
        for cycle in sorted(per_cycle):
            if self.time is not None:
                if cycle <= self.time:
                    raise ValueError("port demand out of order")
                self.excess = max(self.excess - (cycle - 1 - self.time), -1)
            self.time = cycle
            self.excess = max(self.excess, 0) + per_cycle[cycle] - 1
            self.worst_excess = max(self.worst_excess, self.excess)
            if self.excess > QUEUE_CYCLES:
                self.violations.append((line, cycle, self.excess))


# EVENT COUNTERS

class EventCounter:
    """Read-clear counter on core_clk, saturating at 0xFFFF.

    Counts and clears carry their core_clk edge and take effect in edge order,
    so a clear can be placed before, at or after a count already made. At the
    same edge the clear wins and the event is lost.
    """

    def __init__(self):
        self.events = []

    def count(self, edge):
        self.events.append((edge, False))

    def clear(self, edge):
        self.events.append((edge, True))

    def reset(self):
        self.events = []

    def value(self):
        value = 0
        for edge in sorted(set(edge for edge, _ in self.events)):
            kinds = [clear for at, clear in self.events if at == edge]
            if any(kinds):
                value = 0
            else:
                value = min(COUNT_MAX, value + len(kinds))
        return value


# LABELING AND CLOSURE

class LineStats:
    def __init__(self, line):
        self.line = line
        self.runs = 0
        self.new_runs = 0
        self.absorbs = 0
        self.closings = 0
        self.demand = 0


class Objects:
    """8-connected objects of kept runs, line by line."""

    def __init__(self):
        self.parent = {}
        self.entries = {}
        self.previous_runs = []
        self.next_label = 0
        self.position = 0

    def find(self, label):
        root = label
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[label] != root:
            self.parent[label], label = root, self.parent[label]
        return root

    def new_label(self):
        label = self.next_label
        self.next_label += 1
        self.parent[label] = label
        self.entries[label] = Entry()
        return label

    def merge(self, survivor, absorbed):
        self.parent[absorbed] = survivor
        self.entries[survivor].absorb(self.entries.pop(absorbed))

    def segmented_line(self, line, mask, intensities):
        """Label one segmented line; returns the runs' operations and closings."""
        runs = kept_runs(mask)
        previous = self.previous_runs
        operations = []
        current = []
        seen = set()
        for start, end in runs:
            touched = [(p_start, p_end, label) for p_start, p_end, label in previous
                       if p_start <= end + 1 and start <= p_end + 1]
            first_touch = [t for t in touched if t[0] <= start + 1]
            if first_touch:
                survivor = self.find(first_touch[0][2])
                is_new = False
            else:
                survivor = self.new_label()
                is_new = True
            for p_start, p_end, label in touched:
                root = self.find(label)
                if root != survivor:
                    column = max(start, max(p_start, start - 1) - 1)
                    operations.append((column, "absorb"))
                    self.merge(survivor, root)
            entry = self.entries[survivor]
            entry.add_run(self.position, line, start, end, intensities)
            operations.append((end, "new" if is_new else "continue"))
            current.append((start, end, survivor))
            seen.add(survivor)
        closing = []
        for p_start, p_end, label in previous:
            root = self.find(label)
            if root not in seen and root in self.entries and root not in closing:
                closing.append(root)
        closed = [self.entries.pop(root) for root in closing]
        self.previous_runs = current
        self.position += 1
        return runs, operations, closed


class Model:
    """Pixel stream in, records out, at object level."""

    def __init__(self, coefficients, threshold, seg_channel):
        self.coefficients = coefficients
        self.threshold = threshold
        self.seg_channel = seg_channel
        self.records = []
        self.stats = []
        self.demand = PortDemand()
        self.line_count = 0
        self.cycle = 0
        self.session = 0
        self.order = 0
        self.counters = {"ERR_GAP": EventCounter()}
        self.line_gaps = []
        self.gap_edge = None
        self.reset()

    def reset(self):
        """Core reset: open objects are never reported, the line counter clears."""
        self.objects = Objects()
        self.streaming = False
        self.line_count = 0
        self.previous_corrected = None
        self.pending = None
        self.session += 1

    def control_reset(self):
        """Control reset: the counters clear, the core runs on."""
        for counter in self.counters.values():
            counter.reset()

    def clear_counter(self, name, edge=None):
        """Counter clear at a core_clk edge, by default after the last line sent."""
        self.counters[name].clear(self.cycle + 1 if edge is None else edge)

    def read_counter(self, name):
        return self.counters[name].value()

    def set_line_count(self, value):
        self.line_count = value & MOMENT_MASK

    def start_burst(self):
        self.streaming = True
        self.previous_corrected = None
        self.pending = None

    def end_burst(self):
        """Stream disabled at a line boundary; the pending input line is dropped."""
        self.streaming = False
        self.previous_corrected = None
        self.pending = None

    def input_line(self, raw_line, idle_before=LINE_BLANKING, gaps=None, end_beat=COLUMNS - 1):
        """One input line of 256 columns after short or long correction.

        gaps maps a beat index to the idle cycles before that beat. The line is
        taken from beat 0 to end_beat (column 255, or the beat with an early
        pix_tlast), and a gap in that interval counts the line once in ERR_GAP.
        """
        if not self.streaming:
            raise ValueError("input line while the stream is disabled")
        start_cycle = self.cycle + idle_before
        gaps = gaps or {}
        inside = sorted(beat for beat in gaps if 0 < beat <= end_beat)
        self.line_gaps.append(len(inside))
        if inside:
            # Beat k is taken at start_cycle + k up to the first gap. pix_tvalid
            # is seen low one edge after the beat before the gap, and the
            # counter moves one edge later still.
            self.gap_edge = start_cycle + inside[0] + 1
            self.counters["ERR_GAP"].count(self.gap_edge)
        self.cycle = start_cycle + COLUMNS + sum(gaps[beat] for beat in gaps if beat < COLUMNS)
        corrected = correct_line(raw_line, self.coefficients)
        line = self.line_count
        self.line_count = (self.line_count + 1) & MOMENT_MASK
        if self.pending is not None:
            self.segment(start_cycle, corrected)
        else:
            self.previous_corrected = [0] * COLUMNS
        self.pending = (line, corrected)

    def segment(self, start_cycle, below_corrected):
        line, corrected = self.pending
        channel = self.seg_channel
        above = self.previous_corrected
        middle = [pixel[channel] for pixel in corrected]
        below = [pixel[channel] for pixel in below_corrected]
        smoothed = smooth_line(above, middle, below)
        mask = [value >= self.threshold for value in smoothed]
        self.last_mask = mask
        intensities = [pixel[:MOMENT_CHANNELS] for pixel in corrected]
        runs, operations, closed = self.objects.segmented_line(line, mask, intensities)
        stats = LineStats(line)
        stats.runs = len(runs)
        stats.new_runs = sum(1 for _, kind in operations if kind == "new")
        stats.absorbs = sum(1 for _, kind in operations if kind == "absorb")
        stats.closings = len(closed)
        events = [(start_cycle + column, OPERATION_COST[kind]) for column, kind in operations]
        stats.demand = sum(cost for _, cost in events) + len(closed) * COST_CLOSING
        if closed:
            events.append((start_cycle + COLUMNS, len(closed) * COST_CLOSING))
        self.demand.add_line(events, line)
        if stats.demand > LINE_CYCLES:
            self.demand.violations.append((line, start_cycle, stats.demand))
        self.stats.append(stats)
        for entry in sorted(closed, key=lambda e: (min(e.pixels), e.x_min)):
            record = Record(entry, line, self.order)
            record.session = self.session
            self.order += 1
            self.records.append(record)
        alone = [r for r in self.records if r.closing_line == line and r.session == self.session]
        if len(closed) == 1:
            alone[-1].alone = True
        self.previous_corrected = middle

    def open_objects(self):
        return len(self.objects.entries)

    def legal(self):
        return not self.demand.violations


# INDEPENDENT CHECK

def objects_by_pixels(masks, intensities, lines):
    """Flood fill over kept-run pixels, a second way to the same features."""
    pixels = {}
    for position, mask in enumerate(masks):
        for start, end in kept_runs(mask):
            for x in range(start, end + 1):
                pixels[(position, x)] = True
    seen = set()
    objects = []
    for key in sorted(pixels):
        if key in seen:
            continue
        stack = [key]
        seen.add(key)
        members = []
        while stack:
            position, x = stack.pop()
            members.append((position, x))
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    neighbour = (position + dy, x + dx)
                    if neighbour in pixels and neighbour not in seen:
                        seen.add(neighbour)
                        stack.append(neighbour)
        top = min(p for p, _ in members)
        bottom = max(p for p, _ in members)
        features = {
            "area": len(members),
            "x_min": min(x for _, x in members),
            "x_max": max(x for _, x in members),
            "height_m1": (bottom - top) & 0xFF,
            "flags": 0,
            "first_line": lines[top],
            "sum_x": sum(x for _, x in members),
            "sum_x2": sum(x * x for _, x in members),
            "sum_y": sum(p - top for p, _ in members),
            "sum_y2": sum((p - top) ** 2 for p, _ in members),
            "sum_xy": sum(x * (p - top) for p, x in members),
        }
        for k in range(MOMENT_CHANNELS):
            values = [intensities[p][x][k] for p, x in members]
            features["sum_%d" % k] = sum(values)
            features["sumsq_%d" % k] = sum(v * v for v in values)
            features["peak_%d" % k] = max(values)
        objects.append((bottom, features))
    return objects


def self_check(seed=1, lines=24, density=0.35):
    generator = random.Random(seed)
    coefficients = [[(generator.randrange(0, 300), generator.randrange(0x0C00, 0x1400))
                     for _ in range(4)] for _ in range(COLUMNS)]
    threshold = 20000
    model = Model(coefficients, threshold, 3)
    model.set_line_count((1 << 30) - 7)
    model.start_burst()
    raw_lines = []
    for _ in range(lines):
        raw = []
        for x in range(COLUMNS):
            seg = 4095 if generator.random() < density else 0
            raw.append((generator.randrange(4096), generator.randrange(4096),
                        generator.randrange(4096), seg))
        raw_lines.append(raw)
    blank = [(0, 0, 0, 0)] * COLUMNS
    masks = []
    intensities = []
    numbers = []
    for raw in raw_lines + [blank, blank]:
        model.input_line(raw)
        if len(model.stats) > len(masks):
            masks.append(model.last_mask)
            numbers.append(model.stats[-1].line)
    # recompute every mask from the raw pixels with a plain 3x3 loop
    corrected = [correct_line(raw, coefficients) for raw in raw_lines + [blank, blank]]
    for position in range(len(masks)):
        for x in range(COLUMNS):
            total = 0
            for dy, wy in ((-1, 1), (0, 2), (1, 1)):
                for dx, wx in ((-1, 1), (0, 2), (1, 1)):
                    y = position + dy
                    column = x + dx
                    if 0 <= y and 0 <= column < COLUMNS:
                        total += wy * wx * corrected[y][column][3]
            if (total >= threshold) != masks[position][x]:
                raise AssertionError("mask differs at line %d column %d" % (position, x))
        intensities.append([pixel[:MOMENT_CHANNELS] for pixel in corrected[position]])
    expected = objects_by_pixels(masks, intensities, numbers)
    got = [decode_beats(record.beats) for record in model.records]
    if model.open_objects():
        raise AssertionError("objects left open after two blank lines")
    if len(got) != len(expected):
        raise AssertionError("record count %d, flood fill %d" % (len(got), len(expected)))
    remaining = [features for _, features in expected]
    for fields in got:
        if fields not in remaining:
            raise AssertionError("record not found by flood fill: %r" % fields)
        remaining.remove(fields)
    for record in model.records:
        bottom = [b for b, f in expected if f == decode_beats(record.beats)][0]
        if record.closing_line != numbers[bottom + 1]:
            raise AssertionError("closing line differs")
    return len(got)


if __name__ == "__main__":
    total = 0
    for seed in range(1, 5):
        total += self_check(seed, density=0.2 + 0.1 * seed)
    print("model self-check: %d objects agree with the flood fill" % total)
    sys.exit(0)
