#!/usr/bin/env python3
"""Instance power by group and unit.

    scripts/power_breakdown.py --netlist N.v --power instances.tsv --output breakdown.tsv [--label NAME]
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|CLKBUF|HB)")
GATE_CELL = re.compile(r"^ICG")
MACRO_CELL = re.compile(r"^fakeram")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
GROUPS = ["flops", "clock_gates", "tree_buffers", "other_logic", "macros"]


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        if pins:
            instances[clean(name)] = (cell, pins)
    if not instances:
        sys.exit(f"power_breakdown: no instances in {path}")
    return instances


def named_unit(name):
    """The unit of an RTL-named instance, or None for a generated name."""
    name = name.replace("\\", "")
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0].startswith("u_packetizer"):
        return ".".join(parts[:2]) if parts[1].startswith("u_") and len(parts) > 2 else parts[0]
    return parts[0]


def read_power(path):
    """Return {instance: power in W}; the first line is a header."""
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if len(header) < 2:
            sys.exit(f"power_breakdown: {path} has no header")
        column = len(header) - 1
        for key in ("power_w", "total_w", "total"):
            if key in header:
                column = header.index(key)
                break
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) <= column:
                continue
            try:
                power[fields[0].replace("\\", "")] = float(fields[column])
            except ValueError:
                sys.exit(f"power_breakdown: cannot read line {line.strip()!r} of {path}")
    if not power:
        sys.exit(f"power_breakdown: no instance rows in {path}")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--label", default="")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    power = read_power(arguments.power)

    # Loads of each net, and the driver of each net
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or (MACRO_CELL.match(cell) and pin.startswith("r") and "out" in pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # Clock nets: walk back from every flop, gate and macro clock pin through buffers and inverters
    tree = {}
    for name, (cell, pins) in instances.items():
        clock_pin = "CLK" if (FLOP_CELL.match(cell) or GATE_CELL.match(cell)) else ("clk" if MACRO_CELL.match(cell) else None)
        if clock_pin is None or clock_pin not in pins:
            continue
        net = pins[clock_pin]
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None or not BUFFER_CELL.match(instances[driver][0]):
                break
            tree.setdefault(driver, set())
            net = instances[driver][1].get("A")

    # Units of named instances
    unit = {}
    for name, (cell, pins) in instances.items():
        if FLOP_CELL.match(cell) or GATE_CELL.match(cell) or MACRO_CELL.match(cell):
            unit[name] = named_unit(name) or "top"

    # Give other cells the unit of most of their loads, so that a cone counts with the register it feeds
    sys.setrecursionlimit(100000)
    visiting = set()

    def unit_of(name):
        if name in unit:
            return unit[name]
        if name in visiting:
            return None
        visiting.add(name)
        cell, pins = instances[name]
        votes = collections.Counter()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            if not loads.get(net):
                votes["ports"] += 1
            for load, load_pin in loads.get(net, []):
                load_unit = unit_of(load)
                if load_unit:
                    votes[load_unit] += 1
        visiting.discard(name)
        result = votes.most_common(1)[0][0] if votes else "ports"
        unit[name] = result
        return result

    table = collections.defaultdict(float)
    counts = collections.Counter()
    unmatched = 0
    for name, watts in power.items():
        if name not in instances:
            if watts != 0.0:
                unmatched += 1
            continue
        cell = instances[name][0]
        if MACRO_CELL.match(cell):
            group = "macros"
        elif FLOP_CELL.match(cell):
            group = "flops"
        elif GATE_CELL.match(cell):
            group = "clock_gates"
        elif name in tree:
            group = "tree_buffers"
        else:
            group = "other_logic"
        table[(group, unit_of(name))] += watts
        counts[(group, unit_of(name))] += 1
    if unmatched:
        sys.exit(f"power_breakdown: {unmatched} instances with power are not in {arguments.netlist}")

    label = arguments.label
    with open(arguments.output, "w") as output:
        output.write(f"# generated by scripts/power_breakdown.py from {arguments.power} and {arguments.netlist}\n")
        output.write("label\tgroup\tunit\tinstances\tpower_mw\n")
        for (group, name), watts in sorted(table.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1])):
            output.write(f"{label}\t{group}\t{name}\t{counts[(group, name)]}\t{1000.0 * watts:.4f}\n")
    totals = collections.defaultdict(float)
    for (group, name), watts in table.items():
        totals[group] += watts
    cells = sum(totals[group] for group in GROUPS if group != "macros")
    summary = ", ".join(f"{group} {1000.0 * totals[group]:.3f}" for group in GROUPS)
    print(f"power_breakdown{(' ' + label) if label else ''}: standard cells {1000.0 * cells:.3f} mW ({summary} mW)")


if __name__ == "__main__":
    main()
