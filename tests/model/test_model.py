import filecmp
import os
import sys

import numpy as np
import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import bva_model as model  # noqa: E402
import cycle_model  # noqa: E402
import gen_cases  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
CASE_NAMES = ["smoke", "workload", "config", "limits", "review", "link_reset", "core_reset", "edges", "overflow",
              "nested_voids", "short_link_reset", "borders"]

# reported over true void area, by void radius (doc/model.rst)
R1_TOLERANCE = {3: (0.85, 1.20), 5: (0.90, 1.10), 8: (0.90, 1.10), 11: (0.90, 1.10)}
R1_POSITIONS = [(3, -2), (-4, 1), (0, 5), (2, 2)]
R2_BALLS = [(radius, ox, oy) for radius in (15, 20, 25) for ox in (0, 0.25, 0.5) for oy in (0, 0.25, 0.5)]


def analyse(ball, **config):
    return model.analyse_tile(model.make_config(**config), pixels=ball.image())


# flat-field correction

@pytest.mark.parametrize("raw, dark, gain, expected", [
    (1000, 200, 128, 12),       # 800 x 128 = 102,400, over 8,192 is 12.5
    (5000, 904, 200, 100),      # 4,096 x 200 = 819,200, exactly 100 x 8,192
    (100, 300, 255, 0),         # below the dark offset
    (16383, 0, 255, 255),       # 509 before the clamp
    (16383, 0, 128, 255),       # gain 1.0 keeps the top eight bits
    (64, 0, 128, 1),
    (63, 0, 128, 0),
    (9000, 1023, 0, 0),         # zero gain
])
def test_flat_field_hand_values(raw, dark, gain, expected):
    assert model.correct(raw, dark, gain) == expected
    word = model.pixel_word(raw, dark, gain)
    assert model.pixel_fields(word) == (raw, dark, gain)
    assert model.correct_tile(np.full((64, 64), word))[5, 7] == expected


def test_encoder_spreads_dark_and_gain():
    pixels = gen_cases.sharp_ball_pixels(20, (0, 0))
    pixels[40:50, 5:10] = 37
    words = gen_cases.encode(pixels, np.random.default_rng(9))
    dark = (words >> 14) & 0x3FF
    gain = (words >> 24) & 0xFF
    raw = words & 0x3FFF
    assert dark.min() < 50 and dark.max() > 970
    assert gain.min() < 10 and gain.max() == 255
    assert (raw < dark).any()
    assert (((raw - dark) * gain) >> 13 > 255).any()
    assert (model.correct_tile(words) == pixels).all()


# R7: gradient of a full-contrast edge

def test_edge_word_packing_at_full_gradient():
    word = model.edge_word(62, 1, 1020, -1020)
    assert word == 62 | 1 << 6 | 0x1FE << 12 | 0x202 << 22
    assert model.edge_fields(word) == (62, 1, 510, -510)
    assert model.edge_fields(model.edge_word(1, 62, -1020, 1021)) == (1, 62, -510, 510)

    # the unshifted gradient wraps in ten bits and turns the vote around
    assert model.signed(1020, 10) == -4


def test_full_contrast_ball():
    tile = model.analyse_tile(model.make_config(), pixels=gen_cases.sharp_ball_pixels(*gen_cases.R7_BALL))
    full = [point for point in tile.edges if 1020 in (abs(point.gx), abs(point.gy))]
    assert full
    for point in full:
        x, y, hx, hy = model.edge_fields(point.word)
        assert (x, y, hx, hy) == (point.x, point.y, point.gx >> 1, point.gy >> 1)
        assert np.sign(hx) == np.sign(point.gx) and np.sign(hy) == np.sign(point.gy)
    assert tile.fields["accepted"] == 1 and tile.fields["void_count"] == 0
    assert near(tile.centre, gen_cases.Ball(*gen_cases.R7_BALL).centre)


# R1: voids wider than the window

def r1_failures(seeds=(1, 2)):
    failures = []
    for void_radius, (low, high) in R1_TOLERANCE.items():
        for position in R1_POSITIONS:
            for offset in ((0, 0), (0.5, 0.25)):
                for seed in seeds:
                    ball = gen_cases.Ball(25, offset, voids=[(void_radius,) + position], seed=seed)
                    tile = analyse(ball)
                    true_area = ball.true_void_areas()[0]
                    areas = tile.void_maps["void_areas"]
                    share = areas[0] / true_area if len(areas) == 1 else None
                    if tile.fields["void_count"] != 1 or not low <= share <= high:
                        failures.append((void_radius, position, offset, seed, areas, round(true_area)))
    return failures


