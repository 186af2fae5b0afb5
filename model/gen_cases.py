import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bva_model as model  # noqa: E402

SIZE = model.SIZE
MIDDLE = (SIZE - 1) / 2
SUBSAMPLES = 8

BACKGROUND = 200
BALL = 60
VOID = 130
NOISE = 2.0


# synthetic images

def coverage(cx, cy, radius):
    offsets = (np.arange(SUBSAMPLES) + 0.5) / SUBSAMPLES - 0.5
    y, x = np.mgrid[0:SIZE, 0:SIZE]
    inside = np.zeros((SIZE, SIZE))
    for oy in offsets:
        for ox in offsets:
            inside += (x + ox - cx) ** 2 + (y + oy - cy) ** 2 <= radius * radius
    return inside / SUBSAMPLES ** 2


@dataclass
class Ball:
    radius: float
    offset: tuple = (0.0, 0.0)
    voids: list = field(default_factory=list)
    background: float = BACKGROUND
    level: float = BALL
    void_level: float = VOID
    noise: float = NOISE
    seed: int = 1
    invert: bool = False
    sharp: bool = False

    @property
    def centre(self):
        return MIDDLE + self.offset[0], MIDDLE + self.offset[1]

    def image(self):
        cx, cy = self.centre
        if self.sharp:
            y, x = np.mgrid[0:SIZE, 0:SIZE]
            ball = ((x - cx) ** 2 + (y - cy) ** 2 <= self.radius ** 2).astype(float)
        else:
            ball = coverage(cx, cy, self.radius)
        image = self.background + (self.level - self.background) * ball
        for void_radius, vx, vy in self.voids:
            hole = coverage(cx + vx, cy + vy, void_radius)
            image += (self.void_level - self.level) * hole * ball
        rng = np.random.default_rng(self.seed)
        if self.noise:
            image += rng.normal(0.0, self.noise, image.shape)
        pixels = np.clip(np.rint(image), 0, 255).astype(np.int64)
        if self.invert:
            pixels = 255 - pixels
        return pixels

    def true_void_areas(self):
        cx, cy = self.centre
        ball = coverage(cx, cy, self.radius)
        return [float((coverage(cx + vx, cy + vy, r) * ball).sum()) for r, vx, vy in self.voids]


def sharp_ball_pixels(radius, offset, inside=0, outside=255):
    return Ball(radius, offset, level=inside, background=outside, noise=0, sharp=True).image()


def dotted_ball_pixels(radius, dot_radius, pitch, contrast, seed):
    pixels = Ball(radius, seed=seed).image()
    for y in range(0, SIZE, pitch):
        for x in range(0, SIZE, pitch):
            if (x - MIDDLE) ** 2 + (y - MIDDLE) ** 2 < dot_radius ** 2:
                pixels[y, x] += contrast
    return np.clip(pixels, 0, 255)


# raw counts with spread dark offsets and gains

