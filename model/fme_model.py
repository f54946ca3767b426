# Aloft-FME reference model

from dataclasses import dataclass

import numpy as np

LANES = 8
BATCH_SIZE = 8
BLOCK_SIZE = 16
WINDOW_SIZE = 24
MARGIN = 4
TILE_WIDTH = 16
TILE_HEIGHT = 4
HEADER_BITS = 48
LENGTH_BITS = 9
COMPRESSED_LIMIT = 512
BEAT_BITS = 256
COST_BITS = 18
SIX_TAP = np.array([1, -5, 20, 20, -5, 1], dtype=np.int64)
HADAMARD = np.array([[1, 1, 1, 1],
                     [1, 1, -1, -1],
                     [1, -1, -1, 1],
                     [1, -1, 1, -1]], dtype=np.int64)
HALF_POSITIONS = [(-2, -2), (0, -2), (2, -2), (-2, 0),
                  (2, 0), (-2, 2), (0, 2), (2, 2)]
QUARTER_STEPS = [(-1, -1), (0, -1), (1, -1), (-1, 0),
                 (1, 0), (-1, 1), (0, 1), (1, 1)]


# Bit fields

def to_field(value, width, signed=False):
    low = -(1 << (width - 1)) if signed else 0
    high = (1 << (width - 1)) if signed else (1 << width)
    if not low <= value < high:
        raise ValueError(f"{value} does not fit in {width} bits")
    return value & ((1 << width) - 1)


def from_field(word, lsb, width, signed=False):
    value = (word >> lsb) & ((1 << width) - 1)
    if signed and value >> (width - 1):
        value -= 1 << width
    return value


# Signed Exp-Golomb code

def golomb_index(v):
    return 2 * v - 1 if v > 0 else -2 * v


def mv_bits(v):
    return 2 * (golomb_index(v) + 1).bit_length() - 1


def exp_golomb_bits(d):
    if not -128 <= d <= 127:
        raise ValueError(f"residual {d} out of range")
    value = golomb_index(d) + 1
    zeros = value.bit_length() - 1
    return [0] * zeros + [(value >> i) & 1 for i in range(zeros, -1, -1)]


def read_exp_golomb(bits, position):
    zeros = 0
    while not (bits >> (position + zeros)) & 1:
        zeros += 1
        if zeros > 8:
            raise ValueError(f"no code at bit {position}")
    value = 0
    for i in range(zeros + 1):
        value = (value << 1) | ((bits >> (position + zeros + i)) & 1)
    k = value - 1
    d = (k + 1) // 2 if k & 1 else -(k // 2)
    return d, position + 2 * zeros + 1


# Tile codec

def wrap_residual(value):
    return ((value + 128) & 255) - 128


def sample_prediction(pixels, r, c):
    if c > 0:
        return int(pixels[r][c - 1])
    if r > 0:
        return int(pixels[r - 1][0])
    return 128


def row_codes(pixels, r):
    bits = []
    for c in range(TILE_WIDTH):
        d = wrap_residual(int(pixels[r][c]) - sample_prediction(pixels, r, c))
        bits += exp_golomb_bits(d)
    return bits


