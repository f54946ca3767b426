#!/usr/bin/env python3
"""Vectors for the fme_lane smoke test: descriptors, source beats, tiles and results of one lane."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import fme_model as fme  # noqa: E402


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--blocks", type=int, default=10)
    parser.add_argument("--seed", type=int, default=3)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    descriptors, sources, tiles, results = [], [], [], []
    styles = ["mixed", "smooth", "random", "textured", "flat"]
    for index in range(args.blocks):
        lam = [4, 0, 255, 20][index % 4]
        mb = fme.make_macroblock(rng, index, lam, styles[index % len(styles)],
                                 vector_range=[64, 2000][index % 2], noise=int(rng.integers(0, 4)))
        desc = mb.descriptor()
        descriptors.append(fme.feed_descriptor(fme.pack_descriptor(**desc), lam))
        sources += fme.source_beats(mb.source)
        force_raw = index % 3 == 2
        for tile in fme.window_tiles(mb.grid, mb.mv_x, mb.mv_y, force_raw=force_raw, padding_rng=rng):
            for k, beat in enumerate(tile):
                tiles.append(int(k == len(tile) - 1) << 256 | beat)
        window = fme.window_from_grid(mb.grid, mb.mv_x, mb.mv_y)
        mv_x_q, mv_y_q, value, _ = fme.refine(window, mb.source, desc, lam)
        results.append(fme.pack_result(mv_x_q, mv_y_q, value, mb.tag))

    (out / "descriptors.hex").write_text(hex_lines(descriptors, 18))
    (out / "sources.hex").write_text(hex_lines(sources, 32))
    (out / "tiles.hex").write_text(hex_lines(tiles, 65))
    (out / "results.hex").write_text(hex_lines(results, 16))
    (out / "counts.hex").write_text(hex_lines([args.blocks, len(tiles)], 8))
    print(f"wrote {args.blocks} macroblocks, {len(tiles)} tile beats to {out}")


if __name__ == "__main__":
    main()
