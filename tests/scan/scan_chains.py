import argparse
import re
import sys
from collections import defaultdict

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
SPARE = re.compile(r"spare_[a-z]+\d*_\d+_\d+")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP = re.compile(r"sg13g2_dllrq")
PARTITION = "rop_partition"
CHAINS = 8


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


# NETLIST READING
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].split()[0]
    return name


def split_top_level(text, separator):
    parts = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == separator:
            parts.append("".join(current))
            current = []
            continue
        current.append(character)
    parts.append("".join(current))
    return parts


def connections(text):
    found = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return found
        opening = text.find("(", start)
        pin = text[start + 1:opening].strip()
        depth = 1
        index = opening + 1
        escaped = False
        while depth:
            character = text[index]
            if escaped:
                if character.isspace():
                    escaped = False
            elif character == "\\":
                escaped = True
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        found.append((pin, text[opening + 1:index - 1].strip()))
        position = index


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.outputs = set()
        self.cells = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.aliases = defaultdict(list)

    def bits(self, port):
        width = self.widths[port]
        if width == 1:
            return [port]
        return [f"{port}[{bit}]" for bit in range(width)]


def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        body = match.group(2)
        for statement in split_top_level(body, ";")[1:]:
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                width = 1
                if declaration.group(2):
                    width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
                for name in split_top_level(declaration.group(5), ","):
                    name = clean(name)
                    if declaration.group(1) in ("input", "output", "inout"):
                        module.widths[name] = width
                    if declaration.group(1) == "output":
                        module.outputs.update(module.bits(name))
                continue
            assignment = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement)
            if assignment:
                target = clean(assignment.group(1))
                source = clean(assignment.group(2))
                module.aliases[source].append(target)
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
            if not instance:
                continue
            cell = instance.group(1)
            name = clean(instance.group(2))
            module.cells[name] = cell
            for pin, expression in connections(instance.group(3)):
                if expression.startswith("{"):
                    items = split_top_level(expression.strip("{} "), ",")
                    for index, item in enumerate(items):
                        module.pins[name][f"{pin}[{len(items) - 1 - index}]"] = clean(item)
                elif expression:
                    module.pins[name][pin] = clean(expression)
        for name, pins in module.pins.items():
            for pin, net in pins.items():
                module.loads[net].append((name, pin))
        modules[module.name] = module
    return modules


# CHAIN TRACING
# From a net, through buffers, inverters and assignments, to every chain element that it feeds. A
# link must lead to exactly one: the next scan flop, a lockup latch, a partition's scan input or a
# scan output port.
def next_elements(module, net):
    targets = []
    seen = set()
    frontier = [(net, 0)]
    while frontier:
        current, parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in module.outputs and current.startswith("scan_out["):
            targets.append(("port", current, None, parity))
        for alias in module.aliases.get(current, []):
            frontier.append((alias, parity))
        for instance, pin in module.loads.get(current, []):
            cell = module.cells[instance]
            pins = module.pins[instance]
            if BUFFER.match(cell) and pin == "A":
                frontier.append((pins.get("X"), parity))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((pins.get("Y"), parity ^ 1))
            elif SCAN_FLOP.match(cell) and pin == "SCD":
                targets.append(("flop", instance, None, parity))
            elif LOCKUP.match(cell) and pin == "D":
                targets.append(("latch", instance, None, parity))
            elif cell == PARTITION and pin.startswith("scan_in["):
                targets.append(("partition", instance, pin, parity))
    return targets


