#!/usr/bin/env python3
"""Shape table of clock gates and the flops they drive.

    scripts/gates_picture.py --def 3_place.def --netlist 6_final.v --earlier-netlist 6_final.v --output shapes.txt
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import register_activity  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STYLES = [
    ("new_gate", "#e6194b", "fill", "new gates"),
    ("new_flop", "#f58231", "fill", "their flops"),
    ("old_gate", "#4363d8", "fill", "3.0 gates"),
    ("old_flop", "#42d4f4", "fill", "their flops"),
    ("trunk_flop", "#808080", "fill", "ungated flops"),
    ("macro", "#c0c0c0", "frame", "macros"),
]


def read_def(path):
    """Return the die box in um, the DEF units, and {instance: (cell, x, y)} of the placed components."""
    units = None
    die = None
    components = {}
    section = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y, _ = match.groups()
                    components[name.replace("\\", "")] = (cell, int(x), int(y))
    if units is None or die is None or not components:
        sys.exit(f"gates_picture: {path} has no units, die or placed components")
    return [value / units for value in die], units, components


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the layout")
    parser.add_argument("--netlist", required=True, help="flat netlist of the same layout")
    parser.add_argument("--earlier-netlist", required=True, help="netlist of the release whose gates are not new")
    parser.add_argument("--title", default="clock gates")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, units, components = read_def(arguments.def_file)
    instances = register_activity.read_netlist(arguments.netlist)
    roots = register_activity.clock_roots(instances)
    earlier = register_activity.read_netlist(arguments.earlier_netlist)
    gates = {name for name, (cell, pins) in instances.items() if cell.startswith("ICG")}
    earlier_gates = {name for name, (cell, pins) in earlier.items() if cell.startswith("ICG")}
    new_gates = gates - earlier_gates
    if not new_gates:
        sys.exit("gates_picture: the layout has no gate that the earlier netlist lacks")

    # Mark each flop at its row height and each gate larger, so that it shows over its flops
    height = 0.27
    rows = []
    counts = dict.fromkeys(name for name, _, _, _ in STYLES)
    for name in counts:
        counts[name] = 0
    for name, (cell, x, y) in components.items():
        x0, y0 = x / units, y / units
        if cell.startswith("fakeram"):
            continue
        if name in gates:
            style = "new_gate" if name in new_gates else "old_gate"
        elif name in roots:
            root = roots[name]
            style = "trunk_flop" if root not in gates else ("new_flop" if root in new_gates else "old_flop")
        else:
            continue
        counts[style] += 1
        size = 2.4 if style.endswith("gate") else 0.6
        rows.append(f"box {style} {x0:.3f} {y0:.3f} {x0 + size:.3f} {y0 + max(height, size):.3f}")

    # Outline the macros by the sizes in the kit's abstracts
    sizes = {}
    for name, (cell, x, y) in components.items():
        if not cell.startswith("fakeram"):
            continue
        if cell not in sizes:
            path = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef", cell + ".lef")
            try:
                with open(path) as abstract:
                    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract.read(), re.M)
            except OSError:
                size = None
            if not size:
                sys.exit(f"gates_picture: no size of {cell} in {path}")
            sizes[cell] = (float(size.group(1)), float(size.group(2)))
        width, height_um = sizes[cell]
        counts["macro"] += 1
        rows.append(f"box macro {x / units:.3f} {y / units:.3f} {x / units + width:.3f} {y / units + height_um:.3f}")
    with open(arguments.output, "w") as table:
        table.write(f"die {die[0]:.3f} {die[1]:.3f} {die[2]:.3f} {die[3]:.3f}\n")
        table.write(f"title {arguments.title}\n")
        table.write("columns 3\n")
        for name, colour, mode, label in STYLES:
            table.write(f"style {name} {colour} {mode} {label} ({counts[name]})\n")
        # Draw the gates last, so that they stand over their flops
        order = {name: number for number, (name, _, _, _) in enumerate(STYLES)}
        rows.sort(key=lambda row: -order[row.split()[1]])
        table.write("\n".join(rows) + "\n")
    print(f"gates_picture: {len(new_gates)} new gates and {counts['new_flop']} flops behind them, "
          f"{len(gates & earlier_gates)} earlier gates, in {arguments.output}")


if __name__ == "__main__":
    main()
