#!/bin/bash
# SLVT share of standard cells
#
# Usage: tests/slvt/run.sh NETLIST...
set -e
cd "$(dirname "$0")/../.."

[ $# -ge 1 ] || { echo "usage: tests/slvt/run.sh NETLIST..."; exit 2; }

# Limit in percent of the standard cells of each netlist
limit=${SLVT_LIMIT:-35}

python3 - "${limit}" "$@" <<'EOF'
import re
import sys
from collections import Counter

limit = float(sys.argv[1])
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
LIBRARY_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")

# Physical-only and tie cells are left out with the macros, because none of them carries
# logic that could take another threshold.
EXCLUDED = {"TAPCELL": "tap cells", "FILLER": "fillers", "DECAP": "decaps", "TIEHI": "tie cells",
            "TIELO": "tie cells"}

verdict = "PASS"
for path in sys.argv[2:]:
    print(f"slvt: counting {path}", flush=True)
    modules = []
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = STATEMENT.match(line)
            if not match or match.group(1) in KEYWORDS:
                if line.lstrip().startswith("module "):
                    modules.append(line.split()[1].split("(")[0])
                continue
            cells[match.group(1)] += 1
    if len(modules) != 1:
        print(f"slvt: {path} holds {len(modules)} modules, a flat netlist has one")
        verdict = "FAIL"
        continue

    # Sort cells by threshold
    counts = Counter()
    excluded = Counter()
    for cell, number in cells.items():
        match = LIBRARY_CELL.match(cell)
        kind = next((kind for prefix, kind in EXCLUDED.items() if cell.startswith(prefix)), None)
        if not match:
            excluded["macros"] += number
        elif kind:
            excluded[kind] += number
        else:
            counts[match.group(2)] += number
    logic = sum(counts.values())
    if logic == 0:
        print(f"slvt: {path} has no standard cells")
        verdict = "FAIL"
        continue
    share = 100.0 * counts["SL"] / logic
    left_out = ", ".join(f"{number} {kind}" for kind, number in sorted(excluded.items())) or "none"
    print(f"slvt: {logic} cells: {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT; left out: {left_out}")
    print(f"slvt: SLVT share {share:.1f}% (limit {limit:g}%)")
    if share > limit:
        print(f"slvt: {path} is above the limit")
        verdict = "FAIL"

print(f"slvt: {verdict}")
sys.exit(verdict != "PASS")
EOF
