#!/usr/bin/env python3
# Testbench case generator

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fme_model as fme  # noqa: E402

CASES = ROOT / "tests" / "cases"
HEADER = "// Made by tests/gen_cases.py"
AFTER_RESULTS = 0xFFFF
RESERVED_BIT = 53


# Vectors and reference data

def pick_vector(rng, geometry, vector_range=64):
    """Integer vector whose window grid has the requested tile count."""
    while True:
        mv_x, mv_y = (int(v) for v in rng.integers(-vector_range, vector_range + 1, 2))
        _, _, columns, rows = fme.window_geometry(mv_x, mv_y)
        count = columns * rows
        if geometry == "any" or (geometry == "wide" and count == 21) or (geometry == "narrow" and count == 12):
            return mv_x, mv_y


def make_block(rng, tag, geometry="any", style="mixed", source="near", pmv="near",
               batch_end=0, vector=None):
    mv_x, mv_y = vector if vector is not None else pick_vector(rng, geometry)
    grid = fme.make_grid(rng, mv_x, mv_y, style)
    window = fme.window_from_grid(grid, mv_x, mv_y)
    if source == "near":
        pixels = fme.make_source(rng, window, noise=2)
    else:
        pixels = rng.integers(0, 256, (16, 16), dtype=np.uint8)
    if pmv == "near":
        pmv_x = 4 * mv_x + int(rng.integers(-16, 17))
        pmv_y = 4 * mv_y + int(rng.integers(-16, 17))
    else:
        pmv_x, pmv_y = (int(v) for v in rng.integers(-8192, 8192, 2))
    return fme.Macroblock(mv_x, mv_y, pmv_x, pmv_y, batch_end, tag, 4, pixels, grid)


def close_batches(blocks, sizes):
    """Set batch_end on the last block of every batch of the given sizes."""
    position = 0
    for size in sizes:
        position += size
        blocks[position - 1].batch_end = 1
    if position != len(blocks):
        raise ValueError(f"batch sizes cover {position} of {len(blocks)} blocks")


# Tile sequences

def sent_order(descriptors, mode):
    """(position, tile) pairs of one batch in the requested order. Every
    order keeps each macroblock's own tiles in raster order."""
    counts = [fme.tile_count(d["mv_x"], d["mv_y"]) for d in descriptors]
    ranked = fme.rank(descriptors)
    if mode == "legal":
        return fme.tile_order(descriptors)
    if mode == "reverse":
        return [(index, tile) for tile in range(max(counts))
                for index in reversed(ranked) if tile < counts[index]]
    if mode == "whole":
        return [(index, tile) for index in ranked for tile in range(counts[index])]
    raise ValueError(mode)


