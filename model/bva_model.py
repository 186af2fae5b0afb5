import argparse
from dataclasses import dataclass, field

import numpy as np

SIZE = 64
TILE_BEATS = 2048
EDGE_MAX = 256
VOTE_STEPS = 32
VOTE_LIMIT = EDGE_MAX * VOTE_STEPS
BINS = 32
LABELS = 64
# result of a tile whose labels overflow: void_count and both ratios saturated
OVERFLOW_VOID_COUNT = 127
OVERFLOW_RATIO = 1023
WINDOW = 7

LINK_RESET = 1
CORE_RESET = 2
STALL = 3

# when a reset asserts, in the upper bits of an event's kind; the default is between beats
IN_HANDSHAKE = 0x10
READY_LOW = 0x20

# rst_link_n pulses that start and end between two clk_link edges while a beat is offered with
# s_axis_tready high, by what the source does with that beat
PULSE_RETRY = 0x30
PULSE_HELD = 0x40
PULSE_ABANDON = 0x50

# address: (name, width)
REGISTERS = {
    0x00: ("edge_threshold", 11),
    0x01: ("invert", 1),
    0x02: ("radius_min", 5),
    0x03: ("accept_fraction", 8),
    0x04: ("void_margin", 3),
    0x05: ("void_low", 8),
    0x06: ("void_high", 8),
}
ADDRESSES = {name: address for address, (name, width) in REGISTERS.items()}

DEFAULTS = {
    "edge_threshold": 256,
    "invert": 0,
    "radius_min": 4,
    "accept_fraction": 179,
    "void_margin": 1,
    "void_low": 10,
    "void_high": 20,
}

# result beat: name, low bit, width
RESULT_FIELDS = [
    ("ball_id", 0, 16),
    ("diameter", 16, 6),
    ("void_count", 22, 7),
    ("void_ratio", 29, 10),
    ("largest_void_ratio", 39, 10),
    ("edge_points", 49, 9),
    ("accepted", 58, 1),
    ("edge_overflow", 59, 1),
    ("label_overflow", 60, 1),
    ("framing_error", 61, 1),
    ("sequence", 62, 2),
]


def make_config(**changes):
    config = dict(DEFAULTS)
    for name, value in changes.items():
        config = write_register(config, ADDRESSES[name], value)
    return config


def write_register(config, address, value):
    if address not in REGISTERS:
        return config
    name, width = REGISTERS[address]
    updated = dict(config)
    updated[name] = value & ((1 << width) - 1)
    return updated


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# pixel words and flat-field correction

def pixel_word(raw, dark, gain):
    assert 0 <= raw < 1 << 14 and 0 <= dark < 1 << 10 and 0 <= gain < 1 << 8
    return raw | dark << 14 | gain << 24


def pixel_fields(word):
    return word & 0x3FFF, (word >> 14) & 0x3FF, (word >> 24) & 0xFF


def correct(raw, dark, gain):
    return min(255, (max(raw - dark, 0) * gain) >> 13)


def correct_tile(words):
    words = np.asarray(words, dtype=np.int64)
    raw = words & 0x3FFF
    dark = (words >> 14) & 0x3FF
    gain = (words >> 24) & 0xFF
    return np.minimum(255, (np.maximum(raw - dark, 0) * gain) >> 13)


# gradient and edge points

def sobel(pixels):
    p = np.asarray(pixels, dtype=np.int64)
    gx = np.zeros((SIZE, SIZE), dtype=np.int64)
    gy = np.zeros((SIZE, SIZE), dtype=np.int64)
    gx[1:-1, 1:-1] = (p[:-2, 2:] + 2 * p[1:-1, 2:] + p[2:, 2:]) - (p[:-2, :-2] + 2 * p[1:-1, :-2] + p[2:, :-2])
    gy[1:-1, 1:-1] = (p[2:, :-2] + 2 * p[2:, 1:-1] + p[2:, 2:]) - (p[:-2, :-2] + 2 * p[:-2, 1:-1] + p[:-2, 2:])
    return gx, gy, np.abs(gx) + np.abs(gy)


