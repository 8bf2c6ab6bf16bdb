#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def fail(message):
    sys.exit(f"scan_chains: {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.outputs = set()
        self.inputs = set()
        self.ranges = {}
        self.instances = {}
        self.driver = {}

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


# NETLIST
class Reader:
    def __init__(self, text):
        self.items = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0

    def next(self):
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return self.items[self.position]

    def expect(self, token, where):
        if self.next() != token:
            fail(f"'{token}' expected in {where}")

    def bits(self):
        """One expression as bit names, the most significant first."""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.bits())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    fail(f"concatenation holds '{token}'")
        if "'" in token:
            return [f"constant {token}"]
        if self.peek() == "[":
            self.next()
            index = self.next()
            self.expect("]", f"the select of {token}")
            return [f"{token}[{index}]"]
        return [token]


def parse(path):
    modules = {}
    reader = Reader(Path(path).read_text())
    module = None
    while reader.position < len(reader.items):
        token = reader.next()
        if token == "module":
            module = Module(reader.next())
            modules[module.name] = module
            while reader.next() != ";":
                pass
        elif token == "endmodule":
            module = None
        elif module is None:
            continue
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if reader.peek() == "[":
                reader.next()
                high = int(reader.next())
                reader.expect(":", "a range")
                low = int(reader.next())
                reader.expect("]", "a range")
                width = (high, low)
            while True:
                name = reader.next()
                if width is not None:
                    module.ranges[name] = width
                if token == "output":
                    module.outputs.add(name)
                elif token == "input":
                    module.inputs.add(name)
                if reader.next() == ";":
                    break
        elif token == "assign":
            target = reader.bits()
            reader.expect("=", f"an assign of {module.name}")
            source = reader.bits()
            reader.expect(";", f"an assign of {module.name}")
            for left, right in zip(target, source):
                module.driver[left] = ("assign", right)
        else:
            instance = Instance(token, reader.next())
            reader.expect("(", instance.name)
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.next()
                reader.expect(".", instance.name)
                pin = reader.next()
                reader.expect("(", f"{instance.name}.{pin}")
                instance.pins[pin] = [] if reader.peek() == ")" else reader.bits()
                reader.expect(")", f"{instance.name}.{pin}")
            reader.next()
            reader.expect(";", instance.name)
            module.instances[instance.name] = instance
    return modules


def link(modules):
    for module in modules.values():
        for instance in module.instances.values():
            block = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if block is not None:
                    if pin not in block.outputs:
                        continue
                    names = block.port_bits(pin)
                    if len(names) != len(bits):
                        fail(f"{instance.name}.{pin} has {len(bits)} bits for {len(names)}")
                    for name, bit in zip(names, bits):
                        module.driver[bit] = (instance, name)
                elif pin in CELL_OUTPUTS:
                    for bit in bits:
                        module.driver[bit] = (instance, pin)


def pin_bit(modules, instance, name):
    """The net on one bit of a pin, named as in the block, such as scan_in[3]."""
    block = modules[instance.cell]
    port = name.split("[")[0]
    return instance.pins[port][block.port_bits(port).index(name)]


# CHAINS
def trace(modules, module, net, names=None, prefix=""):
    """Walks from a scan output back to a scan input, counting scan cells and inversions."""
    cells = 0
    inversions = 0
    seen = set()
    while net not in module.inputs and not re.fullmatch(r"scan_in\[\d+\]", net):
        if net in seen:
            fail(f"{module.name}: loop at {net}")
        seen.add(net)
        found = module.driver.get(net)
        if found is None:
            return None, f"{net} has no driver", None
        instance, pin = found
        if instance == "assign":
            net = pin
            continue
        cell = instance.cell
        if cell in modules and pin.startswith("scan_out["):
            inner = trace(modules, modules[cell], pin, names, f"{prefix}{instance.name}/")
            if inner[0] is None:
                return inner
            cells += inner[0]
            inversions += inner[1]
            net = pin_bit(modules, instance, inner[2])
        elif re.match(r"(BUF|HB)", cell):
            net = instance.pins["A"][0]
        elif re.match(r"(INV|CKINV)", cell):
            inversions += 1
            net = instance.pins["A"][0]
        elif re.match(r"SDF[HL]", cell) and pin == "QN":
            # The scan cells have only QN, so each cell passes its bit on inverted.
            cells += 1
            inversions += 1
            if names is not None:
                names.append(prefix + instance.name)
            net = instance.pins["SI"][0]
        else:
            return None, f"{net} is driven by {cell} {instance.name}.{pin}", None
    return cells, inversions, net


def read_report(path):
    chains = []
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 5 or not fields[0].isdigit():
            fail(f"{path}: line not read: {line}")
        chains.append((int(fields[0]), int(fields[1]), int(fields[2])))
    if not chains:
        fail(f"{path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="chains.rpt of the top module")
    parser.add_argument("--part-chains", help="chains.rpt of the partition, where the top holds partitions")
    parser.add_argument("--part-count", type=int, default=0)
    parser.add_argument("--include", required=True)
    parser.add_argument("--cells", help="listing of every chain's cells from scan_in to scan_out")
    args = parser.parse_args()

    modules = {}
    for path in args.netlist:
        modules.update(parse(path))
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(args.netlist)}")
    link(modules)

    # Chain i of partition p is on pin CHAINS p + i and shifts with phase p / 2.
    chains = []
    if args.part_chains:
        inner = read_report(args.part_chains)
        for partition in range(args.part_count):
            for index, _, length in inner:
                chains.append((len(inner) * partition + index, partition // 2, length))
    chains += read_report(args.chains)

    top = modules[args.top]
    rows = []
    listing = []
    for port, phase, length in sorted(chains):
        names = []
        cells, inversions, start = trace(modules, top, f"scan_out[{port}]", names)
        if cells is None:
            fail(f"chain at scan_out[{port}] cannot be traced: {inversions}")
        if start != f"scan_in[{port}]":
            print(f"chain {port}: scan_out[{port}] is fed from {start}")
        print(f"chain {port}: phase {phase}, {length} cells in the report, {cells} traced, {inversions} inversions")
        rows.append((port, phase, length, inversions % 2))
        listing += [f"{port} {position} {name}" for position, name in enumerate(reversed(names), 1)]

    lines = [f"// Written by tb/gate/scan_chains.py from {' '.join(args.netlist)}"]
    lines.append(f"localparam int CHAIN_COUNT = {len(rows)};")
    for name, column in (("CHAIN_PORT", 0), ("CHAIN_PHASE", 1), ("CHAIN_LENGTH", 2), ("CHAIN_INVERTS", 3)):
        values = ", ".join(str(row[column]) for row in rows)
        lines.append(f"localparam int {name} [CHAIN_COUNT] = '{{{values}}};")
    Path(args.include).write_text("\n".join(lines) + "\n")
    if args.cells:
        Path(args.cells).write_text("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