class Case:
    def __init__(self, name, blocks, lambdas=(4,), orders=None, force_raw=False,
                 padding_seed=None, extra_tile=False, reserved=()):
        self.name = name
        self.blocks = blocks
        self.lambdas = list(lambdas)
        self.orders = orders or {}
        self.force_raw = force_raw
        self.padding_seed = padding_seed
        self.extra_tile = extra_tile
        self.reserved = set(reserved)

    def build(self):
        descriptors = [mb.descriptor() for mb in self.blocks]
        groups = fme.batches(descriptors)
        padding = None if self.padding_seed is None else np.random.default_rng(self.padding_seed)

        # Descriptor words and source beats
        desc_words = []
        src_beats = []
        for index, mb in enumerate(self.blocks):
            word = fme.pack_descriptor(**mb.descriptor())
            if index in self.reserved:
                word |= 1 << RESERVED_BIT
            desc_words.append(word)
            src_beats += fme.source_beats(mb.source)

        # Tile beats with the descriptor count that each needs
        tile_lines = []
        order_errors = 0
        for number, group in enumerate(groups):
            tiles = [fme.window_tiles(self.blocks[i].grid, self.blocks[i].mv_x, self.blocks[i].mv_y,
                                      self.force_raw, padding) for i in group]
            batch = [descriptors[i] for i in group]
            legal = fme.tile_order(batch)
            sent = sent_order(batch, self.orders.get(number, "legal"))
            if sorted(sent) != sorted(legal):
                raise AssertionError("reordered batch is not complete")
            for slot, (position, tile) in enumerate(sent):
                wrong = fme.lane(group[position]) != fme.lane(group[legal[slot][0]])
                order_errors += wrong
                beats = tiles[position][tile]
                for k, beat in enumerate(beats):
                    tile_lines.append((group[-1] + 1, fme.lane(group[position]),
                                       int(k == len(beats) - 1), int(wrong and k == 0), beat))

        # Stray tile after the last batch
        if self.extra_tile:
            flat = np.full((fme.TILE_HEIGHT, fme.TILE_WIDTH), 100, dtype=np.uint8)
            beats = fme.encode_tile(flat, 0, 0, 0)
            if len(beats) != 1:
                raise AssertionError("stray tile must be one beat")
            tile_lines.append((AFTER_RESULTS, 2, 1, 1, beats[0]))
            order_errors += 1

        # Results for every lambda of the case
        results = []
        for lam in self.lambdas:
            for mb, desc in zip(self.blocks, descriptors):
                window = fme.window_from_grid(mb.grid, mb.mv_x, mb.mv_y)
                mv_x_q, mv_y_q, value, _ = fme.refine(window, mb.source, desc, lam)
                results.append(fme.pack_result(mv_x_q, mv_y_q, value, mb.tag))

        self.check_against_model(desc_words, src_beats, tile_lines, results)
        return desc_words, src_beats, tile_lines, results, order_errors

    def check_against_model(self, desc_words, src_beats, tile_lines, results):
        """Legal-order cases must equal the model's own stream builder."""
        if self.orders or self.extra_tile or self.reserved:
            return
        for mb in self.blocks:
            mb.lam = self.lambdas[0]
        padding = None if self.padding_seed is None else np.random.default_rng(self.padding_seed)
        streams = fme.build_streams(self.blocks, self.force_raw, padding)
        assert streams["desc_words"] == desc_words
        assert streams["src_beats"] == src_beats
        assert streams["tile_beats"] == [(lane, last, beat) for _, lane, last, _, beat in tile_lines]
        assert streams["results"] == results[:len(self.blocks)]

    def write(self):
        desc_words, src_beats, tile_lines, results, order_errors = self.build()
        count = len(self.blocks)
        note = f"{HEADER}: case {self.name}"
        meta = [count, len(tile_lines), len(self.lambdas), order_errors] + self.lambdas
        files = {
            "meta": [f"{value:08x}" for value in meta],
            "desc": [f"{word:016x}" for word in desc_words],
            "source": [f"{beat:032x}" for beat in src_beats],
            "tile": [f"{need:04x}{lane:01x}{last | wrong << 1:01x}{beat:064x}"
                     for need, lane, last, wrong, beat in tile_lines],
            "result": [f"{word:016x}" for word in results],
        }
        for kind, lines in files.items():
            path = CASES / f"{self.name}_{kind}.hex"
            path.write_text("\n".join([note] + lines) + "\n")
        first_beats = [line for previous, line in zip([(0, 0, 1)] + tile_lines, tile_lines) if previous[2]]
        raw = sum(line[4] & 1 for line in first_beats)
        print(f"{self.name}: {count} macroblocks, {len(tile_lines)} tile beats, "
              f"{len(self.lambdas)} lambda values, {order_errors} order errors, {raw} raw tiles")


# Cases

def sustained():
    rng = np.random.default_rng(101)
    blocks = [make_block(rng, int(rng.integers(1024)), "wide", "smooth") for _ in range(64)]
    blocks[-1].batch_end = 1
    return Case("sustained", blocks)


def virus():
    rng = np.random.default_rng(202)
    blocks = [make_block(rng, int(rng.integers(1024)), "wide", "random", source="random", pmv="far")
              for _ in range(64)]
    blocks[-1].batch_end = 1
    return Case("virus", blocks, force_raw=True)


def first_tile_to_lane_three(rng, blocks):
    """Give descriptor 3 the lowest predicted vector of the opening batch."""
    lowest = min(mb.pmv_y for mb in blocks[:4])
    blocks[3].pmv_y = lowest - 1 - int(rng.integers(8))


def core_reset():
    rng = np.random.default_rng(303)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(64)]
    close_batches(blocks, [4] + [8] * 7 + [4])
    first_tile_to_lane_three(rng, blocks)
    return Case("core_reset", blocks, lambdas=[4, 20, 33, 47, 60, 75, 90, 110, 130, 150, 170, 190])


def fabric_reset():
    rng = np.random.default_rng(404)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(64)]
    blocks[-1].batch_end = 1
    return Case("fabric_reset", blocks, lambdas=[4, 11, 50, 23, 31, 32, 61, 97, 140])


def backpressure():
    rng = np.random.default_rng(505)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(48)]
    blocks[-1].batch_end = 1
    return Case("backpressure", blocks)


def registers():
    rng = np.random.default_rng(606)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(64)]
    blocks[-1].batch_end = 1
    return Case("registers", blocks, lambdas=[4, 20, 40, 255, 0, 37], orders={5: "reverse", 6: "whole"},
                padding_seed=61, extra_tile=True)


def mbist():
    """Macroblock 16 is a batch of one, so that the bench can keep lane 0 busy
    with it alone while a start is refused."""
    rng = np.random.default_rng(707)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(32)]
    close_batches(blocks, [8, 8, 1, 7, 8])
    return Case("mbist", blocks)