def suppression_neighbours(x, y, gx, gy):
    if 5 * abs(gy) <= 2 * abs(gx):
        return (x - 1, y), (x + 1, y)
    if 5 * abs(gx) <= 2 * abs(gy):
        return (x, y - 1), (x, y + 1)
    if gx * gy > 0:
        return (x - 1, y - 1), (x + 1, y + 1)
    return (x + 1, y - 1), (x - 1, y + 1)


@dataclass
class EdgePoint:
    x: int
    y: int
    gx: int
    gy: int

    @property
    def word(self):
        return edge_word(self.x, self.y, self.gx, self.gy)


def find_edges(pixels, edge_threshold):
    gx, gy, magnitude = sobel(pixels)
    points = []
    for y in range(1, SIZE - 1):
        for x in range(1, SIZE - 1):
            m = int(magnitude[y, x])
            if m < edge_threshold:
                continue
            (ax, ay), (bx, by) = suppression_neighbours(x, y, int(gx[y, x]), int(gy[y, x]))
            if m > magnitude[ay, ax] and m >= magnitude[by, bx]:
                points.append(EdgePoint(x, y, int(gx[y, x]), int(gy[y, x])))
    return points, (gx, gy, magnitude)


def edge_word(x, y, gx, gy):
    hx = gx >> 1
    hy = gy >> 1
    assert -512 <= hx <= 511 and -512 <= hy <= 511
    return x | y << 6 | (hx & 0x3FF) << 12 | (hy & 0x3FF) << 22


def edge_fields(word):
    return word & 0x3F, (word >> 6) & 0x3F, signed(word >> 12, 10), signed(word >> 22, 10)


# centre votes

def vote_steps(x, y, hx, hy, invert):
    dx, dy = (hx, hy) if invert else (-hx, -hy)
    if abs(dx) >= abs(dy):
        major_axis, major, minor = 0, dx, dy
    else:
        major_axis, major, minor = 1, dy, dx
    minor_axis = 1 - major_axis
    s = -1 if major < 0 else 1
    t = -1 if minor < 0 else 1

    position = [x, y]
    e = 0
    steps = []
    for _ in range(VOTE_STEPS):
        position[major_axis] += s
        e += abs(minor)
        if 2 * e >= abs(major):
            position[minor_axis] += t
            e -= abs(major)
        steps.append((position[0], position[1]))
    return steps


def inside_tile(x, y):
    return 0 <= x < SIZE and 0 <= y < SIZE


def accumulate(words, invert):
    assert len(words) <= EDGE_MAX
    counters = np.zeros((SIZE, SIZE), dtype=np.int64)
    votes = 0
    for word in words:
        x, y, hx, hy = edge_fields(word)
        for vx, vy in vote_steps(x, y, hx, hy, invert):
            if inside_tile(vx, vy):
                counters[vy, vx] += 1
                votes += 1

    # the counters have no saturation, which is safe only while this bound holds
    assert votes <= VOTE_LIMIT
    assert counters.max() < 1 << 16
    return counters, votes


# centre

def window_scores(counters):
    padded = np.pad(counters, 1)
    scores = np.zeros((SIZE, SIZE), dtype=np.int64)
    for dy in range(3):
        for dx in range(3):
            scores += padded[dy:dy + SIZE, dx:dx + SIZE]
    return scores


def find_centre(counters):
    scores = window_scores(counters)
    # argmax of the row-major array is the first maximum in raster order
    cy, cx = divmod(int(np.argmax(scores)), SIZE)
    return cx, cy, scores


# radius and acceptance

def distance_bin(d2):
    b = 0
    while (2 * b + 1) ** 2 <= 4 * d2:
        b += 1
    return b


def distance_histogram(words, cx, cy):
    histogram = [0] * BINS
    for word in words:
        x, y, _, _ = edge_fields(word)
        b = distance_bin((x - cx) ** 2 + (y - cy) ** 2)
        if b < BINS:
            histogram[b] += 1
    return histogram


def pick_radius(histogram, radius_min):
    low = max(1, min(radius_min, 30))
    radius = low
    for b in range(low, 31):
        if histogram[b] > histogram[radius]:
            radius = b
    return radius


