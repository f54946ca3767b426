#!/usr/bin/env python3
"""Vectors for the tile decoder unit test (tile FIFO, decoder, window banks)."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import fme_model as fme  # noqa: E402

# Window offsets (ox, oy), grid style and forced raw tiles of each case
CASES = [
    (0, 0, "smooth", False),
    (11, 3, "random", False),
    (8, 1, "mixed", False),
    (5, 2, "smooth", True),
    (15, 0, "textured", False),
    (9, 2, "mixed", False),
    (3, 1, "flat", False),
    (12, 3, "smooth", False),
    (7, 0, "random", True),
    (13, 1, "mixed", False),
    (1, 3, "textured", False),
    (10, 2, "random", False),
    (6, 1, "mixed", False),
    (14, 0, "smooth", False),
    (2, 2, "spike", False),
    (11, 1, "spike", False),
    (4, 0, "corrupt", False),
    (9, 3, "smooth", False),
]


def spike_grid(rng, mv_x, mv_y):
    """Flat tiles with one row of alternating extremes, so that a compressed
    tile carries a row of 17-bit codes."""
    height, width = fme.grid_shape(mv_x, mv_y)
    grid = np.zeros((height, width), dtype=np.uint8)
    for top in range(0, height, fme.TILE_HEIGHT):
        for left in range(0, width, fme.TILE_WIDTH):
            level = int(rng.integers(0, 128))
            tile = np.full((fme.TILE_HEIGHT, fme.TILE_WIDTH), level, dtype=np.uint8)
            tile[int(rng.integers(0, fme.TILE_HEIGHT)), 1::2] = level + 128
            grid[top:top + fme.TILE_HEIGHT, left:left + fme.TILE_WIDTH] = tile
    return grid


def tile_header(tile):
    return (fme.from_field(tile[0], 0, 1),
            [fme.from_field(tile[0], 8 + fme.LENGTH_BITS * r, fme.LENGTH_BITS)
             for r in range(fme.TILE_HEIGHT)])


def corrupt_lengths(rng, tiles):
    """Wrong row lengths in every compressed tile of a window."""
    corrupted = []
    for tile in tiles:
        if not tile_header(tile)[0]:
            tile = list(tile)
            for r in range(fme.TILE_HEIGHT):
                lsb = 8 + fme.LENGTH_BITS * r
                tile[0] ^= int(rng.integers(1, 1 << fme.LENGTH_BITS)) << lsb
        corrupted.append(tile)
    return corrupted


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def pixel_mask(mv_x, mv_y):
    """Word pixels that hold grid pixels (the rest lie beyond the east edge)."""
    ox, _, columns, _ = fme.window_geometry(mv_x, mv_y)
    base = 8 if ox >= 8 else 0
    stored = min(32, 16 * columns - base)
    return (1 << stored) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    params, beats, words, masks = [], [], [], []
    raw_tiles = 0
    tiles = 0
    longest_row = 0
    for index, (ox, oy, style, force_raw) in enumerate(CASES):
        mv_x = ox + fme.MARGIN + fme.TILE_WIDTH * int(rng.integers(-60, 60))
        mv_y = oy + fme.TILE_HEIGHT * int(rng.integers(-200, 200))
        assert fme.window_geometry(mv_x, mv_y)[:2] == (ox, oy)
        if style == "spike":
            grid = spike_grid(rng, mv_x, mv_y)
        else:
            grid = fme.make_grid(rng, mv_x, mv_y, "smooth" if style == "corrupt" else style)
        padding = rng if index % 2 else None
        window_beats = fme.window_tiles(grid, mv_x, mv_y, force_raw=force_raw, padding_rng=padding)
        if style == "corrupt":
            window_beats = corrupt_lengths(rng, window_beats)

        # Check the expected bank words against the window itself
        window = fme.window_from_grid(grid, mv_x, mv_y)
        bank = fme.bank_words(grid, mv_x, mv_y)
        shift = ox - (8 if ox >= 8 else 0)
        for wy in range(fme.WINDOW_SIZE):
            row = (bank[wy] >> (8 * shift)) & ((1 << 192) - 1)
            assert row == int.from_bytes(window[wy].tobytes(), "little")

        count = 0
        for tile in window_beats:
            raw, lengths = tile_header(tile)
            raw_tiles += raw
            tiles += 1
            if not raw and style != "corrupt":
                longest_row = max(longest_row, max(lengths))
            for position, beat in enumerate(tile):
                last = int(position == len(tile) - 1)
                beats.append(last << 256 | beat)
                count += 1
        params.append(count << 8 | (index % 2) << 6 | oy << 4 | ox)
        words += bank
        # A window with wrong lengths is only run through, not checked
        masks.append(0 if style == "corrupt" else pixel_mask(mv_x, mv_y))
        print(f"window {index}: ox {ox} oy {oy} {style}, {len(window_beats)} tiles, {count} beats")

    (out / "params.hex").write_text(hex_lines(params, 8))
    (out / "beats.hex").write_text(hex_lines(beats, 65))
    (out / "words.hex").write_text(hex_lines(words, 64))
    (out / "masks.hex").write_text(hex_lines(masks, 8))
    (out / "count.hex").write_text(hex_lines([len(CASES), len(beats)], 8))
    print(f"{len(CASES)} windows, {tiles} tiles ({raw_tiles} raw), {len(beats)} beats, "
          f"longest compressed row {longest_row} bits")


if __name__ == "__main__":
    main()
