#!/usr/bin/env python3
"""Vectors for the tile decoder unit test (tile FIFO, decoder, window banks)."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import fme_model as fme  # noqa: E402

# Window offsets (ox, oy) and grid style of each case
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
]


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
    for index, (ox, oy, style, force_raw) in enumerate(CASES):
        mv_x = ox + fme.MARGIN + fme.TILE_WIDTH * int(rng.integers(-60, 60))
        mv_y = oy + fme.TILE_HEIGHT * int(rng.integers(-200, 200))
        assert fme.window_geometry(mv_x, mv_y)[:2] == (ox, oy)
        grid = fme.make_grid(rng, mv_x, mv_y, style)
        padding = rng if index % 2 else None
        window_beats = fme.window_tiles(grid, mv_x, mv_y, force_raw=force_raw, padding_rng=padding)

        # Check the expected bank words against the window itself
        window = fme.window_from_grid(grid, mv_x, mv_y)
        bank = fme.bank_words(grid, mv_x, mv_y)
        shift = ox - (8 if ox >= 8 else 0)
        for wy in range(fme.WINDOW_SIZE):
            row = (bank[wy] >> (8 * shift)) & ((1 << 192) - 1)
            assert row == int.from_bytes(window[wy].tobytes(), "little")

        count = 0
        for tile in window_beats:
            header = fme.decode_tile(tile)[0]
            raw_tiles += header["raw"]
            tiles += 1
            for position, beat in enumerate(tile):
                last = int(position == len(tile) - 1)
                beats.append(last << 256 | beat)
                count += 1
        params.append(count << 8 | (index % 2) << 6 | oy << 4 | ox)
        words += bank
        masks.append(pixel_mask(mv_x, mv_y))
        print(f"window {index}: ox {ox} oy {oy} {style}, {len(window_beats)} tiles, {count} beats")

    (out / "params.hex").write_text(hex_lines(params, 8))
    (out / "beats.hex").write_text(hex_lines(beats, 65))
    (out / "words.hex").write_text(hex_lines(words, 64))
    (out / "masks.hex").write_text(hex_lines(masks, 8))
    (out / "count.hex").write_text(hex_lines([len(CASES), len(beats)], 8))
    print(f"{len(CASES)} windows, {tiles} tiles ({raw_tiles} raw), {len(beats)} beats")


if __name__ == "__main__":
    main()
