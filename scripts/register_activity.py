#!/usr/bin/env python3
"""Register clock and activity report.

    scripts/register_activity.py --netlist N.v --registers registers.tsv \
        --activity workload.activity --period-ns 1.111 --output report.tsv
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
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def clean(name):
    """Drop the escape of a netlist name and the space that ends it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} of the flat netlist."""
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
        sys.exit(f"register_activity: no instances in {path}")
    return instances


def clock_roots(instances):
    """Return {flop instance: root}, walking each clock net back through buffers and inverters."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        if BUFFER_CELL.match(cell) and "Y" in pins:
            drivers[pins["Y"]] = ("buffer", pins.get("A"))
        elif GATE_CELL.match(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = ("gate", name)
    roots = {}
    for name, (cell, pins) in instances.items():
        if not FLOP_CELL.match(cell) or "CLK" not in pins:
            continue
        net = pins["CLK"]
        for _ in range(64):
            kind, source = drivers.get(net, ("port", net))
            if kind == "buffer":
                net = source
                continue
            roots[name] = source
            break
        else:
            sys.exit(f"register_activity: the clock of {name} does not end within 64 buffers")
    return roots


def read_registers(path):
    """Return {flop instance: (register bit, feedback)} from the synthesis register table."""
    registers = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or fields[1] != "kept":
                continue
            source, instance = fields[0], fields[2]
            kind = instance.rsplit("$_", 1)[-1] if "$_" in instance else ""
            registers[instance] = (source, "E" in kind.split("_")[0])
    if not registers:
        sys.exit(f"register_activity: no kept registers in {path}")
    return registers


def read_activity(path):
    """Return the duration in ps and {signal: (density per ps, share at 1)}."""
    duration = None
    activity = {}
    with open(path) as table:
        for line in table:
            if line.startswith("# duration_ps"):
                duration = float(line.split()[2])
                continue
            if line.startswith("#"):
                continue
            name, density, duty = line.rstrip("\n").split("\t")
            activity[name] = (float(density), float(duty))
    if duration is None or not activity:
        sys.exit(f"register_activity: {path} has no duration or no signals")
    return duration, activity


def unit_of(name):
    """Name the unit of a register: its top instance, with the packetizer's own unit below it."""
    parts = name.split(".")
    if parts[0].startswith("u_packetizer") and len(parts) > 2:
        return ".".join(parts[:2]) if parts[1].startswith("u_") else parts[0]
    return parts[0] if len(parts) > 1 else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist)
    roots = clock_roots(instances)
    registers = read_registers(arguments.registers)
    duration, activity = read_activity(arguments.activity)
    period_ps = 1000.0 * arguments.period_ns

    # Gather the flops of each register, named as the netlist keeps them
    grouped = collections.OrderedDict()
    missing = 0
    for flop, root in sorted(roots.items()):
        if flop not in registers:
            missing += 1
            continue
        source, feedback = registers[flop]
        match = BIT.match(source)
        register = match.group(1) if match else source
        entry = grouped.setdefault(register, {"bits": [], "roots": set(), "feedback": feedback})
        entry["bits"].append(source)
        entry["roots"].add(root)
        entry["feedback"] = entry["feedback"] and feedback
    if len(grouped) == 0:
        sys.exit("register_activity: no flop of the netlist is in the register table")

    unmatched = 0
    classes = collections.Counter()
    with open(arguments.output, "w") as output:
        output.write("# generated by scripts/register_activity.py from " + arguments.netlist + ", " +
                     arguments.registers + " and " + arguments.activity + "\n")
        output.write("register\tunit\tbits\troot\tfeedback\tenable_duty\ttoggles_mean\ttoggles_max\n")
        for register, entry in grouped.items():
            root = ",".join(sorted(entry["roots"]))
            gated = any(r in instances for r in entry["roots"])
            duty = 1.0
            if gated:
                duties = []
                for gate in entry["roots"]:
                    enable = gate.rsplit(".", 1)[0] + ".enable" if gate.endswith(".u_icg") else gate + ".ENA"
                    if enable not in activity:
                        enable = gate + ".ENA"
                    if enable in activity:
                        duties.append(activity[enable][1])
                duty = max(duties) if duties else float("nan")
            toggles = []
            for bit in entry["bits"]:
                if bit in activity:
                    toggles.append(activity[bit][0] * period_ps)
                else:
                    unmatched += 1
            mean = sum(toggles) / len(toggles) if toggles else float("nan")
            peak = max(toggles) if toggles else float("nan")
            unit = unit_of(register)
            kind = "gated" if gated else ("ungated_feedback" if entry["feedback"] else "ungated_plain")
            classes[(unit, kind)] += len(entry["bits"])
            output.write(f"{register}\t{unit}\t{len(entry['bits'])}\t{root}\t{'yes' if entry['feedback'] else 'no'}"
                         f"\t{duty:.4f}\t{mean:.4f}\t{peak:.4f}\n")
        for (unit, kind), count in sorted(classes.items()):
            output.write(f"# flops\t{unit}\t{kind}\t{count}\n")
    flops = sum(classes.values())
    print(f"register_activity: {flops} flops in {len(grouped)} registers, {missing} flops not in the register "
          f"table, {unmatched} bits without activity, over {duration / period_ps:.0f} cycles")
    if unmatched > 0.05 * flops:
        sys.exit("register_activity: over 5% of the register bits have no activity")


if __name__ == "__main__":
    main()
