#!/usr/bin/env python3
"""A block abstract with its whole-box obstructions cut to the die's rectilinear outline."""

import argparse
import re
import sys


def outline_rectangles(points):
    """Split a rectilinear outline into horizontal bands, each one rectangle or more."""
    if len(points) < 4 or len(points) % 2:
        raise ValueError("the outline needs an even number of points, four at least")
    count = len(points)
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        if x0 != x1 and y0 != y1:
            raise ValueError(f"edge ({x0}, {y0}) to ({x1}, {y1}) is not rectilinear")
    levels = sorted({y for _, y in points})
    vertical = [
        (points[i][0], min(points[i][1], points[(i + 1) % count][1]), max(points[i][1], points[(i + 1) % count][1]))
        for i in range(count)
        if points[i][0] == points[(i + 1) % count][0]
    ]
    rectangles = []
    for bottom, top in zip(levels, levels[1:]):
        middle = (bottom + top) / 2
        crossings = sorted(x for x, low, high in vertical if low < middle < high)
        if len(crossings) % 2:
            raise ValueError("the outline is not closed")
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, bottom, right, top))
    return rectangles


def inside(rect, rectangles, tolerance=1e-6):
    x0, y0, x1, y1 = rect
    # a rectangle inside the outline lies within the union of the bands it meets
    pieces = [r for r in rectangles if r[0] < x1 and x0 < r[2] and r[1] < y1 and y0 < r[3]]
    covered = 0.0
    for r in pieces:
        covered += (min(x1, r[2]) - max(x0, r[0])) * (min(y1, r[3]) - max(y0, r[1]))
    area = (x1 - x0) * (y1 - y0)
    if area <= 0:
        return any(r[0] - tolerance <= x0 and x1 <= r[2] + tolerance and r[1] - tolerance <= y0
                   and y1 <= r[3] + tolerance for r in rectangles)
    return covered >= area - tolerance


# The abstract writer obstructs every layer over the bounding box, which for the L would cover
# the notch where the lane PCS is placed.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", required=True, help="outline as x y pairs in um")
    parser.add_argument("lef")
    parser.add_argument("output")
    args = parser.parse_args()

    values = [float(v) for v in args.die.split()]
    points = list(zip(values[0::2], values[1::2]))
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    try:
        rectangles = outline_rectangles(points)
    except ValueError as error:
        sys.exit(f"lef_outline: {error}")
    box = (min(x for x, _ in points), min(y for _, y in points),
           max(x for x, _ in points), max(y for _, y in points))

    rect_line = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
    output = []
    cut = 0
    outside = []
    size_seen = False
    for number, line in enumerate(open(args.lef), 1):
        size = re.match(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
        if size:
            size_seen = True
            if abs(float(size.group(1)) - (box[2] - box[0])) > 1e-3 or abs(float(size.group(2)) - (box[3] - box[1])) > 1e-3:
                sys.exit(f"lef_outline: SIZE {size.group(1)} BY {size.group(2)} is not the outline's bounding box")
        match = rect_line.match(line)
        if not match:
            output.append(line)
            continue
        indent = match.group(1)
        rect = tuple(float(v) for v in match.group(2, 3, 4, 5))
        if all(abs(a - b) < 1e-6 for a, b in zip(rect, box)):
            cut += 1
            for r in rectangles:
                output.append(f"{indent}RECT  {r[0]:g} {r[1]:g} {r[2]:g} {r[3]:g} ;\n")
            continue
        if not inside(rect, rectangles):
            outside.append(f"line {number}: {' '.join(match.group(2, 3, 4, 5))}")
        output.append(line)

    if not size_seen:
        sys.exit("lef_outline: no SIZE statement")
    if outside:
        sys.exit("lef_outline: shapes outside the outline:\n  " + "\n  ".join(outside[:20]))
    if cut == 0:
        sys.exit("lef_outline: no obstruction over the bounding box to cut")
    with open(args.output, "w") as handle:
        handle.writelines(output)
    print(f"lef_outline: {cut} obstructions cut to {len(rectangles)} rectangles of the outline")


if __name__ == "__main__":
    main()
