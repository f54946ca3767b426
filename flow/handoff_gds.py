#!/usr/bin/env python3
# Hand-off GDS
"""Copy the top's GDS once it is found to hold the routed lane.

    handoff_gds.py TOP.gds LANE.gds OUTPUT.gds

The top's final stage merges the lane's own GDS into the lane cell, which
the top places eight times. A lane that was missing at the merge leaves an
empty cell, so the lane cell of the top is compared with the lane's own top
cell layer by layer, shape counts and placed cells, before the copy is made.
"""

import shutil
import sys
from collections import Counter

import klayout.db as db

TOP = "aloft_fme"
LANE = "fme_lane"
LANES = 8


def contents(layout, cell):
    """Shape count of each layer and count of each placed cell."""
    shapes = Counter()
    for layer in layout.layer_indexes():
        count = cell.shapes(layer).size()
        if count:
            info = layout.get_info(layer)
            shapes[(info.layer, info.datatype)] = count
    placed = Counter()
    for instance in cell.each_inst():
        placed[instance.cell.name] += instance.size()
    return shapes, placed


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    top_file, lane_file, output = sys.argv[1:]

    # Read both streams
    print(f"handoff_gds: reading {top_file}")
    top_layout = db.Layout()
    top_layout.read(top_file)
    print(f"handoff_gds: reading {lane_file}")
    lane_layout = db.Layout()
    lane_layout.read(lane_file)
    top = top_layout.top_cell()
    routed = lane_layout.top_cell()
    if top.name != TOP or routed.name != LANE:
        raise SystemExit(f"handoff_gds: FAIL, the top cells are {top.name} and {routed.name}, not {TOP} and {LANE}")
    merged = top_layout.cell(LANE)
    if merged is None:
        raise SystemExit(f"handoff_gds: FAIL, {top_file} has no {LANE} cell")

    # Count the placed lanes
    placed = sum(instance.size() for instance in top.each_inst() if instance.cell.name == LANE)
    if placed != LANES:
        raise SystemExit(f"handoff_gds: FAIL, {placed} {LANE} instances in {TOP} instead of {LANES}")

    # Compare the merged lane with the routed one
    merged_shapes, merged_placed = contents(top_layout, merged)
    routed_shapes, routed_placed = contents(lane_layout, routed)
    if not routed_shapes or not routed_placed:
        raise SystemExit(f"handoff_gds: FAIL, {lane_file} holds an empty {LANE}")
    for label, found, expected in (("shapes", merged_shapes, routed_shapes),
                                   ("placed cells", merged_placed, routed_placed)):
        if found != expected:
            differ = sorted(key for key in set(found) | set(expected) if found[key] != expected[key])
            raise SystemExit(f"handoff_gds: FAIL, {LANE} in {top_file} differs from {lane_file} "
                             f"in {label} of {len(differ)} kinds, first {differ[:5]}")
    print(f"handoff_gds: {placed} lanes, each with {sum(routed_shapes.values())} shapes on "
          f"{len(routed_shapes)} layers and {sum(routed_placed.values())} placed cells, as routed")

    shutil.copyfile(top_file, output)
    print(f"handoff_gds: {output} written")


if __name__ == "__main__":
    main()
