#!/usr/bin/env python3
"""Netlist copy with one scan fault, to see the scan check fail."""

import argparse
import pathlib
import re

FLOP = re.compile(r"^ (SDFH\w+) (\S+) +\(.*?\);", re.M | re.S)


def pin(block, name):
    return re.search(rf"\.{name}\(([^()]*)\)", block)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["si", "se"],
                        help="si: move one SI to the net of a later flop's SI, se: tie one SE low")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--flop", type=int, default=100, help="index of the faulty scan flop")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    flops = [match for match in FLOP.finditer(text) if pin(match.group(0), "SI")]
    victim = flops[arguments.flop]
    block = victim.group(0)

    # Rewire the chosen flop
    if arguments.fault == "si":
        donor = flops[arguments.flop + 100]
        net = pin(donor.group(0), "SI").group(1)
        found = pin(block, "SI")
        print(f"faulty netlist: SI of {victim.group(2)} moved from {found.group(1).strip()} "
              f"to {net.strip()}, the SI net of {donor.group(2)}")
    else:
        net = "1'b0"
        found = pin(block, "SE")
        print(f"faulty netlist: SE of {victim.group(2)} tied low instead of {found.group(1).strip()}")
    block = block[:found.start(1)] + net + block[found.end(1):]

    arguments.output.write_text(text[:victim.start()] + block + text[victim.end():])
    print(f"faulty netlist: wrote {arguments.output}")


if __name__ == "__main__":
    main()
