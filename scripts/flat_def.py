#!/usr/bin/env python3
"""A level's DEF with each instance of a hardened block replaced by the block's own cells and supply wiring."""

import argparse
import csv
import pathlib
import re
import sys

# orientation of a cell inside a block, after the block's own orientation
TURNS = {
    "N": {"N": "N", "S": "S", "FN": "FN", "FS": "FS"},
    "FS": {"N": "FS", "S": "FN", "FN": "S", "FS": "N"},
    "FN": {"N": "FN", "S": "FS", "FN": "N", "FS": "S"},
    "S": {"N": "S", "S": "N", "FN": "FS", "FS": "FN"},
}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(\s+\S+)?\s*\)")


def fail(message):
    raise SystemExit(f"flat_def.py: {message}")


def macro_sizes(lefs, units):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (round(float(words[1]) * units), round(float(words[3].rstrip(";")) * units))
    return sizes


def statements(lines):
    """Statements of a DEF section, each from its '- ' to its ';'."""
    current = []
    for line in lines:
        if not current and not line.strip().startswith("-"):
            continue
        current.append(line)
        if line.rstrip().endswith(";"):
            yield "".join(current)
            current = []
    if current:
        fail("a statement has no closing ';'")


def sections(path):
    """The DEF's lines, and each section's first and last line numbers by name."""
    lines = open(path).readlines()
    found = {}
    start = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS", "PINS") and len(words) >= 3 and words[-1] == ";":
            start[words[0]] = number
        elif words[0] == "END" and len(words) == 2 and words[1] in start:
            found[words[1]] = (start[words[1]], number)
        elif words[0] == "DIEAREA":
            found["DIEAREA"] = [int(value) for value in re.findall(r"-?\d+", line)]
        elif words[0] == "UNITS":
            found["UNITS"] = int(words[-2])
    return lines, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True, help="master name of the hardened block")
    parser.add_argument("--block-def", type=pathlib.Path, required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEFs with the sizes of the block's cells")
    parser.add_argument("--top-power", type=pathlib.Path, help="the level's instance power table (instance, watts)")
    parser.add_argument("--block-power", type=pathlib.Path, help="the block's instance power table (instance, watts)")
    parser.add_argument("--power-out", type=pathlib.Path)
    parser.add_argument("top_def", type=pathlib.Path)
    parser.add_argument("out_def", type=pathlib.Path)
    args = parser.parse_args()

    top, top_at = sections(args.top_def)
    block, block_at = sections(args.block_def)
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if name not in top_at or name not in block_at:
            fail(f"no {name} section in both DEFs")
    if top_at["UNITS"] != block_at["UNITS"]:
        fail("the two DEFs have different units")
    box = block_at["DIEAREA"]
    width = max(box[0::2]) - min(box[0::2])
    height = max(box[1::2]) - min(box[1::2])
    sizes = macro_sizes(args.lef, block_at["UNITS"])
    if sizes.get(args.block) != (width, height):
        fail(f"the LEFs give {args.block} the size {sizes.get(args.block)}, the block's DEF {(width, height)}")

    # instances of the block in the level
    first, last = top_at["COMPONENTS"]
    kept = []
    places = []
    for text in statements(top[first + 1:last]):
        words = text.split()
        if words[2] == args.block:
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match or match.group(3) not in TURNS:
                fail(f"{words[1]} is not placed in an orientation that this script turns")
            places.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
        else:
            kept.append(text)
    if not places:
        fail(f"no instance of {args.block} in {args.top_def}")

    def moved(x, y, turn, origin_x, origin_y):
        if turn in ("FS", "S"):
            y = height - y
        if turn in ("FN", "S"):
            x = width - x
        return origin_x + x, origin_y + y

    # the block's cells, once for each instance
    first, last = block_at["COMPONENTS"]
    cells = list(statements(block[first + 1:last]))
    flat_cells = []
    for name, origin_x, origin_y, turn in places:
        for text in cells:
            words = text.split()
            match = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if not match:
                fail(f"{words[1]} of the block is not placed")
            if words[2] not in sizes:
                fail(f"no LEF gives the size of {words[2]}")
            cell_width, cell_height = sizes[words[2]]
            x, y = int(match.group(2)), int(match.group(3))
            corner_x, corner_y = moved(x, y, turn, origin_x, origin_y)
            far_x, far_y = moved(x + cell_width, y + cell_height, turn, origin_x, origin_y)
            flat_cells.append(f"    - {name}/{words[1]} {words[2]} + {match.group(1)} "
                              f"( {min(corner_x, far_x)} {min(corner_y, far_y)} ) {TURNS[turn][match.group(4)]} ;\n")

    # the block's vias, renamed
    first, last = block_at["VIAS"]
    block_vias = list(statements(block[first + 1:last]))
    via_names = {text.split()[1] for text in block_vias}
    renamed_vias = [re.sub(r"^(\s*-\s+)(\S+)", lambda m: f"{m.group(1)}{args.block}_{m.group(2)}", text, count=1)
                    for text in block_vias]

    # the block's supply wiring, moved into place
    first, last = block_at["SPECIALNETS"]
    block_wiring = {}
    for text in statements(block[first + 1:last]):
        net = text.split()[1]
        routed = re.search(r"\+ (ROUTED|FIXED|COVER)\s", text)
        if not routed:
            continue
        block_wiring[net] = text[routed.start():].rstrip().rstrip(";")

    def place_wiring(wiring, turn, origin_x, origin_y):
        out = []
        for segment in re.split(r"\+ (?:ROUTED|FIXED|COVER)\s|\sNEW\s", wiring):
            if not segment.strip():
                continue
            last_x = last_y = None

            def point(match):
                nonlocal last_x, last_y
                x = last_x if match.group(1) == "*" else int(match.group(1))
                y = last_y if match.group(2) == "*" else int(match.group(2))
                if x is None or y is None:
                    fail("a wiring point repeats a coordinate with no point before it")
                last_x, last_y = x, y
                new_x, new_y = moved(x, y, turn, origin_x, origin_y)
                return f"( {new_x} {new_y}{match.group(3) or ''} )"

            words = POINT.sub(point, " ".join(segment.split())).split()
            if "DO" in words or "RECT" in words or "POLYGON" in words:
                fail("via arrays and shapes in the block's supply wiring are not turned")
            words = [f"{args.block}_{word}" if word in via_names else word for word in words]
            out.append("      NEW " + " ".join(words) + "\n")
        return out

    # the level's DEF with the block's cells, vias and supply wiring, and without signal nets
    first_vias, last_vias = top_at["VIAS"]
    first_cells, last_cells = top_at["COMPONENTS"]
    first_supply, last_supply = top_at["SPECIALNETS"]
    skip = set()
    if "NETS" in top_at:
        skip = set(range(top_at["NETS"][0], top_at["NETS"][1] + 1))
    with open(args.out_def, "w") as out:
        number = 0
        while number < len(top):
            if number in skip:
                number += 1
                continue
            if number == first_vias:
                top_vias = list(statements(top[first_vias + 1:last_vias]))
                out.write(f"VIAS {len(top_vias) + len(renamed_vias)} ;\n")
                out.writelines(top_vias + renamed_vias)
                out.write("END VIAS\n")
                number = last_vias + 1
            elif number == first_cells:
                out.write(f"COMPONENTS {len(kept) + len(flat_cells)} ;\n")
                out.writelines(kept + flat_cells)
                out.write("END COMPONENTS\n")
                number = last_cells + 1
            elif number == first_supply:
                out.write(top[first_supply])
                for text in statements(top[first_supply + 1:last_supply]):
                    net = text.split()[1]
                    if net in block_wiring:
                        text = text.rstrip().rstrip(";").rstrip() + "\n"
                        for name, origin_x, origin_y, turn in places:
                            text += "".join(place_wiring(block_wiring[net], turn, origin_x, origin_y))
                        text = text.rstrip() + " ;\n"
                    out.write(text)
                out.write("END SPECIALNETS\n")
                number = last_supply + 1
            else:
                out.write(top[number])
                number += 1
    print(f"{args.out_def}: {len(places)} instances of {args.block} replaced by {len(cells)} cells each; "
          f"{len(kept) + len(flat_cells)} cells in all")

    # power: the level's instances but the block's, then each block's own
    if args.power_out:
        if not args.top_power or not args.block_power:
            fail("--power-out needs --top-power and --block-power")
        block_names = {name for name, *_ in places}
        with open(args.power_out, "w") as out:
            out.write("instance\twatts\n")
            for row in csv.DictReader(open(args.top_power), delimiter="\t"):
                if row["instance"] not in block_names:
                    out.write(f"{row['instance']}\t{row['watts']}\n")
            block_rows = list(csv.DictReader(open(args.block_power), delimiter="\t"))
            for name in sorted(block_names):
                for row in block_rows:
                    out.write(f"{name}/{row['instance']}\t{row['watts']}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
