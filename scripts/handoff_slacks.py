#!/usr/bin/env python3
"""Worst slack of every port group, by mode, corner and check, from the plain hand-off constraints
against sign-off's timing of the same layout."""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift", "mbist")
CORNERS = ("SS", "TT", "FF")


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\d+", "*", base)


def read_slacks(path):
    """{(check, endpoint): (slack in ps, endpoint is a port, startpoint)} from a table of slack rows"""
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        side, role, is_port, slack, end, start = fields[1:7]
        check = "setup" if side == "max" else "hold"
        slacks[(check, role, end)] = (float(slack) * 1000.0, is_port == "1", start)
    return slacks


def group_worst(slacks):
    """{(group, check): worst slack in ps}, a path counted for the port it starts or ends at"""
    worst = {}
    for (check, _role, end), (slack, end_is_port, start) in slacks.items():
        ports = [end] if end_is_port else []
        if "/" not in start:
            ports.append(start)
        for port in ports:
            key = (port_group(port), check)
            worst[key] = min(slack, worst.get(key, slack))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off run's timing folder")
    parser.add_argument("--plain", required=True, type=Path, help="folder of MODE-CORNER.tsv")
    parser.add_argument("--tolerance", type=float, default=0.01, help="ps")
    parser.add_argument("--table", required=True, type=Path, help="where the table of worst slacks goes")
    args = parser.parse_args()

    faults = []
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            signoff_file = args.signoff / mode / corner / "sta.tsv"
            plain_file = args.plain / f"{mode}-{corner}.tsv"
            missing = [path for path in (signoff_file, plain_file) if not path.exists()]
            faults += [f"{path} is missing" for path in missing]
            if missing:
                continue
            signoff = read_slacks(signoff_file)
            plain = read_slacks(plain_file)
            if signoff.keys() != plain.keys():
                faults.append(f"{mode} {corner}: {len(signoff.keys() ^ plain.keys())} endpoints timed on one side only")
            apart = [abs(signoff[key][0] - plain[key][0]) for key in signoff.keys() & plain.keys()]
            endpoint_gap = max(apart, default=0.0)
            signoff_worst = group_worst(signoff)
            plain_worst = group_worst(plain)
            for key in sorted(signoff_worst.keys() | plain_worst.keys()):
                group, check = key
                ours = plain_worst.get(key)
                theirs = signoff_worst.get(key)
                gap = None if ours is None or theirs is None else ours - theirs
                rows.append((mode, corner, group, check, theirs, ours, gap))
                if gap is None or abs(gap) > args.tolerance:
                    faults.append(f"{mode} {corner} {group} {check}: sign-off {theirs}, plain {ours}")
            print(f"{args.level} {mode:5s} {corner}: {len(plain)} endpoints, "
                  f"largest difference at any endpoint {endpoint_gap:.3f} ps")

    def ps(value, digits=2):
        return "n/a" if value is None else f"{value:+.{digits}f}"

    with args.table.open("w") as table:
        table.write(f"{'mode':6s} {'corner':6s} {'ports':16s} {'check':6s} {'sign-off':>9s} {'plain':>9s} {'apart':>7s}\n")
        for mode, corner, group, check, theirs, ours, gap in rows:
            table.write(f"{mode:6s} {corner:6s} {group:16s} {check:6s} {ps(theirs):>9s} {ps(ours):>9s} {ps(gap, 3):>7s}\n")
    for fault in faults:
        print(f"FAIL {args.level}: {fault}")
    if faults:
        sys.exit(1)
    largest = max(abs(row[6]) for row in rows)
    print(f"pass {args.level}: {len(rows)} worst slacks of port groups, at most {largest:.3f} ps from sign-off's "
          f"(limit {args.tolerance} ps), table in {args.table}")


if __name__ == "__main__":
    main()
