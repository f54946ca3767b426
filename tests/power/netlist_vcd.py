#!/usr/bin/env python3
"""Map an RTL activity dump onto netlist pins."""

import argparse
import re
import sys
from collections import defaultdict

YOSYS_REGISTER = re.compile(r"^(.*)\$_[A-Z0-9]+(?:_[A-Z0-9]+)?_$")
INDEXED = re.compile(r"^(.*?)((?:\[\d+\])*)$")
RANGE = re.compile(r"^\[(\d+)(?::(\d+))?\]$")
# QN holds the inverse of the RTL register, because the flops are mapped with the
# data uncomplemented.
OUTPUT_PINS = {"QN": 1, "Q": 0}


def log(message):
    print(f"netlist_vcd: {message}", flush=True)


def split_name(name):
    """Return the base name and its indices, for example rows[2][9] -> (rows, [2, 9])."""
    match = INDEXED.match(name)
    if not match:
        return name, []
    return match.group(1), [int(index) for index in re.findall(r"\[(\d+)\]", match.group(2))]


def read_netlist(path):
    """Return the module's ports and its instances as (cell, name, connected pins)."""
    ports = []
    instances = []
    statement = ""
    with open(path) as netlist:
        for line in netlist:
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            words = text.split(None, 2)
            if not words or words[0] in ("module", "endmodule", "wire", "assign"):
                continue

            # Port declarations
            if words[0] in ("input", "output", "inout"):
                match = re.match(r"^\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", text)
                msb, lsb, port = match.groups()
                if msb is None:
                    ports.append(port)
                else:
                    low, high = sorted((int(msb), int(lsb)))
                    ports.extend(f"{port}[{bit}]" for bit in range(low, high + 1))
                continue

            # Cell instances
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\);$", text, re.S)
            if not match:
                continue
            cell, name, body = match.groups()
            name = name[1:] if name.startswith("\\") else name
            pins = [pin for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body) if net.strip()]
            instances.append((cell, name, pins))
    return ports, instances


class Dump:
    """Header of a VCD, limited to the variables under one scope."""

    def __init__(self, path, scope):
        self.path = path
        self.scope = scope.split(".")
        self.vars = {}
        self.arrays = defaultdict(dict)
        self.header_lines = 0
        self.timescale = "1ps"
        self.read_header()

    def read_header(self):
        stack = []
        with open(self.path) as dump:
            tokens = []
            for line in dump:
                self.header_lines += 1
                tokens.extend(line.split())
                if "$end" not in tokens:
                    continue
                if tokens[0] == "$enddefinitions":
                    return
                if tokens[0] == "$scope":
                    stack.append(tokens[2])
                elif tokens[0] == "$upscope":
                    stack.pop()
                elif tokens[0] == "$timescale":
                    self.timescale = "".join(tokens[1:-1])
                elif tokens[0] == "$var" and stack[: len(self.scope)] == self.scope:
                    self.add_var(stack[len(self.scope):], tokens)
                tokens = []
        sys.exit(f"netlist_vcd: {self.path} has no $enddefinitions")

    def add_var(self, scopes, tokens):
        width = int(tokens[2])
        code = tokens[3]
        name = tokens[4]
        msb = lsb = None
        if len(tokens) > 6:
            match = RANGE.match(tokens[5])
            if match:
                msb = int(match.group(1))
                lsb = int(match.group(2)) if match.group(2) is not None else msb
        if msb is None:
            msb, lsb = width - 1, 0
        base, indices = split_name(name)
        scope = ".".join(scopes + [base])
        if indices:
            self.arrays[scope][tuple(indices)] = (code, width, msb, lsb)
        else:
            self.vars[scope] = (code, width, msb, lsb)

    def vector_bit(self, scope, index):
        """Position of a declared bit in a plain vector, as (code, position from the LSB)."""
        if scope not in self.vars:
            return None
        code, width, msb, lsb = self.vars[scope]
        if index is None:
            return (code, 0) if width == 1 else None
        position = index - lsb if msb >= lsb else lsb - index
        if 0 <= position < width:
            return code, position
        return None


