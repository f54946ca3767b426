# Reference model tests

import functools

import numpy as np
import pytest

import fme_model as fme

TAPS = (1, -5, 20, 20, -5, 1)


# Independent interpolation on the half-sample grid

def reference_predictor(window):
    """Sample at quarter position (X, Y) of the window, from the H.264
    definitions on the half-sample grid (sample (hx, hy) is at window
    position (hx / 2, hy / 2))."""

    def integer(x, y):
        assert 0 <= x < 24 and 0 <= y < 24, f"read of ({x}, {y}) outside the window"
        return int(window[y, x])

    def clip(value):
        return min(max(value, 0), 255)

    def horizontal_sum(x, y):
        return sum(tap * integer(x - 2 + i, y) for i, tap in enumerate(TAPS))

    @functools.lru_cache(maxsize=None)
    def half_grid(hx, hy):
        x, y = hx // 2, hy // 2
        if hx % 2 == 0 and hy % 2 == 0:
            return integer(x, y)
        if hy % 2 == 0:
            return clip((horizontal_sum(x, y) + 16) >> 5)
        if hx % 2 == 0:
            return clip((sum(tap * integer(x, y - 2 + i) for i, tap in enumerate(TAPS)) + 16) >> 5)
        return clip((sum(tap * horizontal_sum(x, y - 2 + i) for i, tap in enumerate(TAPS)) + 512) >> 10)

    def sample(X, Y):
        if X % 2 == 0 and Y % 2 == 0:
            return half_grid(X // 2, Y // 2)
        if Y % 2 == 0:
            pair = [((X - 1) // 2, Y // 2), ((X + 1) // 2, Y // 2)]
        elif X % 2 == 0:
            pair = [(X // 2, (Y - 1) // 2), (X // 2, (Y + 1) // 2)]
        else:
            # Diagonal: the two neighbours that are b, h, m or s samples
            corners = [((X + dx) // 2, (Y + dy) // 2) for dx in (-1, 1) for dy in (-1, 1)]
            pair = [(hx, hy) for hx, hy in corners if (hx + hy) % 2 == 1]
        assert len(pair) == 2
        return (half_grid(*pair[0]) + half_grid(*pair[1]) + 1) >> 1

    return sample


def windows():
    rng = np.random.default_rng(7)
    checker = (np.indices((24, 24)).sum(axis=0) % 2 * 255).astype(np.uint8)
    stripes = np.tile(np.array([0, 0, 255, 255], dtype=np.uint8), (24, 6))
    return [rng.integers(0, 256, (24, 24), dtype=np.uint8), checker, stripes.T.copy()]


# Exp-Golomb code

@pytest.mark.parametrize("value, length", [(0, 1), (1, 3), (-1, 3), (2, 5), (-2, 5),
                                           (3, 5), (-3, 5), (-4, 7), (127, 15), (-128, 17)])
def test_code_lengths(value, length):
    assert fme.mv_bits(value) == length
    assert len(fme.exp_golomb_bits(value)) == length


def test_code_bits():
    assert fme.exp_golomb_bits(0) == [1]
    assert fme.exp_golomb_bits(1) == [0, 1, 0]
    assert fme.exp_golomb_bits(-1) == [0, 1, 1]
    assert fme.exp_golomb_bits(2) == [0, 0, 1, 0, 0]
    assert fme.exp_golomb_bits(-128) == [0] * 8 + [1, 0, 0, 0, 0, 0, 0, 0, 1]


def test_code_round_trip():
    for d in range(-128, 128):
        bits = sum(bit << i for i, bit in enumerate(fme.exp_golomb_bits(d)))
        assert fme.read_exp_golomb(bits, 0) == (d, fme.mv_bits(d))


# Tile codec

def test_tile_round_trip():
    rng = np.random.default_rng(1)
    beat_counts = set()
    for style in ["random", "flat", "smooth", "textured"] * 25:
        pixels = fme.make_tile(rng, style)
        column, row, last = int(rng.integers(3)), int(rng.integers(7)), int(rng.integers(2))
        beats = fme.encode_tile(pixels, column, row, last)
        header, decoded = fme.decode_tile(beats)
        assert np.array_equal(decoded, pixels)
        assert (header["column"], header["row"], header["window_last"]) == (column, row, last)
        assert all(0 <= beat < 1 << 256 for beat in beats)
        beat_counts.add((header["raw"], len(beats)))
    print("raw and beat counts seen:", sorted(beat_counts))
    assert beat_counts == {(0, 1), (0, 2), (1, 3)}


def test_raw_fallback():
    rng = np.random.default_rng(2)
    for _ in range(200):
        pixels = fme.make_tile(rng, ["random", "textured", "smooth"][int(rng.integers(3))])
        lengths = [len(fme.row_codes(pixels, r)) for r in range(4)]
        header, decoded = fme.decode_tile(fme.encode_tile(pixels, 0, 0, 0))
        assert header["raw"] == int(48 + sum(lengths) > 512)
        assert header["lengths"] == lengths
        assert np.array_equal(decoded, pixels)

        # Forced raw tile
        beats = fme.encode_tile(pixels, 1, 2, 1, force_raw=True)
        header, decoded = fme.decode_tile(beats)
        assert len(beats) == 3 and header["raw"] == 1
        assert np.array_equal(decoded, pixels)


def test_tile_layout():
    pixels = np.full((4, 16), 128, dtype=np.uint8)
    beats = fme.encode_tile(pixels, 2, 5, 1)
    assert len(beats) == 1
    assert beats[0] == (2 << 1 | 5 << 3 | 1 << 6 | 16 << 8 | 16 << 17 | 16 << 26 | 16 << 35
                        | ((1 << 64) - 1) << 48)
    raw = fme.encode_tile(pixels, 0, 0, 0, force_raw=True)
    assert raw[0] & 0xFF == 1 and (raw[0] >> 48) & 0xFF == 128
    assert raw[2] >> (560 - 512) == 0


def test_padding_ignored():
    rng = np.random.default_rng(11)
    padding = (1 << 256) - 1
    for style in ["flat", "smooth", "textured", "random"] * 10:
        pixels = fme.make_tile(rng, style)
        plain = fme.encode_tile(pixels, 1, 3, 0)
        padded = fme.encode_tile(pixels, 1, 3, 0, padding=padding)
        header, _ = fme.decode_tile(plain)
        content = 48 + (512 if header["raw"] else sum(header["lengths"]))
        assert len(padded) == len(plain)
        assert padded[-1] == plain[-1] | (((1 << 256) - 1) >> (content % 256) << (content % 256)
                                          if content % 256 else 0)
        assert padded[:-1] == plain[:-1]
        assert np.array_equal(fme.decode_tile(padded)[1], pixels)


def test_wrapped_residual():
    pixels = np.zeros((4, 16), dtype=np.uint8)
    pixels[0, 0] = 255
    pixels[0, 1] = 0
    pixels[1, 0] = 127
    assert fme.wrap_residual(255 - 128) == 127
    assert fme.wrap_residual(0 - 255) == 1
    assert fme.wrap_residual(0 - 128) == -128
    _, decoded = fme.decode_tile(fme.encode_tile(pixels, 0, 0, 0))
    assert np.array_equal(decoded, pixels)


# Window grid

@pytest.mark.parametrize("mv_x, mv_y, expected", [
    (4, 0, (0, 0, 2, 6)), (12, 0, (8, 0, 2, 6)), (13, 1, (9, 1, 3, 7)),
    (3, -1, (15, 3, 3, 7)), (-12, -4, (0, 0, 2, 6)), (-2047, 2047, (13, 3, 3, 7))])
def test_window_geometry(mv_x, mv_y, expected):
    assert fme.window_geometry(mv_x, mv_y) == expected


def test_window_tiles_cover_grid():
    rng = np.random.default_rng(3)
    for mv_x, mv_y in [(4, 0), (13, 1), (-7, 6)]:
        grid = fme.make_grid(rng, mv_x, mv_y, "mixed")
        ox, oy, columns, rows = fme.window_geometry(mv_x, mv_y)
        tiles = fme.window_tiles(grid, mv_x, mv_y)
        assert len(tiles) == columns * rows
        rebuilt = np.zeros_like(grid)
        for index, beats in enumerate(tiles):
            header, pixels = fme.decode_tile(beats)
            assert (header["row"], header["column"]) == divmod(index, columns)
            assert header["window_last"] == int(index == len(tiles) - 1)
            rebuilt[4 * header["row"]:4 * header["row"] + 4,
                    16 * header["column"]:16 * header["column"] + 16] = pixels
        assert np.array_equal(rebuilt, grid)
        window = fme.window_from_grid(grid, mv_x, mv_y)
        assert window.shape == (24, 24)
        assert window[0, 0] == grid[oy, ox]


def test_bank_words():
    rng = np.random.default_rng(12)
    for mv_x, mv_y in [(4, 0), (11, 2), (12, 3), (13, 1), (-1, -3)]:
        grid = fme.make_grid(rng, mv_x, mv_y, "random")
        window = fme.window_from_grid(grid, mv_x, mv_y)
        ox, _, _, _ = fme.window_geometry(mv_x, mv_y)
        start = ox - (8 if ox >= 8 else 0)
        for wy, word in enumerate(fme.bank_words(grid, mv_x, mv_y)):
            pixels = [(word >> (8 * i)) & 255 for i in range(32)]
            assert pixels[start:start + 24] == list(window[wy])


def test_feed_descriptor():
    word = fme.pack_descriptor(1, -1, 4, -4, 0, 9)
    assert fme.feed_descriptor(word, 200) == word | 200 << 64


# Interpolation

# Block sample (6, 6) over an impulse of 100 at window sample (10, 10):
# b = h = 63, j = 39, and H, M, m, s are 0
IMPULSE_VALUES = {
    (0, 0): 100, (1, 0): 82, (2, 0): 63, (3, 0): 32,
    (0, 1): 82, (1, 1): 63, (2, 1): 51, (3, 1): 32,
    (0, 2): 63, (1, 2): 51, (2, 2): 39, (3, 2): 20,
    (0, 3): 32, (1, 3): 32, (2, 3): 20, (3, 3): 0,
}


@pytest.mark.parametrize("qx, qy", sorted(IMPULSE_VALUES))
def test_prediction_hand_values(qx, qy):
    window = np.zeros((24, 24), dtype=np.uint8)
    window[10, 10] = 100
    prediction = fme.predict(window, qx, qy)
    assert prediction[6, 6] == IMPULSE_VALUES[(qx, qy)]
    assert reference_predictor(window)(40 + qx, 40 + qy) == IMPULSE_VALUES[(qx, qy)]

    # Same sample from the negative side
    if qx > 0:
        assert fme.predict(window, qx - 4, qy)[6, 7] == IMPULSE_VALUES[(qx, qy)]
    if qy > 0:
        assert fme.predict(window, qx, qy - 4)[7, 6] == IMPULSE_VALUES[(qx, qy)]


@pytest.mark.parametrize("window_index", range(3))
def test_prediction_against_reference(window_index):
    window = windows()[window_index]
    sample = reference_predictor(window)
    for qx in range(-3, 4):
        for qy in range(-3, 4):
            prediction = fme.predict(window, qx, qy)
            expected = np.array([[sample(4 * (x + 4) + qx, 4 * (y + 4) + qy)
                                  for x in range(16)] for y in range(16)])
            assert np.array_equal(prediction, expected), (qx, qy)


def test_candidates_stay_in_window():
    # Any read beyond the window raises in predict and in the reference
    rng = np.random.default_rng(4)
    window = rng.integers(0, 256, (24, 24), dtype=np.uint8)
    sample = reference_predictor(window)
    for qx in range(-3, 4):
        for qy in range(-3, 4):
            fme.predict(window, qx, qy)
            for x in (0, 15):
                for y in (0, 15):
                    sample(4 * (x + 4) + qx, 4 * (y + 4) + qy)
    with pytest.raises(ValueError):
        fme.predict(window, 4, 0)


# SATD and cost

def test_satd_constant_residual():
    source = np.full((16, 16), 101, dtype=np.uint8)
    prediction = np.full((16, 16), 100, dtype=np.uint8)
    assert fme.satd(source, prediction) == 256
    assert fme.satd(prediction, source) == 256


def test_satd_single_block():
    source = np.zeros((16, 16), dtype=np.uint8)
    source[5, 9] = 3
    assert fme.satd(source, np.zeros((16, 16), dtype=np.uint8)) == 16 * 3

    # Explicit H D H of one 4x4 block
    rng = np.random.default_rng(5)
    block = rng.integers(-255, 256, (4, 4))
    hadamard = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]
    expected = 0
    for u in range(4):
        for v in range(4):
            expected += abs(sum(hadamard[u][y] * block[y][x] * hadamard[x][v]
                                for y in range(4) for x in range(4)))
    source = np.full((16, 16), 255, dtype=np.int64)
    prediction = np.full((16, 16), 255, dtype=np.int64)
    source[8:12, 4:8] = np.maximum(block, 0)
    prediction[8:12, 4:8] = np.maximum(-block, 0)
    assert fme.satd(source, prediction) == expected


def test_cost():
    assert fme.cost(257, 4, 0, 0, 0, 0, 0, 0) == 128 + 4 * 2
    assert fme.cost(10, 3, 5, -2, 1, -3, 20, -8) == 5 + 3 * (fme.mv_bits(1) + fme.mv_bits(-3))
    assert fme.cost(0, 0, 100, 100, 3, 3, -100, -100) == 0


# Refinement

def test_refine_order_and_ties():
    flat = np.full((24, 24), 90, dtype=np.uint8)
    source = np.full((16, 16), 90, dtype=np.uint8)
    desc = {"mv_x": 3, "mv_y": -2, "pmv_x": 12, "pmv_y": -8}
    mv_x_q, mv_y_q, value, trace = fme.refine(flat, source, desc, 0)
    assert (mv_x_q, mv_y_q, value) == (12, -8, 0)
    assert [(qx, qy) for qx, qy, _ in trace] == (
        [(0, 0), (-2, -2), (0, -2), (2, -2), (-2, 0), (2, 0), (-2, 2), (0, 2), (2, 2)]
        + [(-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1)])

    # Vector cost alone decides on a flat window
    desc = {"mv_x": 3, "mv_y": -2, "pmv_x": 12 + 3, "pmv_y": -8 - 2}
    mv_x_q, mv_y_q, value, trace = fme.refine(flat, source, desc, 5)
    assert (mv_x_q, mv_y_q, value) == (15, -10, 5 * 2)
    assert [(qx, qy) for qx, qy, _ in trace[9:]] == fme.quarter_candidates(2, -2)


def test_refine_finds_half_and_quarter():
    rng = np.random.default_rng(6)
    window = rng.integers(0, 256, (24, 24), dtype=np.uint8)
    desc = {"mv_x": -9, "mv_y": 17, "pmv_x": -36, "pmv_y": 68}
    for qx, qy in [(2, -2), (-2, 0), (0, 0), (1, -3), (-1, 3), (3, 1)]:
        source = fme.predict(window, qx, qy)
        mv_x_q, mv_y_q, value, trace = fme.refine(window, source, desc, 0)
        assert (mv_x_q, mv_y_q, value) == (-36 + qx, 68 + qy, 0)
        first = min(trace, key=lambda entry: entry[2])
        assert trace.index(first) == [entry[2] for entry in trace].index(value)


# Words

def test_descriptor_round_trip():
    rng = np.random.default_rng(8)
    for _ in range(500):
        desc = {"mv_x": int(rng.integers(-2048, 2048)), "mv_y": int(rng.integers(-2048, 2048)),
                "pmv_x": int(rng.integers(-8192, 8192)), "pmv_y": int(rng.integers(-8192, 8192)),
                "batch_end": int(rng.integers(2)), "tag": int(rng.integers(1024))}
        word = fme.pack_descriptor(**desc)
        assert 0 <= word < 1 << 64 and not (word >> 53) & 1
        assert fme.unpack_descriptor(word) == desc
    assert fme.pack_descriptor(-1, 0, 0, -1, 1, 1023) == (
        0xFFF | 0x3FFF << 38 | 1 << 52 | 1023 << 54)
    with pytest.raises(ValueError):
        fme.pack_descriptor(2048, 0, 0, 0, 0, 0)


def test_result_round_trip():
    rng = np.random.default_rng(9)
    for _ in range(500):
        result = {"mv_x_q": int(rng.integers(-8195, 8192)), "mv_y_q": int(rng.integers(-8195, 8192)),
                  "cost": int(rng.integers(1 << 18)), "tag": int(rng.integers(1024))}
        assert fme.unpack_result(fme.pack_result(**result)) == result
    assert fme.pack_result(-1, 2, 5, 3) == 0xFFFF | 2 << 16 | 5 << 32 | 3 << 54


# Batches and tile order

def descriptor(pmv_x, pmv_y, batch_end=0, mv_x=4, mv_y=0):
    return {"mv_x": mv_x, "mv_y": mv_y, "pmv_x": pmv_x, "pmv_y": pmv_y,
            "batch_end": batch_end, "tag": 0}


def test_batches():
    descriptors = [descriptor(0, 0, end) for end in [0, 0, 1] + [0] * 9 + [1]]
    assert fme.batches(descriptors) == [[0, 1, 2], list(range(3, 11)), [11, 12]]
    assert fme.batch_closed(descriptors)
    assert not fme.batch_closed(descriptors[:12])
    assert [fme.lane(n) for n in (0, 7, 8, 13)] == [0, 7, 0, 5]


def test_rank_and_tile_order():
    batch = [descriptor(5, 1), descriptor(-3, 1), descriptor(9, -4), descriptor(-3, 1), descriptor(0, 0)]
    assert fme.rank(batch) == [2, 4, 1, 3, 0]
    order = fme.tile_order(batch, [2, 3, 1, 2, 2])
    assert order == [(2, 0), (4, 0), (1, 0), (3, 0), (0, 0),
                     (4, 1), (1, 1), (3, 1), (0, 1),
                     (1, 2)]

    # Counts from the vectors (12 and 21 tiles)
    batch = [descriptor(1, 0, mv_x=13, mv_y=1), descriptor(0, 0)]
    order = fme.tile_order(batch)
    assert len(order) == 33
    assert order[:4] == [(1, 0), (0, 0), (1, 1), (0, 1)]
    assert order[24:] == [(0, tile) for tile in range(12, 21)]


def test_build_streams():
    rng = np.random.default_rng(10)
    macroblocks = fme.make_macroblocks(rng, 11, lam=6, batch_end_rate=0.2)
    streams = fme.build_streams(macroblocks)
    padded = fme.build_streams(macroblocks, padding_rng=np.random.default_rng(0))
    assert [beat[:2] for beat in padded["tile_beats"]] == [beat[:2] for beat in streams["tile_beats"]]
    assert padded["results"] == streams["results"]
    assert len(streams["desc_words"]) == 11 and len(streams["results"]) == 11
    assert len(streams["src_beats"]) == 11 * 16
    assert streams["src_beats"][16] & 0xFF == macroblocks[1].source[0, 0]
    assert streams["src_beats"][17] >> 120 == macroblocks[1].source[1, 15]

    # Tiles decode back to each macroblock's grid
    tiles_per_lane = {}
    current = []
    for lane_number, last, beat in streams["tile_beats"]:
        current.append(beat)
        if last:
            tiles_per_lane.setdefault(lane_number, []).append(current)
            current = []
    assert not current
    for lane_number in range(8):
        indices = [n for n in range(11) if n % 8 == lane_number]
        tiles = tiles_per_lane.get(lane_number, [])
        expected = [tile for n in indices for tile in fme.window_tiles(
            macroblocks[n].grid, macroblocks[n].mv_x, macroblocks[n].mv_y)]
        assert tiles == expected

    # Results match the refinement
    for mb, word in zip(macroblocks, streams["results"]):
        result = fme.unpack_result(word)
        window = fme.window_from_grid(mb.grid, mb.mv_x, mb.mv_y)
        assert result["tag"] == mb.tag
        assert (result["mv_x_q"], result["mv_y_q"], result["cost"]) == fme.refine(
            window, mb.source, mb.descriptor(), mb.lam)[:3]
    print("tile beats:", len(streams["tile_beats"]), "batches:", streams["batches"])

    # Open last batch refused
    macroblocks[-1].batch_end = 0
    if len(streams["batches"][-1]) < 8:
        with pytest.raises(ValueError):
            fme.build_streams(macroblocks)