def ceil_div(a, b):
    return -(-a // b)


def encode(pixels, rng):
    p = np.asarray(pixels, dtype=np.int64)
    dark = rng.integers(0, 1 << 10, p.shape)
    headroom = (1 << 14) - 1 - dark

    # the gain must let the count reach p without passing 14 bits
    least_gain = np.maximum(1, ceil_div(p * 8192, headroom))
    gain = np.where(p == 0, rng.integers(0, 256, p.shape), rng.integers(np.minimum(least_gain, 255), 256))

    safe_gain = np.maximum(gain, 1)
    low = np.where(p == 0, -dark, ceil_div(p * 8192, safe_gain))
    high = np.where(p == 255, headroom, ceil_div((p + 1) * 8192, safe_gain) - 1)
    high = np.where(gain == 0, headroom, np.minimum(high, headroom))
    raw = dark + rng.integers(low, high + 1)

    words = raw | dark << 14 | gain << 24
    if not (model.correct_tile(words) == p).all():
        raise ValueError("encoded tile does not correct back to its pixels")
    return words


# beats

def tile_beats(words, ball_id, length=model.TILE_BEATS, user_noise=None):
    beats = []
    for k in range(length):
        y, x = (k // 32) % SIZE, 2 * (k % 32)
        tdata = int(words[y, x]) | int(words[y, x + 1]) << 32
        tuser = ball_id
        if k and user_noise is not None:
            tuser = int(user_noise.integers(0, 1 << 17))
        beats.append(model.Beat(tdata, tuser, int(k == length - 1)))
    return beats


def config_beats(writes, ball_id=0):
    beats = []
    for k, (address, value) in enumerate(writes):
        tuser = 1 << 16 | ball_id if k == 0 else ball_id
        beats.append(model.Beat(address << 32 | value, tuser, int(k == len(writes) - 1)))
    return beats


# cases

@dataclass
class TileNote:
    ordinal: int
    ball_id: int
    text: str
    checks: dict
    beats: int


class Case:
    def __init__(self, name, number, text):
        self.name = name
        self.number = number
        self.text = text
        self.beats = []
        self.events = []
        self.notes = []
        self.configs = []
        self.tile_count = 0

    def tile(self, text, pixels, length=model.TILE_BEATS, cut=None, user_noise=False, **checks):
        ordinal = self.tile_count
        self.tile_count += 1
        ball_id = (self.number << 12 | 0x0A0 + ordinal) & 0xFFFF
        rng = np.random.default_rng([self.number, ordinal])
        words = encode(pixels, rng)
        noise = np.random.default_rng([self.number, ordinal, 1]) if user_noise else None
        beats = tile_beats(words, ball_id, length, noise)
        rest = []
        if cut is not None:
            beats, rest = beats[:cut], beats[cut:]
        self.beats += beats
        self.notes.append(TileNote(ordinal, ball_id, text, checks, len(beats)))
        return rest

    def configure(self, text, writes, cut=None):
        self.configs.append((len(self.beats), text))
        beats = config_beats(writes, ball_id=0x5A00 | len(self.configs))
        if cut is None:
            cut = len(beats)
        self.beats += beats[:cut]
        return beats[cut:]

    def resumed(self, text, beats, **checks):
        # the rest of a packet that a reset cut, sent on by a source that was not reset: the block takes
        # it as a new packet, and when its first beat has tuser[16] low, as a tile packet
        if not beats[0].tuser >> 16 & 1:
            self.notes.append(TileNote(self.tile_count, beats[0].tuser & 0xFFFF, text, checks, len(beats)))
            self.tile_count += 1
        self.beats += beats

    def reset(self, kind, delay_ps, hold_ps):
        self.events.append(model.ResetEvent(kind, len(self.beats), delay_ps, hold_ps))

    def stall(self):
        self.events.append(model.ResetEvent(STALL, len(self.beats), 0, 0))

    def expected(self):
        tiles = model.run_stream(self.beats, self.events)
        by_ordinal = {tile.ordinal: tile for tile in tiles}
        for note in self.notes:
            tile = by_ordinal.get(note.ordinal)
            for name, wanted in note.checks.items():
                got = check_value(tile, name)
                if not got_matches(got, wanted):
                    raise ValueError(f"{self.name} tile {note.ordinal} ({note.text}): {name} is {got}")
        return tiles


def check_value(tile, name):
    if name == "result":
        return tile is not None
    if name == "config":
        return tile.config
    if name == "fields":
        return tile.fields
    if name == "edges_found":
        return len(tile.analysis.edges)
    if name == "centre":
        return tile.analysis.centre
    if name == "disc_bottom":
        return tile.analysis.centre[1] + tile.analysis.radius
    if name == "void_extent":
        rows, columns = np.nonzero(tile.analysis.void_maps["voids"])
        return (int(columns.max()), int(rows.max())) if len(rows) else None
    if name == "ball_area":
        return tile.analysis.area
    if name == "void_area":
        return sum(tile.analysis.void_maps["void_areas"])
    if name == "largest_void_area":
        return max(tile.analysis.void_maps["void_areas"], default=0)
    if name == "rim_balance":
        histogram, radius = tile.analysis.histogram, tile.analysis.radius
        return histogram[radius + 1] - histogram[radius - 1]
    return tile.fields[name]


def got_matches(got, wanted):
    if callable(wanted):
        return wanted(got)
    return got == wanted


def between(low, high):
    return lambda value: low <= value <= high


def near(x, y, distance=1):
    return lambda centre: abs(centre[0] - x) <= distance and abs(centre[1] - y) <= distance


# case list

LINK = model.LINK_RESET
CORE = model.CORE_RESET
STALL = model.STALL
IN_HANDSHAKE = model.IN_HANDSHAKE
READY_LOW = model.READY_LOW
PULSE_RETRY = model.PULSE_RETRY
PULSE_HELD = model.PULSE_HELD
PULSE_ABANDON = model.PULSE_ABANDON
REG = model.ADDRESSES
ACCEPT_90 = 230
STALL_PACKETS = 8
RIM_POINTS = between(192, 256)


def smoke():
    case = Case("smoke", 1, "Varied balls with the default configuration.")
    case.tile("radius 12, no void", Ball(12, (0.2, -0.3), seed=11).image(), accepted=1, void_count=0)
    case.tile("radius 18, one void", Ball(18, (1.5, -2.25), voids=[(3, 4, 2)], seed=12).image(),
              accepted=1, void_count=1)
    case.tile("radius 22, two voids", Ball(22, (-0.5, 0.75), voids=[(4, -6, -3), (3, 6, 7)], seed=13).image(),
              accepted=1, void_count=2)
    case.tile("radius 25, one void", Ball(25, (0.25, 0.5), voids=[(5, 2, -4)], seed=14).image(),
              accepted=1, void_count=1)
    case.tile("radius 28, no void", Ball(28, (0, 0), seed=15).image(), accepted=1, void_count=0)
    case.tile("radius 8, four pixels off centre", Ball(8, (-4, 3), seed=16).image(), accepted=1, void_count=0)
    return case


def workload():
    case = Case("workload", 2, "Eight tiles in a row, each with 192 to 256 edge points, for the sustained "
                "throughput and the power activity. The six tiles of one period repeat from the seventh on, "
                "so that the interval from the second result to the eighth spans one whole period and the "
                "content-dependent latency of each tile cancels out of the mean.")
    period = [
        Ball(25, (0, 0), voids=[(3, 5, -6), (4, -7, 4)], seed=21),
        Ball(26, (0.25, -0.5), voids=[(5, -3, -8)], seed=22),
        Ball(27, (-0.5, 0.25), voids=[(3, 8, 3), (3, -6, -6)], seed=23),
        Ball(25, (0.5, 0.5), voids=[(4, 0, 7), (3, -9, -2)], seed=24),
        Ball(28, (0, 0.25), voids=[(4, 6, -5)], seed=25),
        Ball(24, (-0.25, 0), voids=[(3, 4, 4), (3, -5, -4), (3, 6, -7)], seed=26),
    ]
    for ball in period + period[:2]:
        text = f"radius {ball.radius}, {len(ball.voids)} voids"
        case.tile(text, ball.image(), accepted=1, void_count=len(ball.voids), edge_points=RIM_POINTS,
                  edge_overflow=0)
    return case


def config():
    case = Case("config", 3, "Configuration packets between tiles, with a tile right after each one.")
    ball = Ball(20, (0.25, 0), voids=[(4, -5, 3)], seed=31)
    case.tile("radius 20, one void, default configuration", ball.image(), accepted=1, void_count=1)

    # bits above each register's width and above the address are ignored
    case.configure("edge_threshold 500 (written with high bits set), accept_fraction 0.9, void_low 8 "
                   "(written as 0x108), void_high 16, void_margin 3 then 2, writes to unknown addresses",
                   [(REG["edge_threshold"], 0x7A9F4), (REG["accept_fraction"], ACCEPT_90),
                    (REG["void_margin"], 3), (0x07, 0xFFFF), (REG["void_low"], 0x108),
                    (0xABCDEF00 | REG["void_high"], 16), (0x80, 0), (REG["void_margin"], 2)])
    case.tile("the same ball under the new configuration", ball.image(), accepted=1)

    case.configure("invert 1, radius_min 6", [(REG["invert"], 1), (REG["radius_min"], 6)])
    inverted = Ball(18, (-0.5, 0.25), voids=[(4, 3, -2)], seed=33, invert=True)
    case.tile("inverted image, bright ball with a dark void on a dark surround", inverted.image(), accepted=1,
              void_count=1)

    case.configure("invert 0", [(REG["invert"], 0)])
    case.tile("radius 16, later beats carry noise on tuser", Ball(16, (1, 1), voids=[(3, 2, -3)], seed=34).image(),
              user_noise=True, accepted=1)

    case.configure("edge_threshold 150, radius_min 20, accept_fraction 255, void_margin 0, void_low 5, "
                   "void_high 12", [(REG["edge_threshold"], 150), (REG["radius_min"], 20),
                                    (REG["accept_fraction"], 255), (REG["void_margin"], 0),
                                    (REG["void_low"], 5), (REG["void_high"], 12)])
    case.tile("radius 14, two voids, radius_min above the ball",
              Ball(14, (0, 0.5), voids=[(3, -3, 2), (2, 4, -4)], seed=35).image(), diameter=between(40, 41))

    reset_values = [(address, model.DEFAULTS[name]) for address, (name, width) in sorted(model.REGISTERS.items())]
    case.configure("back to the reset values", reset_values)
    case.tile("the first ball again", ball.image(), accepted=1, void_count=1)
    return case


def limits():
    # the packets of the locked case framing, whose expected result of the overflowed tile 6 is
    # release 1.6's (void_count 0 and both ratios 0)
    case = Case("limits", 4, "Framing errors and the limits of the edge list and the void labels. The packets are "
                "those of case framing, which expects an overflowed tile's result of release 1.6 and is not run.")
    case.tile("short packet, 1,000 beats", Ball(15, seed=41).image(), length=1000, framing_error=1)
    case.tile("radius 15 after the short packet", Ball(15, (0.5, 0), seed=42).image(), accepted=1, framing_error=0)
    case.tile("long packet, 2,100 beats", Ball(15, seed=43).image(), length=2100, framing_error=1)
    case.tile("one-beat packet", Ball(15, seed=44).image(), length=1, framing_error=1)
    case.tile("flat tile", Ball(20, level=BACKGROUND, seed=45).image(), edge_points=0, accepted=0)
    case.tile("noisy tile", Ball(20, noise=25, seed=5).image(), edge_overflow=1, edge_points=256,
              label_overflow=0)
    case.tile("ball with a grid of bright dots", dotted_ball_pixels(25, 18, 3, 40, seed=47),
              label_overflow=1, void_count=127, void_ratio=1023, largest_void_ratio=1023, edge_overflow=0)
    case.tile("radius 15 at the end", Ball(15, (0, -0.5), seed=48).image(), accepted=1, framing_error=0)
    return case


R1_VOIDS = [3, 5, 8, 11]
R1_POSITION = (3, -2)
R2_SUBSET = [(15, 0, 0), (15, 0.5, 0.25), (20, 0.25, 0.5), (20, 0.5, 0.5), (25, 0, 0.25)]
R4_VOID = (6, 10, 6)
R7_BALL = (14, (0.25, 0.25))


def r1_ball(void_radius, seed=51):
    return Ball(25, (0, 0), voids=[(void_radius,) + R1_POSITION], seed=seed)


def r2_ball(radius, ox, oy):
    return Ball(radius, (ox, oy), seed=int(100 * radius + 40 * ox + 8 * oy))


def arc_ball():
    return Ball(20, (0, MIDDLE - 0.5), seed=57)


def review():
    case = Case("review", 5, "The design-review cases R1, R2, R3, R4 and R7.")
    for void_radius in R1_VOIDS:
        case.tile(f"R1, void of radius {void_radius} in a radius-25 ball", r1_ball(void_radius).image(), void_count=1)

    case.configure("accept_fraction 0.9", [(REG["accept_fraction"], ACCEPT_90)])
    for radius, ox, oy in R2_SUBSET:
        case.tile(f"R2 and R3, radius {radius} at offset ({ox}, {oy})", r2_ball(radius, ox, oy).image(),
                  void_count=0, accepted=1)
    case.tile("R3, half-circle arc", arc_ball().image(), accepted=0)

    case.configure("accept_fraction back to 179", [(REG["accept_fraction"], 179)])
    ball = Ball(25, (0, 0), voids=[R4_VOID], seed=58)
    case.tile("R4, void off centre", ball.image(), centre=near(32, 32), void_count=1)
    case.tile("R7, full-contrast edge", sharp_ball_pixels(*R7_BALL), accepted=1, void_count=0)
    return case


def link_reset():
    case = Case("link_reset", 6, "rst_link_n in a tile while it votes, after a tlast handshake, in the drain "
                "of a long packet, and released at eight phases of clk_link.")
    case.tile("radius 25 cut at beat 1,536", Ball(25, seed=61).image(), cut=1536, result=False)
    case.reset(LINK, 5_000, 200_000)
    case.tile("radius 12, three pixels off centre", Ball(12, (3, 0), seed=62).image(), centre=near(35, 32),
              accepted=1)
    case.tile("radius 16, reset one link cycle after its tlast", Ball(16, (0, 0.5), seed=63).image(), accepted=1)
    case.reset(LINK, 20_000, 100_000)
    case.tile("long packet of 2,100 beats cut at beat 2,060, after the tile is complete",
              Ball(14, seed=72).image(), length=2100, cut=2060, framing_error=1)
    for phase in range(8):
        delay = 20_000 if phase == 0 else 40_000
        case.reset(LINK, delay, 100_000 + 2_500 * phase)
        ball = Ball(10 + phase, (0.25 * phase - 1, 0.5), seed=64 + phase)
        case.tile(f"radius {ball.radius} after release phase {phase}", ball.image(), accepted=1)

    # resets while a beat is offered: the source drops s_axis_tvalid with rst_link_n, and its next beat
    # after the release is the first of a new packet
    case.tile("radius 20 cut at beat 900, rst_link_n 1 ns before the edge that would take the next beat",
              Ball(20, (0.5, -0.25), seed=91).image(), cut=900, result=False)
    case.reset(LINK | IN_HANDSHAKE, 19_000, 150_000)
    case.tile("radius 13, rst_link_n in the handshake cycle after its tlast", Ball(13, (-0.5, 0.25), seed=92).image(),
              accepted=1)
    case.reset(LINK | IN_HANDSHAKE, 300, 150_000)
    case.tile("radius 15 after the release", Ball(15, (0.25, 0.25), seed=93).image(), accepted=1)

    # m_axis_tready held low until the queue fills and s_axis_tready falls in the packet that the reset cuts
    case.stall()
    for k in range(STALL_PACKETS):
        case.tile(f"one-beat packet {k} with m_axis_tready held low", Ball(10, seed=94).image(), length=1,
                  framing_error=1)
    case.tile("radius 21, cut by rst_link_n where s_axis_tready falls", Ball(21, seed=95).image(), cut=1024,
              result=False)
    case.reset(LINK | READY_LOW, 10_000, 150_000)
    case.tile("radius 18 after the release", Ball(18, (0, -0.5), seed=96).image(), accepted=1)
    return case


def core_reset():
    case = Case("core_reset", 7, "rst_core_n in mid-traffic after a configuration packet, released at "
                "eight phases of clk_link, and packets that the source resumes after it.")
    case.configure("radius_min 16, accept_fraction 250, edge_threshold 200",
                   [(REG["radius_min"], 16), (REG["accept_fraction"], 250), (REG["edge_threshold"], 200)])
    for k in range(3):
        case.tile(f"radius {10 + k} under the configuration", Ball(10 + k, (0.5, 0), seed=71 + k).image(),
                  diameter=between(32, 33))
    case.tile("radius 20 cut at beat 1,000", Ball(20, seed=74).image(), cut=1000, result=False)

    # a long delay lets the tile before each release leave the block before the reset
    for phase in range(8):
        delay = 5_000 if phase == 0 else 100_000_000
        case.reset(CORE, delay, 200_000 + 2_500 * phase)
        ball = Ball(10 + phase, (0.5, 0), seed=71 + phase)
        case.tile(f"radius {ball.radius} with the default configuration after release phase {phase}",
                  ball.image(), diameter=between(2 * ball.radius - 1, 2 * ball.radius + 1), accepted=1)

    # packets resumed after rst_core_n alone: the rest of a configuration packet, whose first beat has
    # tuser[16] low, is a short tile packet with a framing-error result, and the configuration stays at
    # its reset values; the rest of a cut tile is a short tile packet too
    writes = config_beats([(REG["radius_min"], 20), (REG["void_low"], 4), (REG["void_high"], 6)], ball_id=0x5AF0)
    case.beats += writes[:1]
    case.reset(CORE, 100_000_000, 200_000)
    case.resumed("the last two beats of a configuration packet cut by rst_core_n", writes[1:], framing_error=1)
    case.tile("radius 14 after the resumed configuration", Ball(14, seed=82).image(), accepted=1)
    cut = Ball(18, seed=80)
    rest = tile_beats(encode(cut.image(), np.random.default_rng([7, 99])), 0x70F0, model.TILE_BEATS, None)
    case.resumed("radius 18 cut by rst_core_n at beat 700", rest[:700], result=False)
    case.reset(CORE, 5_000, 200_000)
    case.resumed("the last 1,348 beats of that tile", rest[700:], framing_error=1)
    case.tile("radius 16 with the reset configuration after the resumed packets", Ball(16, seed=81).image(),
              accepted=1, diameter=between(31, 33))

    # resets while a beat is offered: the source keeps the beat offered through rst_core_n, and the block
    # takes it after the release as the first beat of a new packet
    held = tile_beats(encode(Ball(19, (0.25, 0), seed=86).image(), np.random.default_rng([7, 98])), 0x70F1,
                      model.TILE_BEATS, None)
    case.resumed("radius 19 cut by rst_core_n 1 ns before the edge that would take beat 600", held[:600], result=False)
    case.reset(CORE | IN_HANDSHAKE, 19_000, 200_000)
    case.resumed("the rest of that tile from beat 600, held through the reset", held[600:], framing_error=1)
    case.tile("radius 12, which lets that result leave before the stall", Ball(12, (0, 0.5), seed=87).image(),
              accepted=1)

    # m_axis_tready held low, so a result waits on m_axis and s_axis_tready falls in the packet that the reset cuts
    case.stall()
    for k in range(STALL_PACKETS):
        case.tile(f"one-beat packet {k} with m_axis_tready held low", Ball(10, seed=88).image(), length=1,
                  framing_error=1)
    queued = tile_beats(encode(Ball(21, seed=89).image(), np.random.default_rng([7, 97])), 0x70F2,
                        model.TILE_BEATS, None)
    case.resumed("radius 21 cut by rst_core_n where s_axis_tready falls", queued[:1024], result=False)
    case.reset(CORE | READY_LOW, 10_000, 200_000)
    case.resumed("the rest of that tile from the beat held through the reset", queued[1024:], framing_error=1)
    case.tile("radius 15 at the end", Ball(15, (0.5, 0.5), seed=90).image(), accepted=1)
    return case


def edges():
    case = Case("edges", 8, "Balls at the tile's edges and one whose result hangs on a few votes. Voids reach "
                "column 63 and row 63, a disc runs past the last row, and an arc votes out through the bottom, "
                "so that the clamps, the void at the tile border and the votes leaving the tile all reach the "
                "result. The last ball's diameter is odd by two rim points, so that a lost or misplaced vote "
                "near its centre changes the result.")
    case.tile("radius 14 in the lower right corner, void in the corner",
              Ball(14, (24, 24), voids=[(3, 5, 5)], seed=81).image(), void_count=1, void_extent=(63, 63),
              disc_bottom=between(64, 70))
    case.tile("radius 14 at the right edge, void reaching column 63",
              Ball(14, (22, 0), voids=[(3, 9, 0)], seed=82).image(), accepted=1, void_count=1,
              void_extent=lambda extent: extent[0] == 63)
    case.tile("radius 14 at the bottom edge, disc past row 63", Ball(14, (0, 20), voids=[(3, 0, -4)], seed=83).image(),
              accepted=1, void_count=1, disc_bottom=between(64, 70))
    case.tile("arc of a radius-25 ball centred seven rows below the tile", Ball(25, (0, MIDDLE + 7), seed=84).image(),
              centre=lambda centre: centre[1] >= 60, accepted=0)
    case.tile("radius 30, two pixels off centre, odd diameter by two rim points",
              Ball(30, (2, -2), seed=97).image(), accepted=1, diameter=61, rim_balance=2)
    return case


# the judged disc of a radius-25 ball at the tile's middle reaches 24 pixels from it; these single
# bright pixels lie off the 4-pixel grid of dots, each one more label
EXTRA_DOTS = [(10, 30), (53, 33), (30, 54)]


def dots_with_extras(extras, seed):
    # a 4-pixel grid of dots within 17.5 pixels of the middle needs 62 labels
    pixels = dotted_ball_pixels(25, 17.5, 4, 40, seed=seed)
    for x, y in EXTRA_DOTS[:extras]:
        pixels[y, x] = min(255, pixels[y, x] + 40)
    return pixels


# rst_core_n 2,092 clk_core cycles after the last beat of the overflowed tile before it, which in
# the run without gaps or stalls falls in the sixth of the ten steps of that tile's ratio division
OVERFLOW_RESET_DELAY_PS = 2092 * 13_333


def overflow():
    case = Case("overflow", 9, "Tiles whose void labels overflow, several one directly after another, between "
                "normal tiles, framing errors and a core reset. An overflowed tile reports void_count 127 and "
                "both ratios 1023. The tiles with 64 and 65 labels sit on either side of the limit.")
    over = dict(label_overflow=1, void_count=model.OVERFLOW_VOID_COUNT, void_ratio=model.OVERFLOW_RATIO,
                largest_void_ratio=model.OVERFLOW_RATIO, framing_error=0)
    case.tile("grid of dots, 65 labels", dots_with_extras(3, 301), **over)
    case.tile("dense grid of dots, 140 labels", dotted_ball_pixels(26, 20, 3, 35, seed=302), **over)
    case.tile("grid of dots, 96 labels", dotted_ball_pixels(23, 17, 3, 50, seed=303), **over)
    case.tile("radius 22, two voids, right after three overflowed tiles",
              Ball(22, (-0.5, 0.75), voids=[(4, -6, -3), (3, 6, 7)], seed=304).image(),
              label_overflow=0, accepted=1, void_count=2, void_ratio=between(1, 1022))
    case.tile("grid of dots, 64 labels, the most without an overflow", dots_with_extras(2, 305),
              label_overflow=0, void_count=64, void_ratio=between(1, 1022))
    case.tile("grid of dots, 68 labels", dotted_ball_pixels(25, 14, 3, 40, seed=306), **over)
    case.tile("one-beat packet after an overflowed tile", Ball(15, seed=307).image(), length=1, framing_error=1)
    case.tile("grid of dots, 112 labels", dotted_ball_pixels(25, 18, 3, 40, seed=308), **over)
    # the bench drops a result that has not left when the core reset comes
    case.reset(CORE, OVERFLOW_RESET_DELAY_PS, 200_000)
    case.tile("radius 18, one void, after the core reset",
              Ball(18, (1.5, -2.25), voids=[(3, 4, 2)], seed=309).image(),
              label_overflow=0, accepted=1, void_count=1, void_ratio=between(1, 1022))
    case.tile("grid of dots, 80 labels", dotted_ball_pixels(22, 15, 3, 45, seed=310), **over)
    case.tile("short packet, 1,000 beats, after an overflowed tile", Ball(15, seed=311).image(), length=1000,
              framing_error=1)
    case.tile("grid of dots, 112 labels, a second time", dotted_ball_pixels(24, 18, 3, 40, seed=312), **over)
    case.tile("radius 15 at the end", Ball(15, (0, -0.5), seed=313).image(), label_overflow=0, accepted=1,
              void_count=0, void_ratio=0, largest_void_ratio=0)
    return case


# flat balls on a whole pixel, so that with void_margin 0 no background pixel is judged
NESTED_CENTRE = int(MIDDLE + 0.5)
RING_LEVEL = 140
SEVEN_RINGS = [21, 18, 15, 12, 9, 6, 3]
FOUR_RINGS = [22, 16, 10, 4]
SPOKE_RINGS = [22, 17, 12, 7]
MEDIUM_RINGS = [10, 7, 3]
SMALL_VOID_LEVEL = 200

# offsets from the centre of the radius-4 ball: a bar above the centre whose legs meet the outer
# ring in row +3, and a 3x3 ring
SMALL_ARCH = [(-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (1, 1), (-1, 2), (1, 2)]
SMALL_SQUARE = [(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1) if dx or dy]


def ringed_ball_pixels(rings, spoke=False, radius=29):
    pixels = Ball(radius, (0.5, 0.5), noise=0).image()
    y, x = np.mgrid[0:SIZE, 0:SIZE]
    distance = np.sqrt((x - NESTED_CENTRE) ** 2 + (y - NESTED_CENTRE) ** 2)
    for ring in rings:
        pixels[np.abs(distance - ring) < 0.5] = RING_LEVEL
    if spoke:
        pixels[NESTED_CENTRE + min(rings):NESTED_CENTRE + max(rings) + 1, NESTED_CENTRE] = RING_LEVEL
    return pixels


def small_void_pixels(inner):
    # the outer ring is every pixel of the radius-4 disc at least three columns or rows from the centre
    pixels = Ball(4, (0.5, 0.5), noise=0, sharp=True).image()
    outer = [(dx, dy) for dy in range(-4, 5) for dx in range(-4, 5)
             if dx * dx + dy * dy <= 16 and max(abs(dx), abs(dy)) >= 3]
    for dx, dy in outer + inner:
        pixels[NESTED_CENTRE + dy, NESTED_CENTRE + dx] = SMALL_VOID_LEVEL
    return pixels


def above(low):
    return lambda value: value > low


def nested_voids():
    case = Case("nested_voids", 10, "Voids whose row spans add up to more than the ball area, so that both ratios "
                "must read 1023. Nested rings count the pixels inside each ring once for every ring around them, "
                "and rings joined by a spoke below the centre form one void. The labeller's area saturates at "
                "4,095 in two of the radius-29 balls, whose rings also fill the edge list, so that they are "
                "rejected while the rim still sets the centre and the radius. Ordinary balls before, between and "
                "after them keep ratios below 1023 in the run. The tiles are analysed with void_margin 0.")
    below = dict(void_count=1, void_ratio=between(1, 1022), largest_void_ratio=between(1, 1022), label_overflow=0)
    saturated = dict(void_ratio=1023, label_overflow=0, framing_error=0, ball_area=2629,
                     centre=(NESTED_CENTRE, NESTED_CENTRE))
    case.configure("void_margin 0", [(REG["void_margin"], 0)])
    case.tile("radius 20, one void", Ball(20, (0.5, 0.5), voids=[(5, -4, 3)], seed=1001).image(), accepted=1,
              **below)

    case.tile("radius 29, seven nested rings, total void area above 4,095", ringed_ball_pixels(SEVEN_RINGS),
              void_count=7, void_area=above(4095), largest_void_ratio=between(1, 1022), **saturated)
    case.tile("radius 29, four nested rings, total void area between the ball area and 4,095",
              ringed_ball_pixels(FOUR_RINGS), void_count=4, void_area=between(2630, 4095),
              largest_void_ratio=between(1, 1022), **saturated)
    case.tile("radius 29, four rings joined by a spoke, one void larger than the ball",
              ringed_ball_pixels(SPOKE_RINGS, spoke=True), void_count=1, void_area=between(2630, 4095),
              largest_void_ratio=1023, **saturated)
    case.tile("radius 29, seven rings joined by a spoke, one void above 4,095",
              ringed_ball_pixels(SEVEN_RINGS, spoke=True), void_count=1, void_area=above(4095),
              largest_void_ratio=1023, **saturated)
    case.tile("radius 20, one void of radius 15, between the rings and the small balls",
              Ball(20, (0.5, 0.5), voids=[(15, 0, 0)], seed=1002).image(), accepted=1, **below)

    small = dict(void_ratio=1023, largest_void_ratio=1023, label_overflow=0, ball_area=49,
                 centre=(NESTED_CENTRE, NESTED_CENTRE))
    case.tile("radius 4, outer ring joined by an arch inside it, one void of 61 pixels",
              small_void_pixels(SMALL_ARCH), void_count=1, void_area=61, **small)
    case.tile("radius 4, outer ring around a 3x3 ring, voids of 49 and 9 pixels",
              small_void_pixels(SMALL_SQUARE), void_count=2, void_area=58, largest_void_area=49, **small)
    case.tile("radius 12, three nested rings, total void area 563 over a ball area of 441",
              ringed_ball_pixels(MEDIUM_RINGS, radius=12),
              void_count=3, void_area=563, void_ratio=1023, largest_void_ratio=between(1, 1022), label_overflow=0,
              ball_area=441, centre=(NESTED_CENTRE, NESTED_CENTRE))
    case.tile("radius 18, one void, at the end", Ball(18, (0.5, 0.5), voids=[(4, 3, 4)], seed=1003).image(),
              accepted=1, **below)
    return case


# rst_link_n falls 3 ns after the clk_link edge that takes a beat and rises 5 ns later, before the next edge
PULSE_DELAY_PS = 3_000
PULSE_HOLD_PS = 5_000

CUT_WRITES = [
    [(REG["edge_threshold"], 600), (REG["void_low"], 40), (REG["void_high"], 60)],
    [(REG["void_low"], 3), (REG["edge_threshold"], 700), (REG["radius_min"], 16)],
]


def differs_under(writes, pixels):
    # the tile's result must change if the cut packet took effect
    config = dict(model.DEFAULTS)
    for address, value in writes:
        config = model.write_register(config, address, value)
    under = model.analyse_tile(config, pixels=pixels).fields
    return lambda fields: fields["edge_points"] != under["edge_points"] and fields["void_ratio"] != under["void_ratio"]


def short_link_reset():
    case = Case("short_link_reset", 11, "rst_link_n pulses of 5 ns that start 3 ns after a clk_link edge and end "
                "before the next one, while a beat is offered with s_axis_tready high. No clk_link edge falls "
                "in the pulse, so the offered beat must not be taken until s_axis_tready rises after the release. "
                "The source lowers s_axis_tvalid with the reset and offers the beat again after the next edge, "
                "keeps it offered through the pulse, or gives up the cut tile and starts the next one.")
    pulse = (PULSE_DELAY_PS, PULSE_HOLD_PS)
    cut_at = model.TILE_BEATS - 1

    rest = case.tile("radius 20, cut with its last beat offered, s_axis_tvalid lowered in the pulse",
                     Ball(20, (0.25, -0.5), seed=1101).image(), cut=cut_at, result=False)
    case.reset(LINK | PULSE_RETRY, *pulse)
    case.resumed("the last beat of that tile, offered again after the next clk_link edge", rest, framing_error=1)

    rest = case.tile("radius 18, cut with its last beat offered, s_axis_tvalid kept high through the pulse",
                     Ball(18, (-0.5, 0.25), voids=[(3, 4, -2)], seed=1102).image(), cut=cut_at, result=False)
    case.reset(LINK | PULSE_HELD, *pulse)
    case.resumed("the last beat of that tile, held through the pulse", rest, framing_error=1)

    # a cut configuration packet leaves the reset values in effect, and its last write comes alone
    for writes, timing, how, seed in zip(CUT_WRITES, (PULSE_RETRY, PULSE_HELD),
                                         ("offered again after the next edge", "held through the pulse"),
                                         (1103, 1104)):
        names = ", ".join(f"{model.REGISTERS[address][0]} {value}" for address, value in writes)
        rest = case.configure(f"{names}, cut before its third write", writes, cut=2)
        case.reset(LINK | timing, *pulse)
        case.resumed(f"the third write of that configuration packet, {how}", rest, framing_error=1)
        ball = Ball(20, (0.25, -0.5), voids=[(4, -5, 3)], seed=seed)
        case.tile("radius 20, one void, with the reset configuration", ball.image(), config=model.DEFAULTS,
                  accepted=1, void_count=1, fields=differs_under(writes, ball.image()))

    # the given-up beat stays in beats.hex, and neither the model nor the bench sends it
    abandoned = case.tile("radius 22, cut with its last beat offered, given up by the source",
                          Ball(22, (0.5, 0.25), seed=1105).image(), cut=cut_at, result=False)
    case.reset(LINK | PULSE_ABANDON, *pulse)
    case.beats += abandoned
    case.tile("radius 15, the next tile, offered after the next clk_link edge",
              Ball(15, (0, 0.5), voids=[(3, -2, 3)], seed=1106).image(), accepted=1, void_count=1)
    return case


# a void along the tile's left or right edge whose column next to the border is brighter than the
# border column: the border pixel's window takes the border column three times for the columns past
# the edge, so it stays a candidate (not a seed) only while all three are that column; with the
# neighbour's brighter pixel in any of the three it falls below void_low
BORDER_CENTRE_OFFSET = 24
BORDER_LEVEL = 102
BORDER_NEXT_LEVEL = 112


def border_stripe_pixels(side, seed):
    ball = Ball(14, (BORDER_CENTRE_OFFSET if side == "right" else -BORDER_CENTRE_OFFSET, 0), seed=seed)
    pixels = ball.image()
    cx, cy = ball.centre
    rows = np.arange(SIZE)
    border, beside = (SIZE - 1, SIZE - 2) if side == "right" else (0, 1)
    for column, level in ((border, BORDER_LEVEL), (beside, BORDER_NEXT_LEVEL)):
        # the stripe keeps 1.5 pixels inside the ball's rim
        inside = (column - cx) ** 2 + (rows - cy) ** 2 <= (14 - 1.5) ** 2
        pixels[inside, column] = level
    return pixels


def border_window_sums(side, tap):
    # the specification's window sums, with the tap-th column past the border (0 the nearest) taking
    # the column beside the border in place of the border column
    def sums(pixels):
        half = model.WINDOW // 2
        padded = np.pad(np.asarray(pixels, dtype=np.int64), half, mode="edge")
        if side == "right":
            padded[:, half + SIZE + tap] = padded[:, half + SIZE - 2]
        else:
            padded[:, half - 1 - tap] = padded[:, half + 1]
        total = np.zeros((SIZE, SIZE), dtype=np.int64)
        for dy in range(model.WINDOW):
            for dx in range(model.WINDOW):
                total += padded[dy:dy + SIZE, dx:dx + SIZE]
        return total
    return sums


def changes_at_each_border_tap(side, pixels):
    # the result must differ when any one of the three columns past the border takes the column beside it
    others = []
    kept = model.window_sums
    try:
        for tap in range(model.WINDOW // 2):
            model.window_sums = border_window_sums(side, tap)
            others.append(model.analyse_tile(dict(model.DEFAULTS), pixels=pixels).fields)
    finally:
        model.window_sums = kept
    return lambda fields: all(fields["void_ratio"] != other["void_ratio"] for other in others)


def borders():
    case = Case("borders", 12, "Voids along the tile's right and left edges, two columns wide, with the column "
                "beside the border brighter than the border column. The window of a border pixel repeats the "
                "border column for the three columns past the edge. The border pixels stay candidates only "
                "while all three are that column, so that taking the column beside the border for any one "
                "of them changes void_ratio, which the generator checks on the model for each of the six.")
    for side, seed in (("right", 1201), ("left", 1202)):
        pixels = border_stripe_pixels(side, seed)
        reach = {"void_extent": lambda extent: extent[0] == SIZE - 1} if side == "right" else {}
        case.tile(f"radius 14 at the {side} edge, void in the two columns at the border, brighter beside it",
                  pixels, accepted=1, void_count=1, fields=changes_at_each_border_tap(side, pixels), **reach)
    case.tile("radius 15 at the end", Ball(15, (0.5, -0.5), seed=1203).image(), accepted=1, void_count=0)
    return case


CASES = [smoke, workload, config, limits, review, link_reset, core_reset, edges, overflow, nested_voids,
         short_link_reset, borders]


# files

def write_lines(path, values, digits):
    with open(path, "w") as out:
        for value in values:
            out.write(f"{value:0{digits}x}\n")
        out.write("0" * digits + "\n")


def beat_line(beat):
    return 1 << 83 | beat.tlast << 81 | beat.tuser << 64 | beat.tdata


def event_line(event):
    return event.kind << 88 | event.index << 64 | event.delay_ps << 32 | event.hold_ps


def readme(case, tiles):
    results = {tile.ordinal: tile for tile in tiles}
    title = f"Case {case.name}"
    lines = [title, "=" * len(title), "", "Generated by model/gen_cases.py; do not edit.", "", case.text, ""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Tile", "     - Ball ID", "     - Beats",
              "     - Content", "     - Expected"]
    for note in case.notes:
        tile = results.get(note.ordinal)
        if tile is None:
            outcome = "no result"
        elif tile.fields["framing_error"]:
            outcome = "framing error"
        else:
            fields = tile.fields
            outcome = (f"{fields['edge_points']} edge points, diameter {fields['diameter']}, "
                       f"{'accepted' if fields['accepted'] else 'rejected'}, void_count {fields['void_count']}")
        lines += [f"   * - {note.ordinal}", f"     - 0x{note.ball_id:04x}", f"     - {note.beats}",
                  f"     - {note.text}", f"     - {outcome}"]
    if case.configs or case.events:
        lines += ["", "Configuration packets and resets, by the beat before which they come:", ""]
        items = [(index, f"configuration: {text}") for index, text in case.configs]
        items += [(event.index, event_text(event)) for event in case.events]
        for index, text in sorted(items, key=lambda item: item[0]):
            lines.append(f"- beat {index}: {text}")
    return "\n".join(lines) + "\n"


PULSE_SOURCES = {
    PULSE_RETRY: "lowers s_axis_tvalid with the reset and offers the beat again after the next edge",
    PULSE_HELD: "keeps the beat offered through the pulse",
    PULSE_ABANDON: "lowers s_axis_tvalid with the reset and offers the next packet's first beat after the next edge",
}


def event_text(event):
    if event.kind == STALL:
        return "m_axis_tready held low until the next reset is released"
    name = {LINK: "rst_link_n", CORE: "rst_core_n"}[event.kind & 0xF]
    timing = event.kind & ~0xF
    if timing == IN_HANDSHAKE:
        when = f"in a handshake cycle of this beat, {event.delay_ps} ps after its clk_link edge"
    elif timing == READY_LOW:
        when = (f"when a beat of the cut packet waits with s_axis_tready low, {event.delay_ps} ps after that "
                f"cycle's clk_link edge")
    elif timing in PULSE_SOURCES:
        return (f"rst_link_n for {event.hold_ps} ps from {event.delay_ps} ps after the clk_link edge, while this "
                f"beat is offered with s_axis_tready high, and the source {PULSE_SOURCES[timing]}")
    else:
        when = f"{event.delay_ps} ps after the last handshake"
    return f"{name}, {when}, held {event.hold_ps} ps"


def write_case(case, root):
    tiles = case.expected()
    directory = os.path.join(root, case.name)
    os.makedirs(directory, exist_ok=True)
    write_lines(os.path.join(directory, "beats.hex"), [beat_line(beat) for beat in case.beats], 21)
    write_lines(os.path.join(directory, "events.hex"), [event_line(event) for event in case.events], 24)
    write_lines(os.path.join(directory, "expect.hex"), model.expected_lines(tiles), 21)
    with open(os.path.join(directory, "README.rst"), "w") as out:
        out.write(readme(case, tiles))
    return tiles


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    arguments = parser.parse_args()

    known = {build.__name__: build for build in CASES}
    for name in arguments.names or known:
        case = known[name]()
        tiles = write_case(case, arguments.out)
        full = sum(1 for note in case.notes if note.beats == model.TILE_BEATS)
        resets = sum(1 for event in case.events if event.kind != STALL)
        print(f"{case.name}: {len(case.notes)} tile packets ({full} whole), {len(case.beats)} beats, "
              f"{resets} resets, {len(tiles)} results")


if __name__ == "__main__":
    main()
