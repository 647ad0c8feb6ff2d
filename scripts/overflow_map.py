#!/usr/bin/env python3
"""Draw the global router's congestion report as a map of overflow.

usage: overflow_map.py REPORT WIDTH_UM HEIGHT_UM OUT.png BIN_UM [NOTCH_X_UM NOTCH_Y_UM]

Each marker of the report adds its overflow (usage over capacity) to the bins
that its box covers. Bins without overflow are dark blue; the rest run from
green to red at the largest overflow found. A notch given by its inner corner
is drawn grey.
"""

import re
import struct
import sys
import zlib

MARKER = re.compile(r"usage:(\d+) congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def read_overflow(path, width, height, step):
    columns, rows = int(width / step) + 1, int(height / step) + 1
    grid = [[0] * columns for _ in range(rows)]
    text = open(path).read()
    markers = 0
    for match in MARKER.finditer(text):
        overflow = int(match[2])
        x0, y0, x1, y1 = (float(value) for value in match.groups()[2:])
        for row in range(int(y0 / step), min(rows, int(y1 / step) + 1)):
            for column in range(int(x0 / step), min(columns, int(x1 / step) + 1)):
                grid[row][column] += overflow
        markers += 1
    if markers == 0 and "violation type" in text:
        sys.exit(f"{path}: markers found but none could be read")
    return grid, markers


def colour(value, top):
    if value < 0:
        return (90, 90, 90)
    if value == 0:
        return (20, 20, 70)
    share = min(1.0, value / top)
    return (int(255 * share), int(200 * (1 - share)), 0)


def write_png(path, grid, top, scale=2):
    rows = []
    for line in reversed(grid):
        pixels = b"".join(bytes(colour(value, top)) * scale for value in line)
        rows.extend([b"\x00" + pixels] * scale)
    height, width = len(rows), (len(rows[0]) - 1) // 3

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(b"".join(rows), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (6, 8):
        sys.exit(__doc__)
    report, width, height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    step = float(sys.argv[5])
    grid, markers = read_overflow(report, width, height, step)
    top = max(max(line) for line in grid)
    if len(sys.argv) == 8:
        notch_x, notch_y = float(sys.argv[6]), float(sys.argv[7])
        for row, line in enumerate(grid):
            for column in range(len(line)):
                if column * step >= notch_x and row * step >= notch_y:
                    line[column] = -1
    write_png(out, grid, max(top, 1))
    print(f"overflow map: {markers} markers, largest bin {top} tracks, {step} um bins, {out}")


if __name__ == "__main__":
    main()
