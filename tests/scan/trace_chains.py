#!/usr/bin/env python3
"""Scan chain trace of a gate-level netlist."""

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}
CLOCK_PORTS = {"core_clk", "fabric_clk"}
RESET_PORTS = {"core_rst_n", "fabric_rst_n"}
HIGH_PORTS = {"test_mode"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Cursor:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SyntaxError(f"expected {expected!r}, found {token!r}")
        self.position += 1
        return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_range(cursor):
    cursor.take("[")
    msb = int(cursor.take())
    lsb = msb
    if cursor.peek() == ":":
        cursor.take(":")
        lsb = int(cursor.take())
    cursor.take("]")
    return msb, lsb


def parse_expression(cursor, module):
    # Expand a connection into single bits, most significant first
    token = cursor.peek()
    if token == "{":
        cursor.take("{")
        bits = []
        while True:
            bits += parse_expression(cursor, module)
            if cursor.peek() == ",":
                cursor.take(",")
                continue
            cursor.take("}")
            return bits
    token = cursor.take()
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "hHdD":
            digits = bin(int(digits, 16 if value[0] in "hH" else 10))[2:]
        return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
    name = identifier(token)
    if cursor.peek() == "[":
        msb, lsb = parse_range(cursor)
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return module.bits(name)


def parse_netlist(path):
    text = COMMENT.sub("", pathlib.Path(path).read_text())
    cursor = Cursor(TOKEN.findall(text))
    modules = {}
    while cursor.peek() is not None:
        cursor.take("module")
        module = Module(identifier(cursor.take()))
        cursor.take("(")
        while cursor.peek() != ")":
            token = cursor.take()
            if token != ",":
                module.ports.append(identifier(token))
        cursor.take(")")
        cursor.take(";")

        # Declarations, assignments and instances
        while cursor.peek() != "endmodule":
            keyword = cursor.take()
            if keyword in DECLARATIONS:
                bus = parse_range(cursor) if cursor.peek() == "[" else None
                while True:
                    name = identifier(cursor.take())
                    if bus is not None:
                        module.ranges[name] = bus
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if cursor.take() == ";":
                        break
            elif keyword == "assign":
                target = parse_expression(cursor, module)
                cursor.take("=")
                source = parse_expression(cursor, module)
                cursor.take(";")
                module.assigns += zip(target, source)
            else:
                name = identifier(cursor.take())
                pins = {}
                cursor.take("(")
                while cursor.peek() != ")":
                    if cursor.peek() == ",":
                        cursor.take(",")
                        continue
                    cursor.take(".")
                    pin = identifier(cursor.take())
                    cursor.take("(")
                    pins[pin] = parse_expression(cursor, module) if cursor.peek() != ")" else []
                    cursor.take(")")
                cursor.take(")")
                cursor.take(";")
                module.instances.append((identifier(keyword), name, pins))
        cursor.take("endmodule")
        modules[module.name] = module
    return modules


class Trace:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.errors = []

        # Merge nets joined by assignments
        self.alias = {}
        for target, source in module.assigns:
            self.alias[self.net(target)] = self.net(source)

        # Index the loads of every net
        self.loads = {}
        for index, (master, _, pins) in enumerate(module.instances):
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    bit = self.block_bit(master, pin, position)
                    self.loads.setdefault(self.net(net), []).append((index, bit))
        self.ports = {}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    self.ports.setdefault(self.net(bit), []).append(bit)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def block_bit(self, master, pin, position):
        if master not in self.blocks or pin not in self.blocks[master].module.ranges:
            return pin
        msb, lsb = self.blocks[master].module.ranges[pin]
        return f"{pin}[{msb - position if msb >= lsb else msb + position}]"

    def pin_net(self, index, pin):
        nets = self.module.instances[index][2].get(pin, [])
        if len(nets) != 1:
            return None
        return self.net(nets[0])

    def block_net(self, index, bit):
        master, _, pins = self.module.instances[index]
        name = bit.split("[")[0]
        for position, net in enumerate(pins.get(name, [])):
            if self.block_bit(master, name, position) == bit:
                return self.net(net)
        return None

    def scan_loads(self, net):
        # Follow buffers to the scan inputs that a net reaches
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, depth = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for bit in self.ports.get(net, []):
                found.append((("port", bit), depth))
            for index, pin in self.loads.get(net, []):
                master = self.module.instances[index][0]
                if master.startswith("SDFH") and pin == "SI":
                    found.append((("flop", index), depth))
                elif master.startswith(("BUF", "HB")) and pin == "A":
                    pending.append((self.pin_net(index, "Y"), depth + 1))
                elif master in self.blocks and pin.startswith("scan_in["):
                    found.append((("block", index, pin), depth))
        return found

    def describe(self, load):
        if load[0] == "port":
            return f"port {load[1]}"
        name = self.module.instances[load[1]][1]
        if load[0] == "flop":
            return f"flop {name}"
        return f"{load[2]} of {name}"

    def follow(self, chain, owner):
        # Walk one chain from scan_in to scan_out
        net = self.net(f"scan_in[{chain}]")
        last = f"scan_in[{chain}]"
        route = []
        flops = 0
        buffers = 0
        while True:
            loads = self.scan_loads(net)
            if not loads:
                self.errors.append(f"chain {chain}: break after {last}")
                return None
            if len(loads) > 1:
                targets = ", ".join(self.describe(load) for load, _ in loads[:4])
                self.errors.append(f"chain {chain}: fork after {last} to {targets}")
                return None
            load, depth = loads[0]
            buffers += depth
            if load[0] == "port":
                if load[1] != f"scan_out[{chain}]":
                    self.errors.append(f"chain {chain}: ends at {load[1]}")
                    return None
                return flops, buffers, route

            # Claim the flop or the block chain for this chain
            if load in owner:
                kind = "loop" if owner[load] == chain else f"shared with chain {owner[load]}"
                self.errors.append(f"chain {chain}: {kind} at {self.describe(load)}")
                return None
            owner[load] = chain
            last = self.describe(load)
            if load[0] == "flop":
                flops += 1
                net = self.pin_net(load[1], "QN")
                if route and isinstance(route[-1], int):
                    route[-1] += 1
                else:
                    route.append(1)
                continue
            index = int(load[2][len("scan_in["):-1])
            block = self.blocks[self.module.instances[load[1]][0]]
            if block.chains.get(index) is None:
                self.errors.append(f"chain {chain}: runs into a broken chain {index} of {block.module.name}")
                return None
            flops += block.chains[index][0]
            buffers += block.chains[index][1]
            route.append(f"{self.module.instances[load[1]][1]} chain {index}")
            net = self.block_net(load[1], f"scan_out[{index}]")
            last = f"scan_out[{index}] of {self.module.instances[load[1]][1]}"

    def run(self, count):
        owner = {}
        self.chains = {}
        for chain in range(count):
            self.chains[chain] = self.follow(chain, owner)
            if self.chains[chain] is not None:
                flops, buffers, route = self.chains[chain]
                parts = [f"{part} flops" if isinstance(part, int) else part for part in route]
                print(f"trace: {self.module.name} chain {chain}: {flops} flops, {buffers} buffers"
                      + (f" ({', '.join(parts)})" if len(parts) > 1 else ""))

        # Flops and block chains that no chain reaches
        spare = []
        for index, (master, name, pins) in enumerate(self.module.instances):
            if master.startswith("SDFH") and ("flop", index) not in owner:
                spare.append(name)
            elif master in self.blocks:
                for bit in self.blocks[master].module.bits("scan_in"):
                    if ("block", index, bit) not in owner:
                        spare.append(f"{name} chain {bit[len('scan_in['):-1]}")
        if spare:
            self.errors.append(f"{len(spare)} scan flops or block chains on no chain, first {', '.join(spare[:4])}")

        # Forks beyond the end of a broken chain
        for index, (master, name, pins) in enumerate(self.module.instances):
            if master.startswith("SDFH") and ("flop", index) not in owner:
                loads = self.scan_loads(self.pin_net(index, "QN"))
                if len(loads) > 1:
                    targets = ", ".join(self.describe(load) for load, _ in loads[:4])
                    self.errors.append(f"fork after flop {name} to {targets}")


def write_bench(trace, directory):
    module = trace.module
    lengths = [trace.chains[chain][0] for chain in sorted(trace.chains)]
    count = len(lengths)

    # Expected lengths and polarity
    with open(directory / "scan_expect.svh", "w") as expect:
        expect.write(f"// Expected chains of {module.name}\n")
        expect.write(f"localparam string LEVEL = \"{module.name}\";\n")
        expect.write(f"localparam int CHAINS = {count};\n")
        expect.write(f"localparam int LENGTHS [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        expect.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(str(length % 2) for length in lengths)}}};\n")

    # Design under test in shift mode
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in CLOCK_PORTS:
            connections.append(f".{port} (clock)")
        elif port in RESET_PORTS or port in HIGH_PORTS:
            connections.append(f".{port} (1'b1)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port} ({port})")
        elif direction == "input":
            connections.append(f".{port} ('0)")
    with open(directory / "scan_dut.sv", "w") as dut:
        dut.write(f"// {module.name} in scan shift\n")
        dut.write("module scan_dut (\n  input  logic clock,\n  input  logic scan_en,\n")
        dut.write(f"  input  logic [{count - 1}:0] scan_in,\n  output logic [{count - 1}:0] scan_out\n);\n\n")
        dut.write(f"  {module.name} dut (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")


def write_cells(modules, directory):
    # Masters without pins anywhere are physical only and get empty models
    masters = {}
    for module in modules.values():
        for master, _, pins in module.instances:
            if master not in modules:
                masters[master] = masters.get(master, False) or any(pins.values())
    (directory / "masters.txt").write_text("".join(f"{name}\n" for name in sorted(masters) if masters[name]))
    with open(directory / "physical.v", "w") as physical:
        physical.write("// Physical-only cells\n")
        for name in sorted(master for master, used in masters.items() if not used):
            physical.write(f"module {name};\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="top module of the netlist")
    parser.add_argument("directory", type=pathlib.Path, help="output folder")
    parser.add_argument("netlists", nargs="+", help="netlist of the level, then those of its blocks")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        print(f"trace: reading {path}")
        modules.update(parse_netlist(path))
    if arguments.level not in modules:
        sys.exit(f"trace: no module {arguments.level} in the netlists")
    blocks = {master for module in modules.values() for master, _, pins in module.instances
              if master not in modules and "scan_in" in pins}
    if blocks:
        sys.exit(f"trace: no netlist given for {', '.join(sorted(blocks))}")

    # Trace the blocks first, then the level itself
    traces = {}
    for name, module in modules.items():
        if name == arguments.level or "scan_in" not in module.ranges:
            continue
        traces[name] = Trace(module, {})
        traces[name].run(len(module.bits("scan_in")))
    top = Trace(modules[arguments.level], traces)
    top.run(len(top.module.bits("scan_in")))

    errors = [f"{trace.module.name} {error}" for trace in [*traces.values(), top] for error in trace.errors]
    for error in errors[:20]:
        print(f"trace: {error}")
    if errors:
        print(f"SCAN FAIL: {len(errors)} trace errors in {arguments.level}")
        sys.exit(1)

    lengths = [chain[0] for chain in top.chains.values()]
    arguments.directory.mkdir(parents=True, exist_ok=True)
    write_bench(top, arguments.directory)
    write_cells(modules, arguments.directory)
    (arguments.directory / "summary.txt").write_text(
        f"{len(lengths)} chains, {min(lengths)} to {max(lengths)} flops\n")
    print(f"trace: {arguments.level} has {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


if __name__ == "__main__":
    main()