def map_array_bits(dump, registers):
    """Map netlist names base[word][bit] of Yosys memories onto RTL array elements.

    Yosys packs the inner dimensions of an array into one memory word with the first
    element at the MSB, and may widen the memory so that one netlist word holds several
    RTL words with the first at the LSB. The widening factor follows from the netlist.
    """
    found = {}
    by_array = defaultdict(list)
    for key, (scope, indices) in registers.items():
        if scope in dump.arrays and len(indices) == 2:
            by_array[scope].append((key, indices))
    for scope, members in by_array.items():
        elements = dump.arrays[scope]
        words = sorted({index[0] for index in elements})
        inner = sorted({index[1:] for index in elements})
        element_width = next(iter(elements.values()))[1]
        word_width = element_width * len(inner)
        netlist_width = max(bit for _, (_, bit) in members) + 1
        factor = max(1, -(-netlist_width // word_width))
        for key, (netlist_word, netlist_bit) in members:
            word = words[0] + netlist_word * factor + netlist_bit // word_width
            bit_in_word = netlist_bit % word_width
            element = inner[len(inner) - 1 - bit_in_word // element_width]
            entry = elements.get((word,) + element)
            if entry is None:
                continue
            found[key] = (entry[0], bit_in_word % element_width)
    return found


def build_targets(dump, ports, instances):
    """Return {netlist pin path: (code, bit position, inverted)} and the register counts."""
    targets = {}

    # Ports of the level
    for port in ports:
        base, indices = split_name(port)
        hit = dump.vector_bit(base, indices[0] if indices else None)
        if hit:
            targets[port] = hit + (0,)

    # Registers named after the RTL, and other cells by instance path and pin
    registers = {}
    register_pins = {}
    for cell, name, pins in instances:
        match = YOSYS_REGISTER.match(name)
        if match:
            output = next((pin for pin in OUTPUT_PINS if pin in pins), None)
            if output is None:
                continue
            path = match.group(1).replace("/", ".")
            base, indices = split_name(path)
            registers[name] = (base, indices)
            register_pins[name] = f"{name}/{output}"
            continue
        scope = name.replace("/", ".")
        for pin in pins:
            base, indices = split_name(pin)
            hit = dump.vector_bit(f"{scope}.{base}", indices[0] if indices else None)
            if hit:
                targets[f"{name}/{pin}"] = hit + (0,)

    # Registers wider in the netlist than in the RTL were re-encoded (state machines)
    recoded = set()
    for name, (base, indices) in registers.items():
        if len(indices) == 1 and base in dump.vars and dump.vector_bit(base, indices[0]) is None:
            recoded.add(base)
    if recoded:
        log(f"left out as re-encoded: {' '.join(sorted(recoded))}")

    array_hits = map_array_bits(dump, registers)
    mapped = 0
    for name, (base, indices) in registers.items():
        hit = None
        if base in recoded:
            continue
        if not indices:
            hit = dump.vector_bit(base, None)
        elif len(indices) == 1:
            hit = dump.vector_bit(base, indices[0])
            if hit is None and base in dump.arrays:
                entry = dump.arrays[base].get((indices[0],))
                if entry and entry[1] == 1:
                    hit = (entry[0], 0)
        else:
            hit = array_hits.get(name)
        if hit:
            output = register_pins[name]
            targets[output] = hit + (OUTPUT_PINS[output.rsplit("/", 1)[1]],)
            mapped += 1
    return targets, len(registers), mapped, sorted(set(registers) - {
        pin.rsplit("/", 1)[0] for pin in targets})


def vcd_code(number):
    """Short printable identifier for the output dump."""
    characters = []
    number += 1
    while number:
        number, digit = divmod(number - 1, 94)
        characters.append(chr(33 + digit))
    return "".join(characters)


def write_dump(dump, targets, output, scope):
    """Copy the value changes of every mapped bit into a dump of one-bit netlist pins."""
    by_code = defaultdict(lambda: defaultdict(list))
    names = sorted(targets)
    for number, pin in enumerate(names):
        code, position, inverted = targets[pin]
        by_code[code][position].append((vcd_code(number), inverted))

    values = {}
    first_time = None
    changes = 0
    with open(dump.path) as source, open(output, "w") as sink:
        # Header with one scope level per part of the annotation scope
        sink.write(f"$timescale {dump.timescale} $end\n")
        for part in scope.split("."):
            sink.write(f"$scope module {part} $end\n")
        for number, pin in enumerate(names):
            sink.write(f"$var wire 1 {vcd_code(number)} {pin} $end\n")
        for _ in scope.split("."):
            sink.write("$upscope $end\n")
        sink.write("$enddefinitions $end\n")

        for _ in range(dump.header_lines):
            next(source)
        pending = []
        time = None
        for line in source:
            line = line.strip()
            if not line or line[0] == "$":
                continue

            # Time step, written when it carries changes and always at both ends
            if line[0] == "#":
                if time is not None and (pending or time == first_time):
                    sink.write(f"#{time}\n")
                    sink.writelines(pending)
                    pending = []
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                continue

            if line[0] in "bB":
                text, code = line[1:].split()
            else:
                text, code = line[0], line[1:]
            bits = by_code.get(code)
            if bits is None:
                continue
            value = int(text.replace("x", "0").replace("z", "0"), 2)
            old = values.get(code)
            values[code] = value
            if old is None:
                for position, outs in bits.items():
                    bit = (value >> position) & 1
                    pending.extend(f"{bit ^ inverted}{out}\n" for out, inverted in outs)
                continue
            difference = old ^ value
            while difference:
                low = difference & -difference
                outs = bits.get(low.bit_length() - 1)
                if outs:
                    bit = 1 if value & low else 0
                    pending.extend(f"{bit ^ inverted}{out}\n" for out, inverted in outs)
                    changes += len(outs)
                difference ^= low
        sink.write(f"#{time}\n")
        sink.writelines(pending)
    return first_time, time, changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True, help="RTL dump")
    parser.add_argument("--scope", required=True, help="instance of the level in the dump")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the level")
    parser.add_argument("--output", required=True, help="dump of netlist pins")
    parser.add_argument("--unmapped", help="list of registers without activity")
    args = parser.parse_args()

    log(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    log(f"{len(ports)} port bits, {len(instances)} instances")

    log(f"reading the header of {args.vcd} below {args.scope}")
    dump = Dump(args.vcd, args.scope)
    log(f"{len(dump.vars)} vectors and {sum(map(len, dump.arrays.values()))} array elements")

    targets, registers, mapped, unmapped = build_targets(dump, ports, instances)
    share = 100.0 * mapped / registers if registers else 0.0
    log(f"{mapped} of {registers} RTL-named registers found in the dump ({share:.1f}%), "
        f"{len(targets)} pins in all")
    if args.unmapped:
        with open(args.unmapped, "w") as listing:
            listing.writelines(name + "\n" for name in unmapped)

    log(f"writing {args.output}")
    first_time, last_time, changes = write_dump(dump, targets, args.output, args.scope)
    log(f"window {first_time} to {last_time} ({dump.timescale} units), {changes} pin toggles")


if __name__ == "__main__":
    main()
