# ALF estimator model tests

import os
import random
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import alf_model as model

LAMBDA = 0x0100


def bordered(inner):
    """Border an inner array by repeating its edge samples."""
    h = len(inner)
    w = len(inner[0])
    return [[inner[min(max(y, 0), h - 1)][min(max(x, 0), w - 1)]
             for x in range(-3, w + 3)] for y in range(-3, h + 3)]


def noise_block(rng, h, w, low=0, high=1023):
    return [[rng.randint(low, high) for _ in range(w)] for _ in range(h)]


def float_solve(matrix, rhs):
    size = len(rhs)
    rows = [list(map(float, matrix[i])) + [float(rhs[i])] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(rows[r][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for r in range(size):
            if r != col:
                factor = rows[r][col] / rows[col][col]
                rows[r] = [a - factor * b for a, b in zip(rows[r], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def pivot_sum(trace):
    return (sum(trace["d"]) >> 15) << trace["shift"]


def tiny_picture(width, height, seed, rec_equals_org=False):
    rng = random.Random(seed)
    planes = []
    for w, h in [(width, height), (width // 2, height // 2), (width // 2, height // 2)]:
        org = [[rng.randint(200, 800) for _ in range(w)] for _ in range(h)]
        rec = org if rec_equals_org else [
            [min(1023, max(0, v + rng.randint(-12, 12))) for v in row] for row in org]
        planes.append((rec, org))
    return model.Picture(width, height, [p[0] for p in planes], [p[1] for p in planes])


# Regions

def test_region_order_is_a_connected_path():
    assert sorted(model.RASTER_TO_INDEX) == list(range(16))
    for raster in range(16):
        assert model.INDEX_TO_RASTER[model.RASTER_TO_INDEX[raster]] == raster
    for index in range(15):
        first = model.INDEX_TO_RASTER[index]
        second = model.INDEX_TO_RASTER[index + 1]
        step = abs(first // 4 - second // 4) + abs(first % 4 - second % 4)
        print(f"index {index} -> {index + 1}: raster {first} -> {second}")
        assert step == 1


def test_region_partition():
    columns = [model.region_of(x, 0, 60, 34) % 4 for x in range(60)]
    rows = [model.region_of(0, y, 60, 34) // 4 for y in range(34)]
    assert [columns.count(c) for c in range(4)] == [15, 15, 15, 15]
    assert [rows.count(r) for r in range(4)] == [8, 8, 8, 10]
    assert [model.region_of(x, y, 4, 4) for y in range(4) for x in range(4)] == list(range(16))
    assert [model.region_of(x, 0, 6, 1) for x in range(6)] == [12, 13, 14, 15, 15, 15]
    assert model.region_of(0, 0, 1, 1) == 15
    assert [model.region_of(x, 0, 7, 1) % 4 for x in range(7)] == [0, 0, 1, 1, 2, 2, 3]
    assert [model.region_of(x, y, 3, 3) for y in range(3) for x in range(3)] == [0, 1, 2, 4, 5, 6, 8, 9, 10]


# Window former

def test_block_terms_match_direct_sums():
    rng = random.Random(1)
    org = noise_block(rng, 8, 8)
    rec = noise_block(rng, 14, 14)
    terms = model.block_terms(rec, org, 0)

    expected = [0] * 54
    for y in range(8):
        for x in range(8):
            p = lambda dy, dx: rec[y + 3 + dy][x + 3 + dx]
            taps = [p(-3, 0) + p(3, 0), p(-2, 0) + p(2, 0), p(-1, -1) + p(1, 1),
                    p(-1, 0) + p(1, 0), p(-1, 1) + p(1, -1), p(0, -3) + p(0, 3),
                    p(0, -2) + p(0, 2), p(0, -1) + p(0, 1), p(0, 0)]
            for t, (i, j) in enumerate(model.TERM_PAIRS):
                expected[t] += taps[i] * taps[j]
            for i in range(9):
                expected[45 + i] += taps[i] * org[y][x]
    assert terms == expected
    assert model.TERM_OF[(0, 8)] == 8 and model.TERM_OF[(1, 1)] == 9 and model.TERM_OF[(8, 8)] == 44


def test_block_beats_carry_the_block():
    rng = random.Random(2)
    org = noise_block(rng, 4, 8)
    rec = noise_block(rng, 10, 14)
    beats = model.block_beats(rec, org, 2, True, True)
    assert len(beats) == 10 * 14 // 2

    fields = [model.parse_beat(beat) for beat in beats]
    rebuilt = [[0] * 14 for _ in range(10)]
    originals = {}
    for n, field in enumerate(fields):
        r, c = divmod(2 * n, 14)
        rebuilt[r][c] = field["rec0"]
        rebuilt[r][c + 1] = field["rec1"]
        assert field["comp"] == 2 and beats[n] >> 46 == 0
        assert field["row_last"] == (c == 12)
        if r >= 6 and c >= 6:
            originals[(r - 6, c - 6)] = field["org0"]
            originals[(r - 6, c - 5)] = field["org1"]
        else:
            assert field["org0"] == field["org1"] == 0
    assert rebuilt == rec
    assert originals == {(y, x): org[y][x] for y in range(4) for x in range(8)}
    assert [f["block_last"] for f in fields].count(1) == 1 and fields[-1]["block_last"]
    assert fields[0]["frame_first"] and not any(f["frame_first"] for f in fields[1:])
    assert fields[-1]["frame_last"] and not any(f["frame_last"] for f in fields[:-1])


def test_frame_border_repeats_picture_edge():
    picture = tiny_picture(72, 72, 3)
    rec, org = picture.block(1, 1, 0)
    assert len(rec) == 8 + 6 and len(rec[0]) == 8 + 6
    for r in range(14):
        for c in range(14):
            y = min(61 + r, 71)
            x = min(61 + c, 71)
            assert rec[r][c] == picture.rec[0][y][x]
    rec, org = picture.block(0, 0, 1)
    assert rec[0][0] == picture.rec[1][0][0] and rec[2][5] == picture.rec[1][0][2]

    beats = model.frame_beats(picture)
    fields = [model.parse_beat(beat) for beat in beats]
    assert sum(f["block_last"] for f in fields) == 4 * 3
    assert fields[0]["frame_first"] and fields[-1]["frame_last"]
    assert sum(f["frame_first"] + f["frame_last"] for f in fields) == 2


# Solver arithmetic

def test_rounding_half_away_from_zero():
    half = 1 << 24
    assert model.round_coef(half) == 1
    assert model.round_coef(-half) == -1
    assert model.round_coef(half - 1) == 0
    assert model.round_coef(-half + 1) == 0
    assert model.round_coef(3 * half) == 2
    assert model.round_coef(-3 * half) == -2
    assert model.rnd(-3, 1) == -1 and model.rnd(3, 1) == 2


def test_coefficient_clipping():
    coef, outer, centre = model.clip_taps([70, -80, 0, 0, 0, 0, 0, 0])
    assert coef == [63, -64, 0, 0, 0, 0, 0, 0, 66] and outer and not centre
    coef, outer, centre = model.clip_taps([-20] * 8)
    assert coef[8] == 127 and centre and not outer
    coef, outer, centre = model.clip_taps([10] * 8)
    assert coef[8] == 0 and centre and not outer
    coef, outer, centre = model.clip_taps([63, -64, 1, -1, 0, 0, 0, 0])
    assert coef[8] == 66 and not outer and not centre


def test_rate_and_beat_format():
    assert [model.se_bits(v) for v in (0, 1, -1, 2, -2, 3, -3, 4)] == [1, 3, 3, 5, 5, 5, 5, 7]
    assert model.rate_bits(model.IDENTITY) == 12
    beat = model.coef_beat([-1, 63, -64, 0, 0, 0, 0, 1, 127])
    assert beat & 0x7F == 0x7F
    assert beat >> 7 & 0x7F == 63
    assert beat >> 14 & 0x7F == 0x40
    assert beat >> 49 & 0x7F == 1
    assert beat >> 56 == 127


def test_fixed_point_close_to_float_solve():
    rng = random.Random(4)
    for trial in range(4):
        org = noise_block(rng, 16, 16)
        rec = bordered([[min(1023, max(0, v + rng.randint(-60, 60))) for v in row] for row in org])
        sums = [s << (4 * trial) for s in model.block_terms(rec, org, 0)]
        trace = model.solve_trace(sums, LAMBDA)
        assert not trace["pivot_fail"]
        exact = float_solve(trace["A"], trace["Ay"])
        worst = max(abs(x / 2 ** 31 - e) for x, e in zip(trace["x"], exact))
        print(f"trial {trial}: shift {trace['shift']}, largest error {worst:.2e}")
        assert worst < 1e-6


def test_pivot_fails_on_all_zero_group():
    result = model.solve_group([0] * 54, LAMBDA)
    assert result["pivot_fail"] and result["coef"] == model.IDENTITY
    assert result["cost"] == result["id_cost"] == (LAMBDA * 12) << 8
    assert result["beat"] == 64 << 56
    assert model.solve_trace([0] * 54, LAMBDA)["pivot"] == 0


def test_pivot_fails_on_horizontal_stripes():
    rng = random.Random(5)
    rows = [rng.randint(100, 900) for _ in range(16)]
    inner = [[value] * 16 for value in rows]
    org = [[min(1023, v + rng.randint(-5, 5)) for v in row] for row in inner]
    trace = model.solve_trace(model.block_terms(bordered(inner), org, 0), LAMBDA)
    print(f"pivot fails at column {trace['pivot']}")
    assert trace["pivot_fail"] and trace["pivot"] == 3
    assert trace["J"] == trace["J_id"]


def test_pivot_fails_on_tiny_pivot():
    rng = random.Random(15)
    rows = [rng.randint(100, 900) for _ in range(64)]
    inner = [[value] * 64 for value in rows]
    inner[30][30] += 1
    trace = model.solve_trace(model.block_terms(bordered(inner), inner, 0), LAMBDA)
    column = trace["pivot"]
    print(f"pivot {trace['w'][column][column]} at column {column}, limit {trace['a'][column][column] >> 24}")
    assert trace["pivot_fail"] and trace["w"][column][column] > 0


def test_identity_filter_cost():
    rng = random.Random(6)
    org = noise_block(rng, 32, 32, 100, 900)
    sums = model.block_terms(bordered(org), org, 0)
    trace = model.solve_trace(sums, LAMBDA)
    assert trace["coef"] == model.IDENTITY and trace["shift"] == 0
    assert trace["D_id"] == 4096 * sums[44] - 8192 * sums[53]
    assert trace["J_id"] == trace["D_id"] + ((LAMBDA * 12) << 8)

    # The factor cost rounds g(k) to an integer, which moves it by up to half
    # a pivot for each tap
    print(f"identity cost from factors {trace['D']}, exact {trace['D_id']}")
    assert abs(trace["D"] - trace["D_id"]) <= pivot_sum(trace)


def test_merged_identical_regions_cost():
    rng = random.Random(7)
    org = noise_block(rng, 64, 64, 300, 700)
    rec = bordered([[min(1023, max(0, v + rng.randint(-8, 8))) for v in row] for row in org])
    single = model.block_terms(rec, org, 0)
    single = [s << 4 for s in single]
    double = [2 * s for s in single]
    one = model.solve_trace(single, LAMBDA)
    two = model.solve_trace(double, LAMBDA)
    assert one["shift"] >= 1 and two["shift"] == one["shift"] + 1
    assert two["coef"] == one["coef"]
    assert two["D"] == 2 * one["D"]
    rate = (LAMBDA * one["R"]) << 8
    assert two["J"] + rate == 2 * one["J"]

    # Without a shift the merged group rounds differently
    small = model.block_terms(rec, org, 0)
    one = model.solve_trace(small, LAMBDA)
    two = model.solve_trace([2 * s for s in small], LAMBDA)
    assert one["shift"] == 0
    assert abs(two["D"] - 2 * one["D"]) <= pivot_sum(two) + 2 * pivot_sum(one)


def test_sharpening_groups_clip():
    rng = random.Random(8)
    rec = noise_block(rng, 32, 32, 470, 550)

    # Boost a horizontal band so that two outer taps leave the range
    org = [[min(1023, max(0, round(row[x] + 1.3 * (row[max(x - 2, 0)] + row[min(x + 2, 31)]
                                                    - row[max(x - 1, 0)] - row[min(x + 1, 31)]))))
            for x in range(32)] for row in rec]
    result = model.solve_group(model.block_terms(bordered(rec), org, 0), LAMBDA)
    print(f"band boost: {result['coef']}")
    assert result["clip_outer"] and not result["clip_center"] and not result["pivot_fail"]

    # Sharpen isotropically so that the centre leaves the range
    org = [[min(1023, max(0, round(rec[y][x] + 0.5 * (4 * rec[y][x]
                                                     - rec[max(y - 1, 0)][x] - rec[min(y + 1, 31)][x]
                                                     - rec[y][max(x - 1, 0)] - rec[y][min(x + 1, 31)]))))
            for x in range(32)] for y in range(32)]
    result = model.solve_group(model.block_terms(bordered(rec), org, 0), LAMBDA)
    print(f"isotropic sharpening: {result['coef']}")
    assert result["clip_center"] and not result["clip_outer"]


# Merge search

def test_merge_search_hand_example():
    big = 1000
    costs = [big] * 256
    for k in range(16):
        costs[17 * k] = 10
    costs[16 * 0 + 1] = 5
    costs[16 * 4 + 7] = 12
    costs[16 * 10 + 15] = 50
    groups, best = model.merge_search(costs)
    assert groups == [(0, 1), (2, 2), (3, 3), (4, 7), (8, 8), (9, 9), (10, 15)]
    assert best[16] == 5 + 10 + 10 + 12 + 10 + 10 + 50

    # Break a tie toward the earliest start
    costs = [big] * 256
    for k in range(16):
        costs[17 * k] = 1
    costs[16 * 0 + 15] = 16
    groups, best = model.merge_search(costs)
    assert groups == [(0, 15)] and best[16] == 16


# Frames

def test_ctu_gain_is_filtered_minus_unfiltered_error():
    rng = random.Random(9)
    org = noise_block(rng, 8, 8)
    rec = bordered(noise_block(rng, 8, 8))
    terms = model.block_terms(rec, org, 0)
    assert model.ctu_gain(terms, model.IDENTITY) == 0

    coef = [rng.randint(-64, 63) for _ in range(8)] + [rng.randint(0, 127)]
    expected = 0
    for y in range(8):
        for x in range(8):
            p = lambda dy, dx: rec[y + 3 + dy][x + 3 + dx]
            taps = [p(*first) + p(*second) for first, second in model.TAP_OFFSETS] + [p(0, 0)]
            filtered = sum(c * t for c, t in zip(coef, taps))
            expected += (filtered - 64 * org[y][x]) ** 2 - (64 * p(0, 0) - 64 * org[y][x]) ** 2
    assert model.ctu_gain(terms, coef) == expected


def test_chroma_records_are_shifted():
    picture = tiny_picture(128, 64, 10)
    result = model.run_frames([(picture, {"ctrl": 7, "picture_reg": picture.picture_reg, "lam": LAMBDA})])
    records = result["frames"][0]["records"]
    for comp in (1, 2):
        expected = [0] * 54
        for ctu_x, ctu_y in picture.ctus():
            terms = model.block_terms(*picture.block(ctu_x, ctu_y, comp), comp)
            expected = [e + (t >> 2) for e, t in zip(expected, terms)]
        assert records[15 + comp] == expected
    assert all(v == 0 for r in range(15) for v in records[r])


def test_sample_stream_reproduces_statistics():
    picture = tiny_picture(72, 72, 13)
    result = model.run_frames([(picture, {"ctrl": 7, "picture_reg": picture.picture_reg, "lam": LAMBDA})])

    # Rebuild every luma block from the beats alone
    statistics = []
    block = []
    line = []
    originals = {}
    for beat in model.frame_beats(picture):
        field = model.parse_beat(beat)
        r = len(block)
        c = len(line)
        line += [field["rec0"], field["rec1"]]
        if r >= 6 and c >= 6:
            originals[(r - 6, c - 6)] = field["org0"]
            originals[(r - 6, c - 5)] = field["org1"]
        if field["row_last"]:
            block.append(line)
            line = []
        if field["block_last"]:
            height = len(block) - 6
            width = len(block[0]) - 6
            org = [[originals[(y, x)] for x in range(width)] for y in range(height)]
            if field["comp"] == 0:
                statistics += model.sto_beats(model.block_terms(block, org, 0))
            block = []
            originals = {}
    assert statistics == result["sto"]
    print(f"{len(statistics)} statistics beats rebuilt from the sample stream")


def test_frame_stream_layout():
    first = tiny_picture(128, 64, 11)
    second = tiny_picture(64, 64, 12, rec_equals_org=True)
    frames = [(first, {"ctrl": 7, "picture_reg": first.picture_reg, "lam": LAMBDA}),
              (second, {"ctrl": 6, "picture_reg": second.picture_reg, "lam": 0x0040})]
    result = model.run_frames(frames)
    assert len(result["sto"]) == 18 * 3

    position = 0
    for number, decision in enumerate(result["frames"]):
        count = len(decision["groups"])
        assert len(decision["flt"]) == 4 + count + 1
        assert [last for last, _ in decision["flt"]] == [0] * (4 + count) + [1]
        header = decision["flt"][0][1]
        picture, setting = frames[number]
        assert header & 0xFF == number
        assert header >> 8 & 1 == setting["ctrl"] & 1
        assert header >> 11 & 0x1F == count
        assert header >> 16 & 0xFF == picture.width_ctus
        assert header >> 24 & 0xFF == picture.height_ctus
        assert header >> 35 == 0
        status, solves = result["status"][number]
        assert solves == 136 + 2 + count
        assert status >> 15 == count and status >> 12 & 1 == setting["ctrl"] & 1
        assert status & 0xFF == 0 and status >> 11 & 1 == 0
        assert result["flt"][position:position + len(decision["flt"])] == decision["flt"]
        position += len(decision["flt"])
    assert position == len(result["flt"])

    # Luma disabled clears every CTU flag
    assert result["frames"][1]["flt"][-1][1] == 0
    assert not any(result["frames"][1]["flags"])