def split_beats(bits, total_bits, padding=0):
    count = -(-total_bits // BEAT_BITS)
    bits |= (padding << total_bits) & ((1 << (BEAT_BITS * count)) - 1)
    mask = (1 << BEAT_BITS) - 1
    return [(bits >> (BEAT_BITS * i)) & mask for i in range(count)]


def encode_tile(pixels, column, row, window_last, force_raw=False, padding=0):
    """Beats of one tile. The code lengths are written in raw tiles too, and
    padding fills the bits beyond the content of the last beat."""
    pixels = np.asarray(pixels, dtype=np.uint8)
    if pixels.shape != (TILE_HEIGHT, TILE_WIDTH):
        raise ValueError(f"tile shape {pixels.shape}")
    codes = [row_codes(pixels, r) for r in range(TILE_HEIGHT)]
    lengths = [len(code) for code in codes]
    bits = to_field(column, 2) << 1 | to_field(row, 3) << 3 | to_field(window_last, 1) << 6
    for r, length in enumerate(lengths):
        bits |= to_field(length, LENGTH_BITS) << (8 + LENGTH_BITS * r)

    # Compressed form
    total_bits = HEADER_BITS + sum(lengths)
    if total_bits <= COMPRESSED_LIMIT and not force_raw:
        position = HEADER_BITS
        for code in codes:
            for bit in code:
                bits |= bit << position
                position += 1
        return split_beats(bits, total_bits, padding)

    # Raw form
    bits |= 1
    bits |= int.from_bytes(pixels.tobytes(), "little") << HEADER_BITS
    return split_beats(bits, HEADER_BITS + 8 * TILE_HEIGHT * TILE_WIDTH, padding)


def decode_tile(beats):
    bits = 0
    for i, beat in enumerate(beats):
        bits |= beat << (BEAT_BITS * i)
    header = {
        "raw": from_field(bits, 0, 1),
        "column": from_field(bits, 1, 2),
        "row": from_field(bits, 3, 3),
        "window_last": from_field(bits, 6, 1),
        "lengths": [from_field(bits, 8 + LENGTH_BITS * r, LENGTH_BITS)
                    for r in range(TILE_HEIGHT)],
    }
    pixels = np.zeros((TILE_HEIGHT, TILE_WIDTH), dtype=np.uint8)

    # Raw samples
    if header["raw"]:
        payload = bits >> HEADER_BITS
        for index in range(TILE_HEIGHT * TILE_WIDTH):
            pixels[index // TILE_WIDTH, index % TILE_WIDTH] = (payload >> (8 * index)) & 255
        return header, pixels

    # Row codes from their own start positions
    start = HEADER_BITS
    for r in range(TILE_HEIGHT):
        position = start
        for c in range(TILE_WIDTH):
            d, position = read_exp_golomb(bits, position)
            pixels[r, c] = (sample_prediction(pixels, r, c) + d) & 255
        start += header["lengths"][r]
    return header, pixels


# Window grid

def window_geometry(mv_x, mv_y):
    ox = (mv_x - MARGIN) % TILE_WIDTH
    oy = mv_y % TILE_HEIGHT
    columns = 3 if ox > 8 else 2
    rows = 7 if oy > 0 else 6
    return ox, oy, columns, rows


def grid_shape(mv_x, mv_y):
    _, _, columns, rows = window_geometry(mv_x, mv_y)
    return rows * TILE_HEIGHT, columns * TILE_WIDTH


def tile_count(mv_x, mv_y):
    _, _, columns, rows = window_geometry(mv_x, mv_y)
    return columns * rows


def check_grid(grid, mv_x, mv_y):
    grid = np.asarray(grid, dtype=np.uint8)
    if grid.shape != grid_shape(mv_x, mv_y):
        raise ValueError(f"grid shape {grid.shape}, expected {grid_shape(mv_x, mv_y)}")
    return grid


def window_tiles(grid, mv_x, mv_y, force_raw=False, padding_rng=None):
    """Beats of every tile of the grid in raster order. With padding_rng the
    bits beyond each tile's content are random instead of 0."""
    grid = check_grid(grid, mv_x, mv_y)
    _, _, columns, rows = window_geometry(mv_x, mv_y)
    tiles = []
    for row in range(rows):
        for column in range(columns):
            pixels = grid[TILE_HEIGHT * row:TILE_HEIGHT * (row + 1),
                          TILE_WIDTH * column:TILE_WIDTH * (column + 1)]
            last = int(row == rows - 1 and column == columns - 1)
            padding = 0
            if padding_rng is not None:
                padding = int.from_bytes(padding_rng.bytes(BEAT_BITS // 8), "little")
            tiles.append(encode_tile(pixels, column, row, last, force_raw, padding))
    return tiles


def window_from_grid(grid, mv_x, mv_y):
    grid = check_grid(grid, mv_x, mv_y)
    ox, oy, _, _ = window_geometry(mv_x, mv_y)
    return grid[oy:oy + WINDOW_SIZE, ox:ox + WINDOW_SIZE].copy()


# Interpolation

def clip_sample(values):
    return np.clip(values, 0, 255)


def interpolation_planes(window):
    """Integer and half-sample planes of a 24x24 window.

    Entry [y, x] of b, h and j is the half sample right of, below, and right
    of and below window sample (x, y), named as in Novel data storage for
    H.264 motion compensation, section 2 (MC in H.264). Entries whose taps
    would leave the window hold -1, so that predict catches a read of one.
    """
    samples = np.asarray(window, dtype=np.int64)
    if samples.shape != (WINDOW_SIZE, WINDOW_SIZE):
        raise ValueError(f"window shape {samples.shape}")
    inner = WINDOW_SIZE - 5

    # Unrounded six-tap sums
    horizontal = sum(SIX_TAP[t] * samples[:, t:t + inner] for t in range(6))
    vertical = sum(SIX_TAP[t] * samples[t:t + inner, :] for t in range(6))
    centre = sum(SIX_TAP[t] * horizontal[t:t + inner, :] for t in range(6))

    # Rounded and clipped half samples
    b = np.full(samples.shape, -1, dtype=np.int64)
    h = np.full(samples.shape, -1, dtype=np.int64)
    j = np.full(samples.shape, -1, dtype=np.int64)
    b[:, 2:2 + inner] = clip_sample((horizontal + 16) >> 5)
    h[2:2 + inner, :] = clip_sample((vertical + 16) >> 5)
    j[2:2 + inner, 2:2 + inner] = clip_sample((centre + 512) >> 10)
    return {"G": samples, "b": b, "h": h, "j": j}


# Terms of each fractional position (plane, dx, dy), two terms averaged
POSITION_TERMS = {
    (0, 0): [("G", 0, 0)],
    (1, 0): [("G", 0, 0), ("b", 0, 0)],
    (2, 0): [("b", 0, 0)],
    (3, 0): [("b", 0, 0), ("G", 1, 0)],
    (0, 1): [("G", 0, 0), ("h", 0, 0)],
    (0, 2): [("h", 0, 0)],
    (0, 3): [("h", 0, 0), ("G", 0, 1)],
    (2, 1): [("b", 0, 0), ("j", 0, 0)],
    (2, 2): [("j", 0, 0)],
    (2, 3): [("j", 0, 0), ("b", 0, 1)],
    (1, 2): [("h", 0, 0), ("j", 0, 0)],
    (3, 2): [("j", 0, 0), ("h", 1, 0)],

    # Diagonal positions e, g, p and r average two half samples
    (1, 1): [("b", 0, 0), ("h", 0, 0)],
    (3, 1): [("b", 0, 0), ("h", 1, 0)],
    (1, 3): [("h", 0, 0), ("b", 0, 1)],
    (3, 3): [("h", 1, 0), ("b", 0, 1)],
}


def predict(window, qx, qy, planes=None):
    if not (-3 <= qx <= 3 and -3 <= qy <= 3):
        raise ValueError(f"candidate ({qx}, {qy}) out of range")
    if planes is None:
        planes = interpolation_planes(window)
    x0 = MARGIN + (qx >> 2)
    y0 = MARGIN + (qy >> 2)
    terms = []
    for name, dx, dy in POSITION_TERMS[(qx & 3, qy & 3)]:
        top = y0 + dy
        left = x0 + dx
        region = planes[name][top:top + BLOCK_SIZE, left:left + BLOCK_SIZE]
        if top < 0 or left < 0 or region.shape != (BLOCK_SIZE, BLOCK_SIZE) or region.min() < 0:
            raise AssertionError(f"candidate ({qx}, {qy}) reads outside the window")
        terms.append(region)
    if len(terms) == 1:
        return terms[0].astype(np.uint8)
    return ((terms[0] + terms[1] + 1) >> 1).astype(np.uint8)


# Cost

def satd(source, prediction):
    residual = np.asarray(source, dtype=np.int64) - np.asarray(prediction, dtype=np.int64)
    blocks = residual.reshape(4, 4, 4, 4).transpose(0, 2, 1, 3)
    transformed = HADAMARD @ blocks @ HADAMARD
    return int(np.abs(transformed).sum())


def cost(satd_value, lam, mv_x, mv_y, qx, qy, pmv_x, pmv_y):
    vector_bits = mv_bits(4 * mv_x + qx - pmv_x) + mv_bits(4 * mv_y + qy - pmv_y)
    return (satd_value >> 1) + lam * vector_bits


# Refinement

def candidates():
    return [(0, 0)] + list(HALF_POSITIONS)


def quarter_candidates(bx, by):
    return [(bx + dx, by + dy) for dx, dy in QUARTER_STEPS]


def refine(window, source, desc, lam):
    planes = interpolation_planes(window)
    trace = []
    best = None

    # Evaluate one candidate
    def evaluate(qx, qy):
        nonlocal best
        value = cost(satd(source, predict(window, qx, qy, planes)), lam,
                     desc["mv_x"], desc["mv_y"], qx, qy, desc["pmv_x"], desc["pmv_y"])
        trace.append((qx, qy, value))
        if best is None or value < best[2]:
            best = (qx, qy, value)

    for qx, qy in candidates():
        evaluate(qx, qy)
    for qx, qy in quarter_candidates(best[0], best[1]):
        evaluate(qx, qy)
    qx, qy, value = best
    if value >> COST_BITS:
        raise AssertionError(f"cost {value} exceeds {COST_BITS} bits")
    return 4 * desc["mv_x"] + qx, 4 * desc["mv_y"] + qy, value, trace


# Descriptor and result words

def pack_descriptor(mv_x, mv_y, pmv_x, pmv_y, batch_end, tag):
    return (to_field(mv_x, 12, True)
            | to_field(mv_y, 12, True) << 12
            | to_field(pmv_x, 14, True) << 24
            | to_field(pmv_y, 14, True) << 38
            | to_field(batch_end, 1) << 52
            | to_field(tag, 10) << 54)


def unpack_descriptor(word):
    return {
        "mv_x": from_field(word, 0, 12, True),
        "mv_y": from_field(word, 12, 12, True),
        "pmv_x": from_field(word, 24, 14, True),
        "pmv_y": from_field(word, 38, 14, True),
        "batch_end": from_field(word, 52, 1),
        "tag": from_field(word, 54, 10),
    }


def pack_result(mv_x_q, mv_y_q, cost, tag):
    return (to_field(mv_x_q, 16, True)
            | to_field(mv_y_q, 16, True) << 16
            | to_field(cost, COST_BITS) << 32
            | to_field(tag, 10) << 54)


def unpack_result(word):
    return {
        "mv_x_q": from_field(word, 0, 16, True),
        "mv_y_q": from_field(word, 16, 16, True),
        "cost": from_field(word, 32, COST_BITS),
        "tag": from_field(word, 54, 10),
    }


# Batches and tile order

def lane(n):
    return n % LANES


def batches(descriptors):
    """Descriptor indices by batch. The last batch is open if its last
    descriptor neither has batch_end nor is the eighth."""
    groups = []
    current = []
    for index, desc in enumerate(descriptors):
        current.append(index)
        if desc["batch_end"] or len(current) == BATCH_SIZE:
            groups.append(current)
            current = []
    if current:
        groups.append(current)
    return groups


def batch_closed(descriptors):
    groups = batches(descriptors)
    return not groups or len(groups[-1]) == BATCH_SIZE or bool(descriptors[groups[-1][-1]]["batch_end"])


def rank(descriptors):
    return sorted(range(len(descriptors)),
                  key=lambda i: (descriptors[i]["pmv_y"], descriptors[i]["pmv_x"], i))


def tile_order(descriptors, tile_counts=None):
    if tile_counts is None:
        tile_counts = [tile_count(d["mv_x"], d["mv_y"]) for d in descriptors]
    order = rank(descriptors)
    sequence = []
    for tile in range(max(tile_counts, default=0)):
        for index in order:
            if tile < tile_counts[index]:
                sequence.append((index, tile))
    return sequence


# Lane views

def feed_descriptor(word, lam):
    return word | to_field(lam, 8) << 64


def bank_words(grid, mv_x, mv_y):
    """Window bank word of each window row: 32 grid pixels from column 0 or
    8. Pixels beyond the grid's east edge are not stored and read here as 0."""
    grid = check_grid(grid, mv_x, mv_y)
    ox, oy, _, _ = window_geometry(mv_x, mv_y)
    base = 8 if ox >= 8 else 0
    words = []
    for wy in range(WINDOW_SIZE):
        pixels = grid[oy + wy, base:base + 32]
        words.append(int.from_bytes(pixels.tobytes(), "little"))
    return words


# Scenario

@dataclass
class Macroblock:
    mv_x: int
    mv_y: int
    pmv_x: int
    pmv_y: int
    batch_end: int
    tag: int
    lam: int
    source: np.ndarray
    grid: np.ndarray

    def descriptor(self):
        return {"mv_x": self.mv_x, "mv_y": self.mv_y, "pmv_x": self.pmv_x,
                "pmv_y": self.pmv_y, "batch_end": self.batch_end, "tag": self.tag}


def source_beats(source):
    source = np.asarray(source, dtype=np.uint8)
    if source.shape != (BLOCK_SIZE, BLOCK_SIZE):
        raise ValueError(f"source shape {source.shape}")
    return [int.from_bytes(row.tobytes(), "little") for row in source]


def build_streams(macroblocks, force_raw=False, padding_rng=None):
    macroblocks = [mb if isinstance(mb, Macroblock) else Macroblock(**mb) for mb in macroblocks]
    descriptors = [mb.descriptor() for mb in macroblocks]
    if not batch_closed(descriptors):
        raise ValueError("last batch is not closed, so its tiles would never be expected")
    streams = {"desc_words": [], "src_beats": [], "tile_beats": [], "results": [],
               "lambdas": [], "traces": [], "batches": batches(descriptors)}

    # Descriptors, sources and results
    for mb, desc in zip(macroblocks, descriptors):
        streams["desc_words"].append(pack_descriptor(**desc))
        streams["src_beats"] += source_beats(mb.source)
        window = window_from_grid(mb.grid, mb.mv_x, mb.mv_y)
        mv_x_q, mv_y_q, value, trace = refine(window, mb.source, desc, mb.lam)
        streams["results"].append(pack_result(mv_x_q, mv_y_q, value, mb.tag))
        streams["lambdas"].append(mb.lam)
        streams["traces"].append(trace)

    # Tiles batch by batch
    for group in streams["batches"]:
        tiles = [window_tiles(macroblocks[i].grid, macroblocks[i].mv_x, macroblocks[i].mv_y,
                              force_raw, padding_rng) for i in group]
        for position, tile in tile_order([descriptors[i] for i in group]):
            beats = tiles[position][tile]
            for k, beat in enumerate(beats):
                streams["tile_beats"].append((lane(group[position]), int(k == len(beats) - 1), beat))
    return streams


# Random data

def make_tile(rng, style):
    if style == "random":
        return rng.integers(0, 256, (TILE_HEIGHT, TILE_WIDTH), dtype=np.uint8)
    noise = {"flat": 0, "smooth": 1, "textured": 6}[style]
    base = int(rng.integers(32, 224))
    gradient_x, gradient_y = rng.integers(-3, 4, 2)
    y, x = np.mgrid[0:TILE_HEIGHT, 0:TILE_WIDTH]
    values = base + gradient_x * x + gradient_y * y + rng.integers(-noise, noise + 1, x.shape)
    return np.clip(values, 0, 255).astype(np.uint8)


def make_grid(rng, mv_x, mv_y, style="smooth"):
    """Reference grid of a window. style is "random", "flat", "smooth",
    "textured" for every tile, or "mixed" for a random style per tile."""
    height, width = grid_shape(mv_x, mv_y)
    if style in ("smooth", "flat"):
        y, x = np.mgrid[0:height, 0:width]
        base = int(rng.integers(64, 192))
        slope_x, slope_y = rng.uniform(-2, 2, 2)
        values = base + slope_x * x + slope_y * y + rng.integers(-1, 2, x.shape) * (style == "smooth")
        return np.clip(np.rint(values), 0, 255).astype(np.uint8)
    grid = np.zeros((height, width), dtype=np.uint8)
    styles = ["random", "flat", "smooth", "textured"]
    for top in range(0, height, TILE_HEIGHT):
        for left in range(0, width, TILE_WIDTH):
            tile_style = styles[rng.integers(len(styles))] if style == "mixed" else style
            grid[top:top + TILE_HEIGHT, left:left + TILE_WIDTH] = make_tile(rng, tile_style)
    return grid


def make_source(rng, window, qx=None, qy=None, noise=2):
    """Source block close to the prediction of candidate (qx, qy), random if
    not given, plus uniform noise of +-noise."""
    if qx is None:
        qx = int(rng.integers(-3, 4))
    if qy is None:
        qy = int(rng.integers(-3, 4))
    values = predict(window, qx, qy).astype(np.int64)
    values += rng.integers(-noise, noise + 1, values.shape)
    return np.clip(values, 0, 255).astype(np.uint8)


def make_macroblock(rng, tag, lam=4, style="smooth", batch_end=0, vector_range=64, noise=2):
    mv_x, mv_y = (int(v) for v in rng.integers(-vector_range, vector_range + 1, 2))
    pmv_x = 4 * mv_x + int(rng.integers(-16, 17))
    pmv_y = 4 * mv_y + int(rng.integers(-16, 17))
    grid = make_grid(rng, mv_x, mv_y, style)
    source = make_source(rng, window_from_grid(grid, mv_x, mv_y), noise=noise)
    return Macroblock(mv_x, mv_y, pmv_x, pmv_y, batch_end, tag, lam, source, grid)


def make_macroblocks(rng, count, lam=4, style="mixed", batch_end_rate=0.0, **options):
    """count macroblocks with tags 0, 1, ... (mod 1024). The last one always
    closes its batch."""
    macroblocks = []
    for index in range(count):
        batch_end = int(rng.random() < batch_end_rate or index == count - 1)
        macroblocks.append(make_macroblock(rng, index % 1024, lam, style, batch_end, **options))
    return macroblocks
