#!/usr/bin/env python3
"""Congestion map from the global router's report"""

import re
import sys

BIN_UM = 10.0


def read_report(path):
    cells = []
    usage = capacity = None
    with open(path) as report:
        for line in report:
            match = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if match:
                capacity, usage = int(match.group(1)), int(match.group(2))
                continue
            match = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if match:
                if usage is None:
                    sys.exit(f"congestion map: a box without usage in {path}")
                x0, y0, x1, y1 = map(float, match.groups())
                cells.append(((x0 + x1) / 2, (y0 + y1) / 2, usage - capacity))
                usage = capacity = None
    return cells


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_map.py REPORT WIDTH_UM HEIGHT_UM BAND_Y0:BAND_Y1")
    path, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    band_low, band_high = map(float, sys.argv[4].split(":"))
    cells = read_report(path)
    print(f"congestion map: {len(cells)} gcells over capacity by {sum(c[2] for c in cells)} tracks in {path}")
    in_band = [c for c in cells if band_low <= c[1] <= band_high]
    print(f"congestion map: {len(in_band)} of them, over by {sum(c[2] for c in in_band)} tracks, "
          f"in the band from y = {band_low:.1f} to {band_high:.1f} um")
    columns = int(width // BIN_UM) + 1
    rows = int(height // BIN_UM) + 1
    grid = [[0] * columns for _ in range(rows)]
    for x, y, over in cells:
        grid[min(rows - 1, int(y // BIN_UM))][min(columns - 1, int(x // BIN_UM))] += over
    print(f"congestion map: tracks over capacity in {BIN_UM:.0f} um bins, north at the top")
    for row in reversed(range(rows)):
        marks = "".join(" ." if value == 0 else f"{min(value, 99):2d}" for value in grid[row])
        print(f"{row * BIN_UM:5.0f} |{marks}")


if __name__ == "__main__":
    main()
