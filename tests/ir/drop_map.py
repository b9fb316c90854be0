#!/usr/bin/env python3
# IR drop map picture
"""Draw the static drop of each rail from the solver's voltage files as a PNG.

Each panel is the die, one pixel block per square micron, coloured by the
worst drop of the cell terminals in it, from dark blue at no drop to red at
the limit, and white above it. Narrow gaps between terminals take their
neighbours' value, and the SRAMs, which have none inside, stay grey. A scale bar runs along the right edge.
"""

import argparse
import csv
import struct
import sys
import zlib

PIXELS_PER_UM = 3
BAR_WIDTH = 60
MARGIN = 14
BACKGROUND = (32, 32, 32)
EMPTY = (90, 90, 90)

# 3x5 digits and the few letters that the labels use
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", ".": "000000000000010", "%": "101001010100101",
    "V": "101101101101010", "D": "110101101101110", "S": "111100111001111", "m": "000000111111101",
    " ": "000000000000000", "-": "000000111000000",
}


def colour(fraction):
    """Map 0..1 of the limit to blue, cyan, green, yellow and red, and above it to white."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 150, 220)), (0.5, (40, 190, 60)), (0.75, (240, 220, 30)),
             (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_drops(path, supply):
    """Return (x, y, drop in V) for every terminal of a voltage file."""
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drops.append((float(row["X location"]), float(row["Y location"]), abs(supply - voltage)))
    if not drops:
        sys.exit(f"drop_map: no terminals in {path}")
    return drops


def fill_gaps(worst, rows, columns):
    """Fill squares between rows of terminals from their neighbours, twice, so that the SRAMs stay empty."""
    for _ in range(2):
        filled = []
        for row in range(rows):
            for column in range(columns):
                if worst[row][column] is not None:
                    continue
                around = [worst[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                   (row, column + 1))
                          if 0 <= r < rows and 0 <= c < columns and worst[r][c] is not None]
                if len(around) >= 2:
                    filled.append((row, column, max(around)))
        for row, column, value in filled:
            worst[row][column] = value


def text(image, width, x, y, label, rgb, size=2):
    for glyph in label:
        bits = GLYPHS.get(glyph, GLYPHS[" "])
        for index, bit in enumerate(bits):
            if bit == "1":
                for dy in range(size):
                    for dx in range(size):
                        px = x + (index % 3) * size + dx
                        py = y + (index // 3) * size + dy
                        image[py * width + px] = rgb
        x += 4 * size


def write_png(path, width, height, image):
    rows = bytearray()
    for y in range(height):
        rows.append(0)
        for rgb in image[y * width:(y + 1) * width]:
            rows.extend(rgb)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vdd", required=True, help="voltage file of VDD")
    parser.add_argument("--vss", required=True, help="voltage file of VSS")
    parser.add_argument("--supply", type=float, required=True, help="supply in V")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop limit in % of the supply")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="die in um")
    parser.add_argument("output", help="PNG file to write")
    arguments = parser.parse_args()

    limit = arguments.supply * arguments.limit_pct / 100.0
    columns = int(arguments.die[0]) + 1
    rows = int(arguments.die[1]) + 1
    panel_width = columns * PIXELS_PER_UM
    panel_height = rows * PIXELS_PER_UM
    width = MARGIN + panel_width + MARGIN + BAR_WIDTH
    height = MARGIN + 2 * (panel_height + MARGIN + 14)
    image = [BACKGROUND] * (width * height)

    # Draw each rail, north up
    for panel, (net, path, supply) in enumerate([("VDD", arguments.vdd, arguments.supply),
                                                 ("VSS", arguments.vss, 0.0)]):
        drops = read_drops(path, supply)
        worst = [[None] * columns for _ in range(rows)]
        for x, y, drop in drops:
            column = min(columns - 1, max(0, int(x)))
            row = min(rows - 1, max(0, int(y)))
            if worst[row][column] is None or drop > worst[row][column]:
                worst[row][column] = drop
        fill_gaps(worst, rows, columns)
        top = MARGIN + panel * (panel_height + MARGIN + 14) + 14
        worst_drop = max(drop for _, _, drop in drops)
        text(image, width, MARGIN, top - 12,
             f"{net} {1000 * worst_drop:.1f} mV {100 * worst_drop / arguments.supply:.2f}%", (255, 255, 255))
        for row in range(rows):
            for column in range(columns):
                value = worst[row][column]
                rgb = EMPTY if value is None else colour(value / limit)
                for dy in range(PIXELS_PER_UM):
                    y = top + (rows - 1 - row) * PIXELS_PER_UM + dy
                    start = y * width + MARGIN + column * PIXELS_PER_UM
                    image[start:start + PIXELS_PER_UM] = [rgb] * PIXELS_PER_UM
        print(f"drop_map: {net} worst {1000 * worst_drop:.2f} mV over {len(drops)} terminals")

    # Draw the scale from no drop at the bottom to the limit at the top
    bar_left = MARGIN + panel_width + MARGIN
    bar_top = MARGIN + 14
    bar_height = height - bar_top - MARGIN - 14
    for y in range(bar_height):
        rgb = colour(1.0 - y / (bar_height - 1))
        start = (bar_top + y) * width + bar_left
        image[start:start + 14] = [rgb] * 14
    text(image, width, bar_left, bar_top - 12, f"{1000 * limit:.1f}", (255, 255, 255))
    text(image, width, bar_left + 18, bar_top + 4, "mV", (255, 255, 255))
    text(image, width, bar_left, bar_top + bar_height + 4, "0", (255, 255, 255))

    write_png(arguments.output, width, height, image)
    print(f"drop_map: wrote {arguments.output}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
