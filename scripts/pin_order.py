#!/usr/bin/env python3
"""Order of the lane pins along the notch edges of a slice abstract."""

import argparse
import re
import sys

FIELDS = ["valid", "sop", "ready"] + [f"data[{bit}]" for bit in range(64)]


def read_pins(path):
    pins = {}
    name = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            name = words[1]
            layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == name:
            name = None
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            pins.setdefault(name, []).append((layer, (x0 + x1) / 2, (y0 + y1) / 2))
    return pins


def expected_order(prefix, lanes, first):
    names = [first]
    for lane in range(lanes):
        names += [f"{prefix}{lane}_{field}" for field in FIELDS]
    return names


def check_edge(pins, label, prefix, first, layer, along, edge, start):
    """Pins on one notch edge, sorted by distance from the inner corner, against the PCS order."""
    lanes = 0
    while f"{prefix}{lanes}_valid" in pins:
        lanes += 1
    if lanes == 0:
        return [f"{label}: no pin {prefix}0_valid in the abstract"], 0
    wanted = expected_order(prefix, lanes, first)
    errors = []
    found = []
    for name in wanted:
        shapes = pins.get(name)
        if not shapes:
            errors.append(f"{label}: {name} missing")
            continue
        if len(shapes) != 1:
            errors.append(f"{label}: {name} has {len(shapes)} shapes, one expected")
        pin_layer, x, y = shapes[0]
        position, across = (y, x) if along == "y" else (x, y)
        if pin_layer != layer:
            errors.append(f"{label}: {name} on {pin_layer}, not {layer}")
        if abs(across - edge) > 0.5:
            errors.append(f"{label}: {name} at {across:.3f}, not on the edge at {edge:.3f}")
        found.append((position - start, name))
    actual = [name for _, name in sorted(found)]
    present = [name for name in wanted if name in actual]
    for index, (have, want) in enumerate(zip(actual, present)):
        if have != want:
            errors.append(f"{label}: pin {index} from the inner corner is {have}, {want} expected")
            break
    if found:
        distances = sorted(distance for distance, _ in found)
        print(f"{label}: {len(found)} pins on {layer}, {distances[0]:.3f} to {distances[-1]:.3f} um from the inner corner, "
              f"{first} first, then {lanes} lane groups of {len(FIELDS)} ({', '.join(FIELDS[:4])} to data[63])")
    return errors, len(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notch", required=True, help="notch box x0 y0 x1 y1 in um, inner corner at x0 y0")
    parser.add_argument("--ingress-layer", required=True)
    parser.add_argument("--egress-layer", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()

    notch_x, notch_y, _, _ = (float(value) for value in args.notch.split())
    pins = read_pins(args.lef)
    errors = []
    for label, prefix, first, layer, along, edge, start in (
        ("ingress, west-facing edge", "in", "rst_n", args.ingress_layer, "y", notch_x, notch_y),
        ("egress, south-facing edge", "out", "clk", args.egress_layer, "x", notch_y, notch_x),
    ):
        edge_errors, _ = check_edge(pins, label, prefix, first, layer, along, edge, start)
        errors += edge_errors
    if errors:
        for error in errors[:20]:
            print(f"pin_order: {error}", file=sys.stderr)
        sys.exit(f"pin_order: {len(errors)} errors in {args.lef}")


if __name__ == "__main__":
    main()