def one_ahead():
    rng = np.random.default_rng(808)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(32)]
    close_batches(blocks, [1] * 16 + [2] * 8)
    return Case("one_ahead", blocks)


def short_batch():
    rng = np.random.default_rng(909)
    sizes = [8, 5, 3, 1, 8, 7, 6, 2]
    geometries = ["narrow", "wide", "any"]
    blocks = [make_block(rng, int(rng.integers(1024)), geometries[index % 3])
              for index in range(sum(sizes))]
    close_batches(blocks, sizes)

    # Ties in the rank, negative and extreme vectors
    blocks[9].pmv_x, blocks[9].pmv_y = -40, -8
    blocks[10].pmv_x, blocks[10].pmv_y = -40, -8
    blocks[11].pmv_x, blocks[11].pmv_y = -41, -8
    for index, vector in [(17, (-2048, -2047)), (20, (2047, 2047)), (25, (-2047, 2046))]:
        tag = blocks[index].tag
        blocks[index] = make_block(rng, tag, vector=vector, batch_end=blocks[index].batch_end)
    blocks[17].pmv_x, blocks[17].pmv_y = -8192, -8188
    blocks[20].pmv_x, blocks[20].pmv_y = 8191, -8192
    blocks[25].pmv_x, blocks[25].pmv_y = -8192, 8191

    # Column count boundary
    # A zero vector (a macroblock at x = 160 reads columns 156 to 179) starts its
    # window at tile sample 12, so it needs three tile columns. ox = 8 is the widest
    # window on two columns and ox = 9 the narrowest on three.
    for index, vector in [(5, (0, 0)), (33, (12, 0)), (38, (13, -1))]:
        tag = blocks[index].tag
        blocks[index] = make_block(rng, tag, vector=vector, batch_end=blocks[index].batch_end)

    reserved = [2, 13, 30]
    return Case("short_batch", blocks, reserved=reserved)


def random_traffic():
    rng = np.random.default_rng(1111)
    blocks = [make_block(rng, int(rng.integers(1024)), style="mixed",
                         source="near" if rng.random() < 0.7 else "random",
                         pmv="near" if rng.random() < 0.8 else "far")
              for _ in range(48)]
    for mb in blocks:
        mb.batch_end = int(rng.random() < 0.15)
    blocks[-1].batch_end = 1
    return Case("random", blocks, padding_seed=1112)


def source_ahead():
    """The first eight macroblocks are batches of one, so that the bench can
    send their descriptors one result apart while the sources run ahead."""
    rng = np.random.default_rng(1313)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(48)]
    close_batches(blocks, [1] * 8 + [8] * 5)
    return Case("source_ahead", blocks, lambdas=[4, 90])


def reset_release():
    """Two batches of four, so that descriptors 4 to 7 can be held back until
    a LAMBDA write has reached the core."""
    rng = np.random.default_rng(1414)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(8)]
    close_batches(blocks, [4, 4])
    return Case("reset_release", blocks, lambdas=[4, 77])


def source_rate():
    """Batches close at eight descriptors, without batch_end."""
    rng = np.random.default_rng(1515)
    blocks = [make_block(rng, int(rng.integers(1024))) for _ in range(160)]
    return Case("source_rate", blocks)


def source_rate_worst():
    rng = np.random.default_rng(1616)
    blocks = [make_block(rng, int(rng.integers(1024)), "wide", "random", source="random", pmv="far")
              for _ in range(160)]
    return Case("source_rate_worst", blocks, force_raw=True)


BUILDERS = [sustained, virus, core_reset, fabric_reset, backpressure, registers, mbist,
            one_ahead, short_batch, random_traffic, source_ahead, reset_release, source_rate,
            source_rate_worst]


def check_alignments(cases):
    """Every window alignment (ox, oy) must occur in some case."""
    seen = set()
    for case in cases:
        alignments = {fme.window_geometry(mb.mv_x, mb.mv_y)[:2] for mb in case.blocks}
        missing_x = sorted(set(range(fme.TILE_WIDTH)) - {ox for ox, _ in alignments})
        missing_y = sorted(set(range(fme.TILE_HEIGHT)) - {oy for _, oy in alignments})
        print(f"{case.name}: {len(alignments)} of 64 alignments, ox missing {missing_x or 'none'}, "
              f"oy missing {missing_y or 'none'}")
        seen |= alignments
    missing = sorted({(ox, oy) for ox in range(fme.TILE_WIDTH) for oy in range(fme.TILE_HEIGHT)} - seen)
    if missing:
        raise AssertionError(f"no case has the window alignments (ox, oy) {missing}")
    print("all 64 window alignments (ox, oy) occur")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases to tests/cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    args = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    cases = [builder() for builder in BUILDERS]
    for case in cases:
        if args.names and case.name not in args.names:
            continue
        case.write()
    check_alignments(cases)


if __name__ == "__main__":
    main()