def ball_accepted(histogram, radius, accept_fraction):
    rim = histogram[radius - 1] + histogram[radius] + histogram[radius + 1]
    return 65536 * rim >= accept_fraction * 1448 * radius


def ball_diameter(histogram, radius):
    return 2 * radius + (1 if histogram[radius + 1] > histogram[radius - 1] else 0)


# voids

def squared_distances(cx, cy):
    y, x = np.mgrid[0:SIZE, 0:SIZE]
    return (x - cx) ** 2 + (y - cy) ** 2


def window_sums(pixels):
    half = WINDOW // 2
    padded = np.pad(np.asarray(pixels, dtype=np.int64), half, mode="edge")
    sums = np.zeros((SIZE, SIZE), dtype=np.int64)
    for dy in range(WINDOW):
        for dx in range(WINDOW):
            sums += padded[dy:dy + SIZE, dx:dx + SIZE]
    return sums


def labels_needed(candidate):
    count = 0
    for y in range(SIZE):
        for x in range(SIZE):
            if not candidate[y, x]:
                continue
            earlier = [(x - 1, y), (x - 1, y - 1), (x, y - 1), (x + 1, y - 1)]
            if not any(inside_tile(nx, ny) and candidate[ny, nx] for nx, ny in earlier):
                count += 1
    return count


def connected_regions(candidate):
    regions = np.zeros((SIZE, SIZE), dtype=np.int64)
    count = 0
    for y in range(SIZE):
        for x in range(SIZE):
            if not candidate[y, x] or regions[y, x]:
                continue
            count += 1
            regions[y, x] = count
            stack = [(x, y)]
            while stack:
                px, py = stack.pop()
                for ny in range(py - 1, py + 2):
                    for nx in range(px - 1, px + 2):
                        if inside_tile(nx, ny) and candidate[ny, nx] and not regions[ny, nx]:
                            regions[ny, nx] = count
                            stack.append((nx, ny))
    return regions, count


def row_runs(row):
    runs = []
    x = 0
    while x < SIZE:
        if row[x]:
            start = x
            while x < SIZE and row[x]:
                x += 1
            runs.append((start, x - 1))
        else:
            x += 1
    return runs


def span_areas(candidate, regions):
    # for every row y, each region of the candidates in rows 0 to y that reaches row y adds the
    # columns from its leftmost to its rightmost candidate in row y to the final region it joins
    parent = []

    def root(run):
        while parent[run] != run:
            parent[run] = parent[parent[run]]
            run = parent[run]
        return run

    above = []
    contributions = []
    for y in range(SIZE):
        here = []
        for start, end in row_runs(candidate[y]):
            run = len(parent)
            parent.append(run)
            here.append((start, end, run))
            for upper_start, upper_end, upper_run in above:
                if upper_start <= end + 1 and upper_end >= start - 1:
                    parent[root(upper_run)] = root(run)
        extent = {}
        for start, end, run in here:
            group = root(run)
            first, last, member = extent.get(group, (start, end, run))
            extent[group] = (min(first, start), max(last, end), member)
        for first, last, member in extent.values():
            contributions.append((member, y, first, last - first + 1))
        above = here
    areas = {}
    for member, y, first, width in contributions:
        final = regions[y, first]
        areas[final] = areas.get(final, 0) + width
    return areas


def find_voids(pixels, cx, cy, radius, margin, low, high, invert=0):
    p = np.asarray(pixels, dtype=np.int64)
    d2 = squared_distances(cx, cy)
    inside = d2 <= radius * radius
    if radius > margin:
        judged = d2 <= (radius - margin) ** 2
    else:
        judged = np.zeros((SIZE, SIZE), dtype=bool)
    sums = window_sums(p)
    excess = sums - 49 * p if invert else 49 * p - sums
    candidate = judged & (excess >= 49 * low)
    seed = candidate & (excess >= 49 * high)

    regions, count = connected_regions(candidate)
    spans = span_areas(candidate, regions)
    voids = np.zeros((SIZE, SIZE), dtype=np.int64)
    areas = []
    for label in range(1, count + 1):
        region = regions == label
        if (region & seed).any():
            areas.append(int(spans[label]))
            voids[region] = len(areas)
    return {
        "inside": inside,
        "judged": judged,
        "window_sums": sums,
        "candidate": candidate,
        "seed": seed,
        "labels_needed": labels_needed(candidate),
        "voids": voids,
        "void_areas": areas,
    }


