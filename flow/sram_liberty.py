#!/usr/bin/env python3
# SRAM run-time Liberty
"""Write a copy of an SRAM's Liberty view without its power tables.

    sram_liberty.py SOURCE.lib OUTPUT.lib

Sign-off adds the specification's fixed SRAM power to whatever the Liberty
view draws, so the copy keeps the kit's timing and drops every
internal_power group and every leakage figure. The fixed figure is then the
SRAM's whole power.
"""

import re
import sys
from pathlib import Path


def strip_groups(text, name):
    """Remove every group NAME(...) { ... } with its nested braces."""
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    output = []
    position = 0
    removed = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            output.append(text[position:])
            break
        output.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"sram_liberty: unbalanced braces in {name} group")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        position = index
        removed += 1
    return "".join(output), removed


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()

    # Drop power tables and leakage
    text, internal = strip_groups(text, "internal_power")
    text, leakage = strip_groups(text, "leakage_power")
    text, cell_leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)
    if internal == 0:
        raise SystemExit(f"sram_liberty: no internal_power group in {source}")
    if "internal_power" in text or "rise_power" in text:
        raise SystemExit(f"sram_liberty: power tables left in {target}")

    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"sram_liberty: {target.name}: {internal} internal_power, {leakage} leakage_power groups and "
          f"{cell_leakage} cell leakage figures removed")


if __name__ == "__main__":
    main()