def test_r1_one_void_within_tolerance():
    assert r1_failures() == []


def test_r1_ratio_follows_area():
    ball = gen_cases.r1_ball(5)
    tile = analyse(ball)
    area = tile.void_maps["void_areas"][0]
    assert tile.fields["void_ratio"] == 1024 * area // tile.area
    assert tile.fields["largest_void_ratio"] == tile.fields["void_ratio"]


# R2 and R3: balls between pixels

def near(centre, true_centre, distance=1.0):
    return abs(centre[0] - true_centre[0]) <= distance and abs(centre[1] - true_centre[1]) <= distance


@pytest.mark.parametrize("radius, ox, oy", R2_BALLS)
def test_r2_no_voids_and_r3_accepted(radius, ox, oy):
    ball = gen_cases.r2_ball(radius, ox, oy)
    tile = analyse(ball, accept_fraction=gen_cases.ACCEPT_90)
    assert tile.fields["void_count"] == 0
    assert tile.fields["accepted"] == 1
    assert near(tile.centre, ball.centre)
    assert tile.radius == radius


def test_r3_arc_rejected():
    tile = analyse(gen_cases.arc_ball(), accept_fraction=gen_cases.ACCEPT_90)
    assert tile.fields["accepted"] == 0


# R4: votes step against the gradient

def r4_centre():
    ball = gen_cases.Ball(25, (0, 0), voids=[gen_cases.R4_VOID], seed=58)
    return analyse(ball).centre, ball.centre


def test_r4_centre_is_the_ball():
    centre, true_centre = r4_centre()
    assert near(centre, true_centre)


def test_inverted_image_centre():
    ball = gen_cases.Ball(18, (-0.5, 0.25), seed=33, invert=True)
    assert near(analyse(ball, invert=1).centre, ball.centre)
    assert not near(analyse(ball, invert=0).centre, ball.centre)


# R12: vote bound