# whole tile

@dataclass
class TileResult:
    config: dict
    pixels: np.ndarray = None
    edges: list = field(default_factory=list)
    words: list = field(default_factory=list)
    gradient: tuple = None
    counters: np.ndarray = None
    votes: int = 0
    scores: np.ndarray = None
    centre: tuple = None
    histogram: list = None
    radius: int = 0
    area: int = 0
    void_maps: dict = None
    fields: dict = field(default_factory=dict)

    @property
    def beat(self):
        return pack_result(self.fields)


def analyse_tile(config, words=None, pixels=None, ball_id=0):
    if pixels is None:
        pixels = correct_tile(words)
    pixels = np.asarray(pixels, dtype=np.int64)
    assert pixels.shape == (SIZE, SIZE) and pixels.min() >= 0 and pixels.max() <= 255
    tile = TileResult(config=dict(config), pixels=pixels)

    tile.edges, tile.gradient = find_edges(pixels, config["edge_threshold"])
    kept = tile.edges[:EDGE_MAX]
    tile.words = [point.word for point in kept]

    tile.counters, tile.votes = accumulate(tile.words, config["invert"])
    cx, cy, tile.scores = find_centre(tile.counters)
    tile.centre = (cx, cy)

    tile.histogram = distance_histogram(tile.words, cx, cy)
    r = pick_radius(tile.histogram, config["radius_min"])
    tile.radius = r

    maps = find_voids(pixels, cx, cy, r, config["void_margin"], config["void_low"], config["void_high"],
                      config["invert"])
    tile.void_maps = maps
    tile.area = int(maps["inside"].sum())
    assert tile.area >= 1

    label_overflow = maps["labels_needed"] > LABELS
    areas = maps["void_areas"]
    total = sum(areas)
    largest = max(areas, default=0)
    void_count = len(areas)
    void_ratio = min(1023, (1024 * total) // tile.area)
    largest_void_ratio = min(1023, (1024 * largest) // tile.area)
    if label_overflow:
        # an overflowed tile reports the saturated values, so that a host reading only the
        # counts cannot pass it as void-free
        void_count = OVERFLOW_VOID_COUNT
        void_ratio = largest_void_ratio = OVERFLOW_RATIO

    tile.fields = {
        "ball_id": ball_id,
        "diameter": ball_diameter(tile.histogram, r),
        "void_count": void_count,
        "void_ratio": void_ratio,
        "largest_void_ratio": largest_void_ratio,
        "edge_points": len(kept),
        "accepted": int(ball_accepted(tile.histogram, r, config["accept_fraction"])),
        "edge_overflow": int(len(tile.edges) > EDGE_MAX),
        "label_overflow": int(label_overflow),
        "framing_error": 0,
        "sequence": 0,
    }
    return tile


def framing_error_fields(ball_id):
    fields = {name: 0 for name, _, _ in RESULT_FIELDS}
    fields["ball_id"] = ball_id
    fields["framing_error"] = 1
    return fields


def pack_result(fields):
    beat = 0
    for name, low, width in RESULT_FIELDS:
        value = fields[name]
        assert 0 <= value < 1 << width, (name, value)
        beat |= value << low
    return beat


def unpack_result(beat):
    return {name: (beat >> low) & ((1 << width) - 1) for name, low, width in RESULT_FIELDS}


# port behaviour

@dataclass
class Beat:
    tdata: int
    tuser: int
    tlast: int


@dataclass
class ResetEvent:
    kind: int
    index: int
    delay_ps: int
    hold_ps: int


@dataclass
class TileRecord:
    ordinal: int
    ball_id: int
    config: dict
    beats: int
    framing_error: bool
    analysis: TileResult = None
    fields: dict = None


def tile_words(beats):
    words = np.zeros((SIZE, SIZE), dtype=np.int64)
    for k, beat in enumerate(beats[:TILE_BEATS]):
        y, x = k // 32, 2 * (k % 32)
        words[y, x] = beat.tdata & 0xFFFFFFFF
        words[y, x + 1] = beat.tdata >> 32
    return words


class PortModel:
    def __init__(self):
        self.config = dict(DEFAULTS)
        self.packet = []
        self.tile_count = 0
        self.tiles = []

    def reset(self, kind):
        # a packet in progress is lost at either reset, but a tile packet already past its
        # 2,048th beat is complete and keeps its framing-error result at a link reset
        if kind == LINK_RESET and self.packet and not self.packet_is_config and len(self.packet) >= TILE_BEATS:
            self.finish_tile(self.packet, unterminated=True)
        self.packet = []
        if kind == CORE_RESET:
            self.config = dict(DEFAULTS)

    def beat(self, beat):
        if not self.packet:
            self.packet_is_config = bool(beat.tuser >> 16 & 1)
            self.packet_ball_id = beat.tuser & 0xFFFF
            self.packet_config = dict(self.config)
            if not self.packet_is_config:
                self.packet_ordinal = self.tile_count
                self.tile_count += 1
        self.packet.append(beat)
        if beat.tlast:
            beats, self.packet = self.packet, []
            if self.packet_is_config:
                self.commit(beats)
            else:
                self.finish_tile(beats)

    def commit(self, beats):
        config = self.config
        for beat in beats:
            config = write_register(config, (beat.tdata >> 32) & 0xFF, beat.tdata & 0xFFFFFFFF)
        self.config = config

    def finish_tile(self, beats, unterminated=False):
        record = TileRecord(self.packet_ordinal, self.packet_ball_id, self.packet_config, len(beats),
                            unterminated or len(beats) != TILE_BEATS)
        if record.framing_error:
            record.fields = framing_error_fields(record.ball_id)
        else:
            record.analysis = analyse_tile(record.config, words=tile_words(beats), ball_id=record.ball_id)
            record.fields = record.analysis.fields
        self.tiles.append(record)


def run_stream(beats, events):
    model = PortModel()
    pending = sorted(events, key=lambda event: event.index)
    position = 0
    abandoned = False
    for index, beat in enumerate(beats):
        while position < len(pending) and pending[position].index <= index:
            if pending[position].kind & 0xF != STALL:
                model.reset(pending[position].kind & 0xF)
            abandoned = abandoned or pending[position].kind & ~0xF == PULSE_ABANDON
            position += 1

        # the source gives up the offered beat and the rest of its packet
        if abandoned:
            abandoned = not beat.tlast
            continue
        model.beat(beat)
    for event in pending[position:]:
        if event.kind & 0xF != STALL:
            model.reset(event.kind & 0xF)
    return model.tiles


# case files

def read_hex(path):
    entries = []
    with open(path) as lines:
        for line in lines:
            value = int(line.strip(), 16)
            if value == 0:
                break
            entries.append(value)
    return entries


def read_beats(path):
    beats = []
    for value in read_hex(path):
        assert value >> 82 == 2, "beat line without its present flag"
        beats.append(Beat(value & ((1 << 64) - 1), (value >> 64) & 0x1FFFF, (value >> 81) & 1))
    return beats


def read_events(path):
    events = []
    for value in read_hex(path):
        events.append(ResetEvent(value >> 88, (value >> 64) & 0xFFFFFF, (value >> 32) & 0xFFFFFFFF,
                                 value & 0xFFFFFFFF))
    return events


def expected_lines(tiles):
    lines = []
    for tile in tiles:
        beat = pack_result(tile.fields) & ((1 << 62) - 1)
        lines.append(1 << 80 | tile.ordinal << 64 | beat)
    return lines


def main():
    parser = argparse.ArgumentParser(description="expected results of a case directory")
    parser.add_argument("case", help="directory with beats.hex and events.hex")
    arguments = parser.parse_args()

    beats = read_beats(f"{arguments.case}/beats.hex")
    events = read_events(f"{arguments.case}/events.hex")
    for tile in run_stream(beats, events):
        fields = tile.fields
        text = " ".join(f"{name}={fields[name]}" for name, _, _ in RESULT_FIELDS[:-1])
        centre = tile.analysis.centre if tile.analysis else None
        print(f"tile {tile.ordinal}: {text} centre={centre}")


if __name__ == "__main__":
    main()
