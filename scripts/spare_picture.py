#!/usr/bin/env python3
# Spare-cell ECO picture table
"""Write a shape table of a spare-cell ECO for scripts/draw_layout.py: cells in grey, the
macros, the unused and used spare cells as markers, and the wires of the rerouted nets.

usage: spare_picture.py --def FINAL.def --used SPARES_USED.txt --nets CHANGED_NETS.txt --lef MACRO.lef..
                        --title TEXT --out TABLE
"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from eco_picture import components, macro_sizes  # noqa: E402


def fail(text):
    print(f"spare picture: {text}")
    sys.exit(1)


def routed_segments(path, wanted):
    """Straight wire segments of the wanted nets, and their pin counts, from the NETS section of a DEF."""
    segments = {}
    pins = {}
    with open(path) as handle:
        inside = False
        name = None
        wiring = False
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match:
                name = match.group(1).replace("\\", "")
                wiring = False
                line = match.group(2)
            if name not in wanted:
                continue
            if "ROUTED" in line or "NEW" in line:
                wiring = True
            if not wiring:
                pins[name] = pins.get(name, 0) + len(re.findall(r"\(\s*\S+\s+\S+\s*\)", line))
                continue
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", line):
                last = points[-1] if points else (0, 0)
                points.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
            for start, end in zip(points, points[1:]):
                segments.setdefault(name, []).append((start, end))
    return segments, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for option in ("--def", "--used", "--nets", "--title", "--out"):
        parser.add_argument(option, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    sizes = macro_sizes(args.lef)
    die, cells = components(getattr(args, "def"))

    used = set()
    with open(args.used) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                used.add(line.split()[0])
    missing = sorted(name for name in used if name not in cells)
    if missing:
        fail(f"{len(missing)} used spares are not in the DEF, such as {missing[0]}")
    with open(args.nets) as handle:
        nets = {line.strip() for line in handle if line.strip()}
    segments, pins = routed_segments(getattr(args, "def"), nets)
    unrouted = sorted(name for name in nets - set(segments) if pins.get(name, 0) > 1)
    if unrouted:
        fail(f"{len(unrouted)} listed nets of two or more pins have no wiring in the DEF, such as {unrouted[0]}")
    single = sorted(nets - set(segments))
    if single:
        print(f"spare picture: {len(single)} listed nets have a single pin and no wiring, such as {single[0]}")

    unit = 1000.0
    lines = [f"die {die[0] / unit:.3f} {die[1] / unit:.3f} {die[2] / unit:.3f} {die[3] / unit:.3f}",
             f"title {args.title}",
             "columns 2",
             "style cell #d8d8d8 marker cells",
             "style macro #808080 frame macros",
             "style wire #3cb44b fill wires of the rerouted nets",
             "style spare #4363d8 marker unused spare cells",
             "style used #e6194b marker spare cells used"]
    spare = re.compile(r"^spare_\d+_\d+_")
    for name, (master, x, y) in sorted(cells.items()):
        if master.startswith(("fakeram", "FILLER", "DECAP", "TAPCELL")) or spare.match(name):
            continue
        lines.append(f"box cell {x / unit:.3f} {y / unit:.3f} {x / unit + 0.2:.3f} {y / unit + 0.27:.3f}")
    for name, (master, x, y) in sorted(cells.items()):
        if master.startswith("fakeram"):
            if master not in sizes:
                fail(f"no size for {master}")
            width, height = sizes[master]
            lines.append(f"box macro {x / unit:.3f} {y / unit:.3f} {x / unit + width:.3f} {y / unit + height:.3f}")
    half = 0.15
    for name in sorted(segments):
        for (x0, y0), (x1, y1) in segments[name]:
            left, right = sorted((x0 / unit, x1 / unit))
            bottom, top = sorted((y0 / unit, y1 / unit))
            lines.append(f"box wire {left - half:.3f} {bottom - half:.3f} {right + half:.3f} {top + half:.3f}")
    for name, (master, x, y) in sorted(cells.items()):
        if spare.match(name) and not name.endswith("_tie"):
            kind = "used" if name in used else "spare"
            lines.append(f"box {kind} {x / unit:.3f} {y / unit:.3f} {x / unit + 0.2:.3f} {y / unit + 0.27:.3f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    count = sum(len(value) for value in segments.values())
    print(f"spare picture: {len(used)} used spares and {count} wire segments of {len(segments)} nets drawn")


if __name__ == "__main__":
    main()