def test_r12_vote_bound():
    words = [model.edge_word(20 + k % 16, 1 + k // 16, 0, -300) for k in range(model.EDGE_MAX)]
    counters, votes = model.accumulate(words, 0)
    assert votes == model.VOTE_LIMIT == 8192
    assert counters.sum() == votes
    with pytest.raises(AssertionError):
        model.accumulate(words + words[:1], 0)


# a wrong rule is caught

def test_votes_along_the_gradient_fail_r4(monkeypatch):
    right = model.vote_steps
    monkeypatch.setattr(model, "vote_steps", lambda x, y, hx, hy, invert: right(x, y, hx, hy, not invert))
    centre, true_centre = r4_centre()
    assert not near(centre, true_centre)


def test_single_bin_acceptance_fails_r3(monkeypatch):
    def one_bin(histogram, radius, accept_fraction):
        return 65536 * histogram[radius] >= accept_fraction * 1448 * radius

    monkeypatch.setattr(model, "ball_accepted", one_bin)
    accepted = [analyse(gen_cases.r2_ball(*ball), accept_fraction=230).fields["accepted"] for ball in R2_BALLS]
    assert not all(accepted)


def test_window_without_seed_rule_fails_r1(monkeypatch):
    right = model.find_voids

    def low_only(pixels, cx, cy, radius, margin, low, high, invert=0):
        return right(pixels, cx, cy, radius, margin, high, high, invert)

    monkeypatch.setattr(model, "find_voids", low_only)
    assert r1_failures(seeds=(1,))


# result beat and void labels

def test_result_packing():
    fields = {name: (1 << width) - 1 for name, _, width in model.RESULT_FIELDS}
    assert model.pack_result(fields) == (1 << 64) - 1
    fields = {name: 0 for name, _, _ in model.RESULT_FIELDS}
    fields.update(ball_id=0x1234, diameter=51, void_count=3, void_ratio=100, largest_void_ratio=60,
                  edge_points=256, accepted=1)
    beat = model.pack_result(fields)
    assert beat == 0x1234 | 51 << 16 | 3 << 22 | 100 << 29 | 60 << 39 | 256 << 49 | 1 << 58
    assert model.unpack_result(beat) == fields


def test_labels_needed_counts_raster_starts():
    candidate = np.zeros((64, 64), dtype=bool)
    candidate[10, 10] = candidate[10, 12] = True    # two starts
    candidate[11, 11] = True                         # joins both through its north-west and north-east
    candidate[20, 5:9] = True                        # one start
    candidate[21, 3] = True                          # a start: its neighbours to the east are later
    assert model.labels_needed(candidate) == 4
    regions, count = model.connected_regions(candidate)
    assert count == 3


def test_distance_bins_round_to_nearest():
    assert [model.distance_bin(d2) for d2 in (0, 1, 2, 3, 6, 7, 600, 650)] == [0, 1, 1, 2, 2, 3, 24, 25]


def square_rings(spoke):
    candidate = np.zeros((64, 64), dtype=bool)
    candidate[10:17, 10:17] = True
    candidate[11:16, 11:16] = False
    candidate[12:15, 12:15] = True
    candidate[13, 13] = False
    if spoke:
        candidate[15, 13] = True
    return candidate


def test_nested_regions_count_rows_again():
    candidate = square_rings(spoke=False)
    regions, count = model.connected_regions(candidate)
    assert count == 2
    assert sorted(model.span_areas(candidate, regions).values()) == [9, 49]

    # joined through the outer ring's last row, every row above it still counts both rings and the spoke
    candidate = square_rings(spoke=True)
    regions, count = model.connected_regions(candidate)
    assert count == 1
    assert model.span_areas(candidate, regions) == {1: 59}


@pytest.mark.parametrize("pixels, ball_area, areas", [
    (gen_cases.small_void_pixels(gen_cases.SMALL_ARCH), 49, [61]),
    (gen_cases.small_void_pixels(gen_cases.SMALL_SQUARE), 49, [49, 9]),
    (gen_cases.ringed_ball_pixels(gen_cases.SPOKE_RINGS, spoke=True), 2629, [3248]),
])
def test_ratios_saturate_above_the_ball_area(pixels, ball_area, areas):
    tile = model.analyse_tile(model.make_config(void_margin=0), pixels=pixels)
    assert tile.area == ball_area
    assert tile.void_maps["void_areas"] == areas
    assert tile.fields["void_ratio"] == tile.fields["largest_void_ratio"] == 1023


def test_largest_ratio_below_the_ball_area_beside_a_saturated_total():
    pixels = gen_cases.ringed_ball_pixels(gen_cases.SEVEN_RINGS)
    tile = model.analyse_tile(model.make_config(void_margin=0), pixels=pixels)
    areas = tile.void_maps["void_areas"]
    assert len(areas) == 7 and sum(areas) > 4095
    assert tile.fields["void_ratio"] == 1023
    assert tile.fields["largest_void_ratio"] == 1024 * max(areas) // tile.area < 1023


# port behaviour

def tile_stream(ball_id, length=model.TILE_BEATS):
    pixels = gen_cases.Ball(12, seed=ball_id).image()
    words = gen_cases.encode(pixels, np.random.default_rng(ball_id))
    return gen_cases.tile_beats(words, ball_id, length)


def test_configuration_staging():
    writes = [(0x02, 9), (0x02, 0xE7), (0x09, 1), (0x00, 0xFFFF)]
    beats = gen_cases.config_beats(writes) + tile_stream(1)
    tiles = model.run_stream(beats, [])
    assert tiles[0].config["radius_min"] == 0xE7 & 0x1F
    assert tiles[0].config["edge_threshold"] == 0x7FF
    assert set(tiles[0].config) == set(model.DEFAULTS)


def test_cut_configuration_has_no_effect():
    config = gen_cases.config_beats([(0x03, 20), (0x04, 5)])
    beats = config[:1] + tile_stream(1)
    events = [model.ResetEvent(model.LINK_RESET, 1, 1000, 1000)]
    tiles = model.run_stream(beats, events)
    assert tiles[0].config == model.DEFAULTS


def test_resets():
    config = gen_cases.config_beats([(0x03, 20)])
    beats = config + tile_stream(1) + tile_stream(2)[:700] + tile_stream(3) + tile_stream(4)
    start = len(config)
    events = [model.ResetEvent(model.LINK_RESET, start + 2048 + 700, 0, 1000),
              model.ResetEvent(model.CORE_RESET, start + 2048 + 700 + 2048, 0, 1000)]
    tiles = model.run_stream(beats, events)
    assert [tile.ordinal for tile in tiles] == [0, 2, 3]
    assert [tile.ball_id for tile in tiles] == [1, 3, 4]
    assert tiles[1].config["accept_fraction"] == 20
    assert tiles[2].config == model.DEFAULTS


def test_short_link_pulses():
    beats = tile_stream(1) + tile_stream(2) + tile_stream(3)
    events = [model.ResetEvent(model.LINK_RESET | model.PULSE_RETRY, 2047, 3000, 5000),
              model.ResetEvent(model.LINK_RESET | model.PULSE_ABANDON, 4095, 3000, 5000)]
    tiles = model.run_stream(beats, events)

    # the retried beat is a one-beat tile packet, and the given-up beat is never sent
    assert [tile.ordinal for tile in tiles] == [1, 3]
    assert [tile.framing_error for tile in tiles] == [True, False]
    assert [tile.ball_id for tile in tiles] == [1, 3]


def test_framing_errors():
    beats = tile_stream(1, 5) + tile_stream(2, 2060) + tile_stream(3)
    tiles = model.run_stream(beats, [])
    assert [tile.fields["framing_error"] for tile in tiles] == [1, 1, 0]
    assert model.pack_result(tiles[0].fields) == 1 | 1 << 61
    assert model.pack_result(tiles[1].fields) == 2 | 1 << 61


# case files

def test_cases_match_the_generator(tmp_path):
    for build in gen_cases.CASES:
        gen_cases.write_case(build(), str(tmp_path))
    for name in CASE_NAMES:
        for file in ("beats.hex", "events.hex", "expect.hex", "README.rst"):
            assert filecmp.cmp(tmp_path / name / file, os.path.join(CASES, name, file), shallow=False), (name, file)


def test_generator_stops_on_a_wrong_property():
    case = gen_cases.Case("check", 99, "")
    case.tile("void-free ball claimed to hold a void", gen_cases.Ball(15, seed=1).image(), void_count=1)
    with pytest.raises(ValueError):
        case.expected()


def test_border_check_fails_on_a_tile_without_a_border_void():
    # a ball at the middle, whose judged disc reaches no border column, gives the same result whatever
    # column the window takes past the border
    pixels = gen_cases.Ball(15, seed=1).image()
    case = gen_cases.Case("check", 99, "")
    case.tile("ball at the middle", pixels, fields=gen_cases.changes_at_each_border_tap("right", pixels))
    with pytest.raises(ValueError):
        case.expected()


@pytest.mark.parametrize("check", [
    {"void_extent": (63, 63)},
    {"disc_bottom": gen_cases.between(64, 70)},
    {"rim_balance": 40},
])
def test_generator_stops_on_a_wrong_edge_property(check):
    ball = gen_cases.Ball(14, (0, 0), voids=[(3, 2, 2)], seed=1)
    case = gen_cases.Case("check", 99, "")
    case.tile("centred ball claimed to reach the tile's edges", ball.image(), **check)
    with pytest.raises(ValueError):
        case.expected()


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_format(name):
    widths = {"beats.hex": 21, "events.hex": 24, "expect.hex": 21}
    for file, width in widths.items():
        with open(os.path.join(CASES, name, file)) as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == ""
        lines = lines[:-1]
        assert lines[-1] == "0" * width
        assert all(len(line) == width and int(line, 16) for line in lines[:-1])
    with open(os.path.join(CASES, name, "README.rst")) as handle:
        assert "Generated by model/gen_cases.py; do not edit." in handle.read()


def test_expected_results_replay():
    beats = model.read_beats(os.path.join(CASES, "limits", "beats.hex"))
    events = model.read_events(os.path.join(CASES, "limits", "events.hex"))
    lines = model.expected_lines(model.run_stream(beats, events))
    assert lines == model.read_hex(os.path.join(CASES, "limits", "expect.hex"))
    assert all(line >> 80 == 1 and (line >> 62) & 3 == 0 for line in lines)


def test_workload_edge_points():
    tiles = cycle_model.case_tiles(os.path.join(CASES, "workload"))
    assert len(tiles) >= 8
    for tile in tiles:
        assert 192 <= tile.fields["edge_points"] <= 256 and not tile.fields["edge_overflow"]


# cycle model

def test_cycles_without_contention():
    quad = [model.edge_word(40 + dx, 10 + dy, 300, 0) for dy in (0, 1) for dx in (0, 1)]
    figures = cycle_model.vote_cycles(quad * 48)
    assert figures["stalls"] == 0
    assert figures["cycles"] == 48 * 32 + 1


def test_shallow_queue_deadlocks():
    same_bank = [model.edge_word(40 + dx, 10 + dy, 300, 0) for dy in (0, 2) for dx in (0, 2)]
    with pytest.raises(RuntimeError):
        cycle_model.vote_cycles(same_bank, depth=3)
    assert cycle_model.vote_cycles(same_bank, depth=4)["votes"] == 4 * 32


def test_r10_period_met():
    ring = cycle_model.accumulator_cycles(cycle_model.ring_words())
    assert ring["points"] == 192 and ring["votes"] == 192 * 32
    assert ring["total"] <= 0.9 * cycle_model.TILE_PERIOD
    for tile in cycle_model.case_tiles(os.path.join(CASES, "workload")):
        assert cycle_model.accumulator_cycles(tile.analysis.words)["total"] <= cycle_model.TILE_PERIOD
