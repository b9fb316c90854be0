#!/usr/bin/env python3
# ECO picture table
"""Write a shape table of an ECO for scripts/draw_layout.py: start cells in grey, the
cells that the ECO added and the start cells that it swept as markers, and the macros.

usage: eco_picture.py --start START.def --final FINAL.def --added ADDED.txt --swept SWEPT.txt --lef MACRO.lef..
                      --out TABLE
"""

import argparse
import re
import sys


def components(path):
    """Die, and each component's master and place, from a DEF."""
    die = None
    cells = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if die is None or not cells:
        print(f"eco picture: no die or no components in {path}")
        sys.exit(1)
    return die, cells


def macro_sizes(paths):
    """Width and height of each macro in the LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def names(path):
    with open(path) as handle:
        return [line.split()[0].replace("\\", "") for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for option in ("--start", "--final", "--added", "--swept", "--out"):
        parser.add_argument(option, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)

    die, start = components(args.start)
    _, final = components(args.final)
    added = names(args.added)
    swept = names(args.swept)
    missing = [name for name in added if name not in final] + [name for name in swept if name not in start]
    if missing:
        print(f"eco picture: {len(missing)} listed cells are not in the DEFs, such as {missing[0]}")
        sys.exit(1)
    unit = 1000.0
    lines = [f"die {die[0] / unit:.3f} {die[1] / unit:.3f} {die[2] / unit:.3f} {die[3] / unit:.3f}",
             "title ECO cells on the release 1.0 layout",
             "columns 2",
             "style start #d0d0d0 marker start cells",
             "style macro #808080 frame macros",
             "style swept #4363d8 marker swept start cells",
             "style added #e6194b marker cells added by the ECO"]
    for name, (master, x, y) in sorted(final.items()):
        if master.startswith(("fakeram", "FILLER", "DECAP", "TAPCELL")) or name in added:
            continue
        lines.append(f"box start {x / unit:.3f} {y / unit:.3f} {x / unit + 0.2:.3f} {y / unit + 0.27:.3f}")
    for name, (master, x, y) in sorted(final.items()):
        if master.startswith("fakeram"):
            if master not in sizes:
                print(f"eco picture: no size for {master}")
                sys.exit(1)
            width, height = sizes[master]
            lines.append(f"box macro {x / unit:.3f} {y / unit:.3f} {x / unit + width:.3f} {y / unit + height:.3f}")
    for name in swept:
        master, x, y = start[name]
        lines.append(f"box swept {x / unit:.3f} {y / unit:.3f} {x / unit + 0.2:.3f} {y / unit + 0.27:.3f}")
    for name in added:
        master, x, y = final[name]
        lines.append(f"box added {x / unit:.3f} {y / unit:.3f} {x / unit + 0.2:.3f} {y / unit + 0.27:.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco picture: {len(added)} added and {len(swept)} swept cells drawn over {len(final)} components")


if __name__ == "__main__":
    main()