def walk(module, start, end_port, partition, prefix, visited):
    flops = 0
    latches = 0
    parity = 0
    net = start
    limit = 4 * len(module.cells) + 8
    for _ in range(limit):
        targets = next_elements(module, net)
        if len(targets) != 1:
            where = f"{prefix}{net}" if prefix else net
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in targets) or "nothing"
            fail(f"the chain from {prefix}{start} splits or ends at net {where}: it feeds {names}")
        kind, name, pin, flip = targets[0]
        parity ^= flip
        if kind == "port":
            if name != end_port:
                fail(f"the chain from {prefix}{start} ends at {prefix}{name}, not {prefix}{end_port}")
            return flops, latches, parity
        if kind == "partition":
            if partition is None:
                fail(f"a partition instance {name} inside a partition")
            bit = pin[len("scan_in"):]
            inner = walk(partition, f"scan_in{bit}", f"scan_out{bit}", None, f"{name}/", visited)
            flops += inner[0]
            latches += inner[1]
            parity ^= inner[2]
            net = module.pins[name].get(f"scan_out{bit}")
            continue
        key = prefix + name
        if key in visited:
            fail(f"{key} is on two chains or twice on one")
        visited.add(key)
        if kind == "flop":
            flops += 1
        else:
            latches += 1
        net = module.pins[name].get("Q")
    fail(f"the chain from {prefix}{start} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--package", required=True)
    arguments = parser.parse_args()

    top_modules = read_modules(arguments.top)
    partition_modules = read_modules(arguments.partition)
    if "rop_top" not in top_modules:
        fail(f"no module rop_top in {arguments.top}")
    if PARTITION not in partition_modules:
        fail(f"no module {PARTITION} in {arguments.partition}")
    top = top_modules["rop_top"]
    partition = partition_modules[PARTITION]
    instances = sorted(name for name, cell in top.cells.items() if cell == PARTITION)
    if len(instances) != 4:
        fail(f"the top holds {len(instances)} partition instances, not 4")

    # CHAINS
    visited = set()
    chains = []
    for chain in range(CHAINS):
        chains.append(walk(top, f"scan_in[{chain}]", f"scan_out[{chain}]", partition, "", visited))

    # COVERAGE
    # Every scan flop and lockup latch of the top and of each instance is on exactly one chain.
    # Spare flops are no part of the design until an ECO wires them, so they stay out of the chains.
    expected = {name for name, cell in top.cells.items()
                if (SCAN_FLOP.match(cell) or LOCKUP.match(cell)) and not SPARE.fullmatch(name)}
    inner = [name for name, cell in partition.cells.items()
             if (SCAN_FLOP.match(cell) or LOCKUP.match(cell)) and not SPARE.fullmatch(name)]
    spares = sum(1 for name, cell in top.cells.items() if SCAN_FLOP.match(cell) and SPARE.fullmatch(name))
    spares += len(instances) * sum(1 for name, cell in partition.cells.items()
                                   if SCAN_FLOP.match(cell) and SPARE.fullmatch(name))
    print(f"{spares} spare scan flops left out of the chains")
    for instance in instances:
        expected.update(f"{instance}/{name}" for name in inner)
    missed = sorted(expected - visited)
    if missed:
        fail(f"{len(missed)} scan cells are on no chain (first {missed[0]})")

    # PACKAGE FOR THE BENCH
    lengths = ", ".join(str(flops) for flops, _, _ in chains)
    latches = ", ".join(str(count) for _, count, _ in chains)
    inverted = ", ".join(f"1'b{parity}" for _, _, parity in chains)
    with open(arguments.package, "w") as package:
        package.write("`timescale 1ns/1ps\n\n")
        package.write("package rop_scan_chains;\n")
        package.write(f"  localparam int CHAINS = {CHAINS};\n")
        package.write(f"  localparam int FLOPS [CHAINS] = '{{{lengths}}};\n")
        package.write(f"  localparam int LATCHES [CHAINS] = '{{{latches}}};\n")
        package.write(f"  localparam bit INVERTED [CHAINS] = '{{{inverted}}};\n")
        package.write("endpackage\n")
    total_flops = sum(flops for flops, _, _ in chains)
    total_latches = sum(count for _, count, _ in chains)
    print(f"SCAN CHAINS: {CHAINS} chains of {lengths} flops and {latches} lockup latches, "
          f"{total_flops} flops and {total_latches} latches over the top and {len(instances)} instances")


main()
