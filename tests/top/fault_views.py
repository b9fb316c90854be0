#!/usr/bin/env python3
# Views with one pin buried and one model arc removed
import argparse
import re
import shutil
import sys
from pathlib import Path


class FaultError(Exception):
    pass


# Move the pin's one shape the given distance into the block, away from the edge it stands on
def bury_pin(text, pin, depth):
    match = re.search(rf"^\s*PIN\s+{re.escape(pin)}\s*$(.*?)^\s*END\s+{re.escape(pin)}\s*$", text, re.M | re.S)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not match or not size:
        raise FaultError(f"no pin {pin} or no macro size in the LEF")
    rects = list(re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(1)))
    if len(rects) != 1:
        raise FaultError(f"pin {pin} has {len(rects)} shapes, not one")
    x1, y1, x2, y2 = (float(value) for value in rects[0].groups())
    width, height = (float(value) for value in size.groups())
    if x1 == 0:
        dx, dy = depth, 0
    elif x2 == width:
        dx, dy = -depth, 0
    elif y1 == 0:
        dx, dy = 0, depth
    elif y2 == height:
        dx, dy = 0, -depth
    else:
        raise FaultError(f"pin {pin} stands on no edge")
    moved = f"RECT  {x1 + dx:g} {y1 + dy:g} {x2 + dx:g} {y2 + dy:g} ;"
    start = match.start(1) + rects[0].start()
    end = match.start(1) + rects[0].end()
    return text[:start] + moved + text[end:]


# Drop the timing group of the given type from the pin's group
def drop_arc(text, pin, timing_type):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise FaultError(f"no pin {pin} in the model")
    lines = text[start:].split("\n")
    depth = 0
    group_start = None
    for index, line in enumerate(lines):
        if group_start is None and line.strip() == "timing() {":
            group_start, group_depth = index, depth
        depth += line.count("{") - line.count("}")
        if group_start is not None and depth == group_depth:
            group = lines[group_start:index + 1]
            if any(re.match(rf"\s*timing_type\s*:\s*{timing_type}\s*;", item) for item in group):
                kept = lines[:group_start] + lines[index + 1:]
                return text[:start] + "\n".join(kept)
            group_start = None
        if depth <= 0 and index > 0:
            break
    raise FaultError(f"pin {pin} has no {timing_type} arc")


def main():
    parser = argparse.ArgumentParser(description="Copy a views folder with a pin buried in the LEF and an arc "
                                     "removed from the slow model")
    parser.add_argument("views")
    parser.add_argument("output")
    parser.add_argument("--block", default="cocoara_dsi")
    parser.add_argument("--pin", default="cmp_data[0]")
    parser.add_argument("--depth", type=float, default=10.0)
    parser.add_argument("--arc-pin", default="csr_addr[10]")
    parser.add_argument("--arc", default="setup_rising")
    arguments = parser.parse_args()

    views = Path(arguments.views)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    try:
        lef = f"{arguments.block}.lef"
        slow = f"{arguments.block}_ss.lib"
        fast = f"{arguments.block}_ff.lib"
        (output / lef).write_text(bury_pin((views / lef).read_text(), arguments.pin, arguments.depth))
        (output / slow).write_text(drop_arc((views / slow).read_text(), arguments.arc_pin, arguments.arc))
        shutil.copyfile(views / fast, output / fast)
    except (OSError, FaultError) as error:
        print(f"fault: {error}")
        return 1
    print(f"fault: {output / lef} has {arguments.pin} {arguments.depth:g} um inside the block")
    print(f"fault: {output / slow} lacks the {arguments.arc} arc of {arguments.arc_pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
