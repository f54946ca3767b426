#!/usr/bin/env python3
"""Vectors for the refinement datapath unit test (interpolator, SATD, cost)."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import fme_model as fme  # noqa: E402

CANDIDATES = [(qx, qy) for qy in range(-3, 4) for qx in range(-3, 4)]


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def special_grid(kind, mv_x, mv_y):
    height, width = fme.grid_shape(mv_x, mv_y)
    y, x = np.mgrid[0:height, 0:width]
    if kind == "checker":
        return ((x + y) % 2 * 255).astype(np.uint8)
    if kind == "stripes":
        return (((x // 2) % 2) * 255).astype(np.uint8)
    return np.full((height, width), 128, dtype=np.uint8)


def make_cases(rng, count):
    cases = []
    styles = ["random", "checker", "flat", "stripes", "smooth", "textured", "mixed"]
    for index in range(count):
        style = styles[index % len(styles)]
        mv_x = int(rng.integers(-2048, 2048)) if index % 3 else int(rng.integers(-40, 41))
        mv_y = int(rng.integers(-2048, 2048)) if index % 3 else int(rng.integers(-40, 41))
        if index < 8:
            # Cover every row offset ox - base from 0 to 7
            mv_x = 4 + index + 8 * int(rng.integers(-100, 100))
        pmv_x = int(np.clip(4 * mv_x + int(rng.integers(-40, 41)), -8192, 8191))
        pmv_y = int(np.clip(4 * mv_y + int(rng.integers(-40, 41)), -8192, 8191))
        if index % 5 == 4:
            pmv_x = int(rng.integers(-8192, 8192))
            pmv_y = int(rng.integers(-8192, 8192))
        lam = [0, 4, 255, 17, 1, 100][index % 6]
        if style in ("checker", "stripes", "flat"):
            grid = special_grid(style, mv_x, mv_y)
        else:
            grid = fme.make_grid(rng, mv_x, mv_y, style)
        window = fme.window_from_grid(grid, mv_x, mv_y)
        if style == "flat":
            source = np.full((16, 16), 128, dtype=np.uint8)
        elif index % 4 == 3:
            source = rng.integers(0, 256, (16, 16), dtype=np.uint8)
        else:
            source = fme.make_source(rng, window, noise=int(rng.integers(0, 4)))
        cases.append(dict(mv_x=mv_x, mv_y=mv_y, pmv_x=pmv_x, pmv_y=pmv_y,
                          tag=int(rng.integers(0, 1024)), lam=lam, grid=grid,
                          window=window, source=source))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cases", type=int, default=12)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    cases = make_cases(rng, args.cases)

    windows, sources, params, predictions, satds, results = [], [], [], [], [], []
    for case in cases:
        ox, _, _, _ = fme.window_geometry(case["mv_x"], case["mv_y"])
        windows += fme.bank_words(case["grid"], case["mv_x"], case["mv_y"])
        for row in range(16):
            for half in range(2):
                sources.append(int.from_bytes(case["source"][row, 8 * half:8 * half + 8].tobytes(), "little"))
        params.append((ox & 7)
                      | fme.to_field(case["mv_x"], 12, True) << 3
                      | fme.to_field(case["mv_y"], 12, True) << 15
                      | fme.to_field(case["pmv_x"], 14, True) << 27
                      | fme.to_field(case["pmv_y"], 14, True) << 41
                      | case["tag"] << 55
                      | case["lam"] << 65)
        planes = fme.interpolation_planes(case["window"])
        for qx, qy in CANDIDATES:
            prediction = fme.predict(case["window"], qx, qy, planes)
            for row in range(16):
                for half in range(2):
                    predictions.append(int.from_bytes(prediction[row, 8 * half:8 * half + 8].tobytes(), "little"))
            satds.append(fme.satd(case["source"], prediction))
        desc = dict(mv_x=case["mv_x"], mv_y=case["mv_y"], pmv_x=case["pmv_x"], pmv_y=case["pmv_y"])
        mv_x_q, mv_y_q, value, _ = fme.refine(case["window"], case["source"], desc, case["lam"])
        results.append(fme.pack_result(mv_x_q, mv_y_q, value, case["tag"]))

    (out / "windows.hex").write_text(hex_lines(windows, 64))
    (out / "sources.hex").write_text(hex_lines(sources, 16))
    (out / "params.hex").write_text(hex_lines(params, 20))
    (out / "predictions.hex").write_text(hex_lines(predictions, 16))
    (out / "satds.hex").write_text(hex_lines(satds, 5))
    (out / "results.hex").write_text(hex_lines(results, 16))
    (out / "count.hex").write_text(hex_lines([len(cases)], 4))
    print(f"wrote {len(cases)} cases to {out}")


if __name__ == "__main__":
    main()
