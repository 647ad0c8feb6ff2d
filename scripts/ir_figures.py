#!/usr/bin/env python3
"""Instance power at a multiple of the workload's peak, and the worst static drop of each rail."""

import argparse
import csv
import hashlib
import json
import pathlib
import sys
import tomllib


def limits_of(path):
    with open(path, "rb") as file:
        return tomllib.load(file)


def run_report(folder):
    path = folder / "report.json"
    if not path.exists():
        raise SystemExit(f"{folder}: no sign-off power run (signoff run signoff/LEVEL.toml --only power --out {folder})")
    with open(path) as file:
        return json.load(file)


def scaled_power(args):
    # the power run must have read this very layout
    report = run_report(args.run)
    digest = hashlib.sha256(args.layout.read_bytes()).hexdigest()
    read = {pathlib.Path(name).resolve(): value for name, value in report.get("inputs", {}).items()}
    if read.get(args.layout.resolve()) != digest:
        raise SystemExit(f"{args.run}: the power run did not read {args.layout} as it is now")
    instances = args.instances or args.run / "power" / "instances.tsv"

    macro_mw = limits_of(args.limits).get("power", {}).get("macro_mw", {})
    block_mw = {}
    for entry in args.block:
        master, folder = entry.split("=", 1)
        block_mw[master] = run_report(pathlib.Path(folder))["figures"]["power_mw"]

    total = 0.0
    count = 0
    with open(instances, newline="") as table, open(args.out, "w") as out:
        rows = csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            raise SystemExit(f"{instances}: not an instance power table (instance, cell, ..., total_w)")
        out.write("instance\twatts\n")
        for row in rows:
            cell = row["cell"]
            # a hardened block counts with its own run's power, memories with what sign-off adds to each
            watts = block_mw[cell] * 1e-3 if cell in block_mw else float(row["total_w"])
            watts += macro_mw.get(cell, 0.0) * 1e-3
            watts *= args.scale
            total += watts
            count += 1
            out.write(f"{row['instance']}\t{watts:.6e}\n")
    if count == 0:
        raise SystemExit(f"{instances}: no instances")
    print(f"power: {count} instances, {total * 1e3:.3f} mW at {args.scale:g} times the workload's peak")
    return 0


def worst_pins(path, net, supply, groups):
    """The worst pin of the net, and of each group of instances named by a prefix."""
    worst = {}
    with open(path, newline="") as table:
        for row in csv.DictReader(table, skipinitialspace=True):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            pin = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
            names = [None] + [prefix for prefix in groups if row["Instance"].startswith(prefix)]
            for name in names:
                if name not in worst or drop > worst[name][0]:
                    worst[name] = pin
    if None not in worst:
        raise SystemExit(f"{path}: no instance pins on {net}")
    for prefix in groups:
        if prefix not in worst:
            raise SystemExit(f"{path}: no instance pins on {net} whose names begin with {prefix}")
    return worst


def report(args):
    # A level's share of the drop is set at the peak workload, and static drop is linear in
    # current, so at a scaled power the share scales with it (0.4% at peak is 0.5% at 1.25 times).
    # With several levels' limits, as for a layout with its blocks' own cells, their shares add.
    limit = sum(limits_of(path)["limits"]["ir_drop_pct"] for path in args.limits) * args.scale
    failed = False
    print(f"static drop at {args.scale:g} times the workload's peak power, VDD {args.supply:g} V, limit {limit:g}%")
    print(f"{'net':4}  {'drop (mV)':>9}  {'drop (%)':>8}  {'result':6}  worst instance at (x, y) um")
    for net in ("VDD", "VSS"):
        worst = worst_pins(args.folder / f"{net}.voltage.csv", net, args.supply, args.group)
        drop, instance, x, y = worst[None]
        percent = 100.0 * drop / args.supply
        result = "pass" if percent <= limit else "FAIL"
        failed |= result == "FAIL"
        print(f"{net:4}  {drop * 1e3:9.2f}  {percent:8.3f}  {result:6}  {instance} ({x:.2f}, {y:.2f})")
        for prefix in args.group:
            drop, instance, x, y = worst[prefix]
            print(f"      {drop * 1e3:9.2f}  {100.0 * drop / args.supply:8.3f}  {'':6}  {prefix}*: {instance} ({x:.2f}, {y:.2f})")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power", help="scaled power of each instance, for ir_peak.tcl")
    power.add_argument("--limits", required=True, help="the level's sign-off limits ([power] macro_mw)")
    power.add_argument("--scale", type=float, required=True)
    power.add_argument("--block", action="append", default=[], metavar="MASTER=RUN",
                       help="a hardened block and the folder of its own power run")
    power.add_argument("--layout", type=pathlib.Path, required=True, help="the DEF that the drop is computed on")
    power.add_argument("--instances", type=pathlib.Path, help="instance power table, instead of the run's own")
    power.add_argument("--out", required=True)
    power.add_argument("run", type=pathlib.Path, help="folder of a sign-off power run over the workload's peak")
    power.set_defaults(action=scaled_power)

    drop = commands.add_parser("report", help="worst drop of VDD and VSS against ir_drop_pct")
    drop.add_argument("--limits", action="append", required=True,
                      help="the level's sign-off limits ([limits] ir_drop_pct); several add up")
    drop.add_argument("--group", action="append", default=[], metavar="PREFIX",
                      help="also give the worst pin of the instances whose names begin with PREFIX")
    drop.add_argument("--supply", type=float, required=True, help="VDD in V")
    drop.add_argument("--scale", type=float, required=True)
    drop.add_argument("folder", type=pathlib.Path, help="where ir_peak.tcl wrote NET.voltage.csv")
    drop.set_defaults(action=report)

    args = parser.parse_args()
    return args.action(args)


if __name__ == "__main__":
    sys.exit(main())
