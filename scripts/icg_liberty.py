#!/usr/bin/env python3
"""A kit Liberty file with the condition taken off the first CLK to GCLK fall arc of each clock gate."""

import argparse
import gzip
import re
import sys
from pathlib import Path

# The kit's ICG cells have a fall arc under (ENA) + (!ENA * SE) beside their plain arcs. Where case
# analysis holds ENA or SE at 1 the condition is true and the timer turns the plain arcs off, so no
# rising edge passes the gate and the registers behind it go untimed. Sign-off reads the cells without
# that condition.
CONDITION = re.compile(r'^(\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$')
FALL_ARC = re.compile(r'^\s*timing_type : combinational_fall;\s*$')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    data = args.source.read_bytes()
    text = (gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data).decode()
    lines = text.split("\n")
    cell = ""
    taken = 0
    for index, line in enumerate(lines):
        found = re.match(r"^\s*cell \((\S+)\)", line)
        if found:
            cell = found.group(1)
        if cell.startswith("ICG") and CONDITION.match(line) and index > 0 and FALL_ARC.match(lines[index - 1]):
            lines[index] = ""
            taken += 1
    if not taken:
        sys.exit(f"icg_liberty: no clock gate's conditional fall arc in {args.source}")
    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text("\n".join(lines))
    print(f"icg_liberty: {args.target.name}, condition taken off {taken} clock gate arcs")


if __name__ == "__main__":
    main()
