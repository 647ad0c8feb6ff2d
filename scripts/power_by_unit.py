#!/usr/bin/env python3
"""Logic power of a level by unit and cell class, from a sign-off power run and the final netlist,
and the saving that gating its enabled flip-flops should give."""

import argparse
import csv
import json
import math
import pathlib
import re
import sys
import tomllib

from clock_gates import ReadError, Netlist, read_liberty, through, clock_pins, flop_gates

# units by instance name; a level's first matching pattern wins
LEVELS = {
    "xbar_plane": {
        "units": [
            ("inputs", r"u_in\d+\."),
            ("rotators", r"(read_)?rotation\["),
            ("outputs", r"u_out\d+\."),
            ("bank interfaces", r"u_bank\d+\."),
            ("MBIST and scan", r"u_mbist\.|mbist_run_q\$"),
        ],
        "scan": "MBIST and scan",
        # Logic that takes a rotation bit is the rotators' own: they hold no other register, and their
        # muxes would otherwise fall to the bank and output registers that they feed.
        "steering": ["rotators"],
    },
    "xbar_slice": {
        "units": [
            ("ingress ports", r"u_ingress\d+\.(?!u_select\.)"),
            ("plane selection", r"u_ingress\d+\.u_select\."),
            ("transport", r"u_x(port|credit)\d+\."),
            ("egress ports", r"u_egress\d+\."),
            ("egress bank input registers", r"u_ebank_p\d+_o\d+\."),
            ("configuration", r"u_config\."),
            ("test", r"u_tap\.|u_mbist|u_reset_sync\.|plane_(rst_n|run|done|fail)(_relay)?\["),
        ],
        "scan": "test",
        "steering": [],
    },
}
CLOCK_UNIT = "clock tree"
LOOSE_UNIT = "unattributed"
CLASSES = ["flip-flops", "clock buffers and gates", "enable muxes", "output inverters", "other"]
SCAN_PINS = {"SE", "SI"}
SCAN_PORT = re.compile(r"(scan_(in|en|out)|test_mode)(\[\d+\])?$")
REPAIR_NAME = re.compile(r"(hold|rebuffer|split|max_length|load_slew|wire|fanout)\d+$")
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
GATED_REFERENCE = re.compile(r"u_ingress\d+\.gen_row\[\d+\]\.")


def fail(message):
    print(f"FAIL power_by_unit: {message}")
    sys.exit(1)


def read_instances(path):
    try:
        with open(path, newline="") as file:
            rows = csv.DictReader((line for line in file if not line.startswith("#")), delimiter="\t")
            if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
                fail(f"{path}: not an instance power table (instance, cell, ..., total_w)")
            table = {row["instance"]: (row["cell"], float(row["total_w"])) for row in rows}
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not table:
        fail(f"{path}: no instances")
    return table


def run_figures(folder):
    try:
        with open(pathlib.Path(folder) / "report.json") as file:
            return json.load(file)["figures"]
    except (OSError, KeyError, json.JSONDecodeError) as error:
        fail(f"{folder}: no sign-off report with figures ({error})")


# the netlist as a graph

class Design:
    def __init__(self, netlist, cells, level):
        self.netlist = netlist
        self.cells = cells
        self.names = list(netlist.instances)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.cell = [cells[netlist.instances[name][0]] for name in self.names]
        self.inputs = []
        self.outputs = []
        for name, cell in zip(self.names, self.cell):
            pins = [(pin, netlist.net(net)) for pin, net in netlist.instances[name][1]]
            self.inputs.append([(pin, net) for pin, net in pins if cell.direction(pin) != "output"])
            self.outputs.append([(pin, net) for pin, net in pins if cell.direction(pin) == "output"])
        self.function = [cell.single() for cell in self.cell]

        self.units = [unit for unit, _ in level["units"]] + [CLOCK_UNIT]
        self.patterns = [(self.units.index(unit), re.compile(pattern)) for unit, pattern in level["units"]]
        self.scan_unit = self.units.index(level["scan"])
        self.steering = {self.units.index(unit) for unit in level["steering"]}
        self.loose = None

    def name_unit(self, number):
        for unit, pattern in self.patterns:
            if pattern.match(self.names[number]):
                return unit
        return None

    def driver(self, net):
        found = self.netlist.driver.get(net)
        if found is None or found[0] in ("port", "constant"):
            return None, found[1] if found else None
        return self.index[found[0]], found[1]

    def loads(self, net):
        for name, pin in self.netlist.loads.get(net, []):
            yield (None if name == "port" else self.index[name]), pin

    def is_wire(self, number):
        return self.function[number] in ("buffer", "inverter")

    def kind(self, number):
        return self.cell[number].kind

    # clock tree: every buffer, inverter and gate on the way back from a clock pin
    def clock_cells(self):
        clock = set()
        nets = []
        for number, cell in enumerate(self.cell):
            if cell.kind in ("flop", "macro", "latch", "gate"):
                pins = set(clock_pins(cell))
                nets.extend(net for pin, net in self.inputs[number] if pin in pins)
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            number, pin = self.driver(net)
            if number is not None and (self.is_wire(number) or (self.kind(number) == "gate" and pin == "GCLK")):
                clock.add(number)
                nets.extend(net for pin, net in self.inputs[number]
                            if self.kind(number) != "gate" or pin in clock_pins(self.cell[number]))
        # buffers hung on the tree for balance or load
        pending = list(seen)
        while pending:
            net = pending.pop()
            for number, _ in self.loads(net):
                if number is not None and number not in clock and self.kind(number) == "logic" and self.is_wire(number):
                    clock.add(number)
                    pending.extend(net for _, net in self.outputs[number])
        return clock

    def back_to_cell(self, net, limit=50):
        """The first cell behind net that is not a buffer or inverter, and the inversions on the way."""
        inversions = 0
        for _ in range(limit):
            number, _ = self.driver(net)
            if number is None or not self.is_wire(number):
                return number, inversions
            inversions += self.function[number] == "inverter"
            net = self.inputs[number][0][1]
        return None, inversions

    def enable_mux(self, flop):
        """The cell that selects the flip-flop's own output back into D, and the enable that selects
        it, or None. The cell is the D driver or one step behind it; D is analysed as a function of
        the sources behind the buffers and inverters of both."""
        pins = dict(self.inputs[flop])
        if "D" not in pins:
            return None
        first, to_d = self.back_to_cell(pins["D"])
        if first is None or self.kind(first) != "logic":
            return None
        candidates = [first]
        for _, net in self.inputs[first]:
            behind, _ = self.back_to_cell(net)
            if behind is not None and self.kind(behind) == "logic" and behind not in candidates:
                candidates.append(behind)
        for mux in candidates:
            key = self.enable(flop, first, to_d % 2, mux)
            if key is not None:
                return mux, key
        return None

    def source(self, net):
        found = through(self.netlist, self.cells, net)
        if found.kind == "constant":
            return ("constant", found.name == "1'b1", found.inversions % 2)
        if found.kind == "cell" and self.cells[found.master].single() in ("low", "high"):
            return ("constant", self.cells[found.master].single() == "high", found.inversions % 2)
        return ((found.kind, found.name, found.pin), None, found.inversions % 2)

    def enable(self, flop, first, inverted, mux, widest=14):
        own = ("cell", self.names[flop])
        cut = [mux] if mux == first else [mux, first]
        sources = {number: [(pin, self.source(net)) for pin, net in self.inputs[number]] for number in cut}
        if not any(root[:2] == own for _, (root, _, _) in sources[mux] if root != "constant"):
            return None
        variables = []
        for number in cut:
            for _, (root, _, _) in sources[number]:
                if root != "constant" and root not in variables and not (number == first and root[1] == self.names[mux]):
                    variables.append(root)
        if len(variables) > widest:
            return None
        rows = 1 << len(variables)
        full = (1 << rows) - 1
        column = {root: sum(1 << row for row in range(rows) if row >> index & 1)
                  for index, root in enumerate(variables)}

        computed = {}
        for number in cut:
            values = {}
            for pin, (root, level, parity) in sources[number]:
                if root == "constant":
                    value = full if level else 0
                elif number == first and root[1] == self.names[mux] and mux != first:
                    value = computed[mux]
                else:
                    value = column[root]
                values[pin] = value ^ (full if parity else 0)
            outputs = self.cell[number].outputs()
            if len(outputs) != 1:
                return None
            result = self.cell[number].evaluate(outputs[0], values, full)
            if result is None:
                return None
            computed[number] = result
        data = computed[first] ^ (full if inverted else 0)

        # rows where the flip-flop's output is 0, and D there and in the same row with the output at 1
        feedback = [root for root in variables if root[:2] == own]
        if len(feedback) != 1:
            return None
        step = 1 << variables.index(feedback[0])
        low = full & ~column[feedback[0]]
        at_zero = data & low
        at_one = (data >> step) & low
        # the source is the flip-flop's output pin; QN holds the inverse of what D loaded
        if feedback[0][2].startswith("QN"):
            holding = low & at_zero & ~at_one
        else:
            holding = low & ~at_zero & at_one
        if not holding or not (low & ~(at_zero ^ at_one)):
            return None

        # the enable: a source at one level in every holding row, with D taking data and never the
        # output at its other level
        for root in variables:
            if root in feedback:
                continue
            for level in (0, 1):
                other = low & (column[root] if level == 0 else full & ~column[root])
                if holding & other:
                    continue
                if other & (at_zero ^ at_one):
                    continue
                loaded = at_zero & other
                if loaded and loaded != other:
                    return (root, level)
        return ("alone", self.names[mux])

    def reach(self, starts, step):
        """Unit bits reached from each start by step(number, memo), depth first, each cell once."""
        memo = {}
        for start in starts:
            if start in memo:
                continue
            stack = [(start, iter(step(start, None)))]
            active = {start}
            while stack:
                number, pending = stack[-1]
                for child in pending:
                    if child not in memo and child not in active:
                        active.add(child)
                        stack.append((child, iter(step(child, None))))
                        break
                else:
                    stack.pop()
                    active.discard(number)
                    memo[number] = step(number, memo)
        return memo


def attribute(design, clock):
    """Class and unit shares of every cell that is not a macro."""
    count = len(design.names)
    units = len(design.units)
    scan_bit = 1 << units
    edge_bit = 1 << (units + 1)
    unit_mask = (1 << units) - 1
    classes = [None] * count
    shares = [None] * count

    flop_unit = {}
    for number in range(count):
        if design.kind(number) in ("flop", "latch"):
            unit = design.name_unit(number)
            if unit is None:
                fail(f"flip-flop {design.names[number]} matches no unit of {design.netlist.top}")
            flop_unit[number] = unit
            classes[number] = "flip-flops"
            shares[number] = {unit: 1.0}
    for number in clock:
        classes[number] = "clock buffers and gates"
        shares[number] = {design.units.index(CLOCK_UNIT): 1.0}
    for number in range(count):
        if design.kind(number) == "gate" and classes[number] is None:
            classes[number] = "clock buffers and gates"
            shares[number] = {design.units.index(CLOCK_UNIT): 1.0}

    gates, _ = flop_gates(design.netlist, design.cells)
    design.gated = {flop for flop in flop_unit if gates.get(design.names[flop])}
    muxes = {}
    for flop in flop_unit:
        if flop in design.gated:
            continue
        found = design.enable_mux(flop)
        if found and classes[found[0]] is None:
            classes[found[0]] = "enable muxes"
            shares[found[0]] = {flop_unit[flop]: 1.0}
            muxes[flop] = found
    for number in range(count):
        if classes[number] is None and design.function[number] == "inverter":
            driver, _ = design.driver(design.inputs[number][0][1])
            if driver in flop_unit:
                classes[number] = "output inverters"
                shares[number] = {flop_unit[driver]: 1.0}

    def endpoint_unit(number, pin):
        unit = design.name_unit(number)
        if unit is not None:
            return 1 << unit
        return scan_bit if SCAN_PORT.match(pin) else edge_bit

    def open_logic(number):
        return number is not None and design.kind(number) == "logic" and number not in clock

    def forward(number, memo):
        children = []
        bits = 0
        for _, net in design.outputs[number]:
            for load, pin in design.loads(net):
                if load is None:
                    bits |= scan_bit if SCAN_PORT.match(pin) else edge_bit
                elif open_logic(load):
                    children.append(load)
                    if memo is not None:
                        bits |= memo.get(load, 0)
                elif load in flop_unit:
                    bits |= scan_bit if pin in SCAN_PINS else (1 << flop_unit[load])
                elif design.kind(load) == "gate":
                    bits |= scan_bit if pin == "SE" else endpoint_unit(load, pin) if pin == "ENA" else 0
                elif design.kind(load) == "macro" and pin not in clock_pins(design.cell[load]):
                    bits |= endpoint_unit(load, pin)
        return children if memo is None else bits

    def backward(number, memo):
        children = []
        bits = 0
        for _, net in design.inputs[number]:
            driver, pin = design.driver(net)
            if driver is None:
                bits |= scan_bit if pin and SCAN_PORT.match(pin) else edge_bit
            elif open_logic(driver):
                children.append(driver)
                if memo is not None:
                    bits |= memo.get(driver, 0)
            elif driver in flop_unit:
                bits |= 1 << flop_unit[driver]
            elif design.kind(driver) == "macro":
                bits |= endpoint_unit(driver, pin)
        return children if memo is None else bits

    # cells fed by a steering unit's registers, through their buffer and inverter trees
    steered = {}
    for flop, unit in flop_unit.items():
        if unit not in design.steering:
            continue
        nets = [net for _, net in design.outputs[flop]]
        while nets:
            net = nets.pop()
            for load, _ in design.loads(net):
                if open_logic(load) and load not in steered:
                    steered[load] = unit
                    if design.is_wire(load):
                        nets.extend(net for _, net in design.outputs[load])

    rest = [number for number in range(count) if classes[number] is None and open_logic(number)]
    ahead = design.reach(rest, forward)
    behind = design.reach([number for number in rest if not ahead[number] & unit_mask], backward)
    for number in rest:
        classes[number] = "other"
        bits = ahead[number] & unit_mask
        if number in steered:
            shares[number] = {steered[number]: 1.0}
            continue
        if not bits and ahead[number] & (scan_bit | edge_bit) == scan_bit:
            bits = 1 << design.scan_unit
        if not bits:
            bits = behind[number] & unit_mask
        if not bits and (ahead[number] | behind[number]) & scan_bit:
            bits = 1 << design.scan_unit
        if not bits:
            if design.loose is None:
                design.units.append(LOOSE_UNIT)
                design.loose = len(design.units) - 1
            shares[number] = {design.loose: 1.0}
            continue
        chosen = [unit for unit in range(units) if bits >> unit & 1]
        shares[number] = {unit: 1.0 / len(chosen) for unit in chosen}
    for number in range(count):
        if classes[number] is None and design.kind(number) != "macro":
            fail(f"{design.names[number]} ({design.netlist.instances[design.names[number]][0]}) has no class")
    return classes, shares, muxes, flop_unit


# tables

def print_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("  ".join(text.ljust(widths[0]) if column == 0 else text.rjust(widths[column])
                        for column, text in enumerate(row)).rstrip())


def unit_tables(design, classes, shares, watts):
    """Power and cell count of each unit and class, the repair and hold cells among other, and
    the macros by master."""
    power, cells, macros = {}, {}, {}
    for number, name in enumerate(design.names):
        value = watts(name)
        if design.kind(number) == "macro":
            entry = macros.setdefault(design.netlist.instances[name][0], [0, 0.0])
            entry[0] += 1
            entry[1] += value
            continue
        kinds = [classes[number]]
        if classes[number] == "other" and REPAIR_NAME.match(name):
            kinds.append("repair")
        for unit, share in shares[number].items():
            for kind in kinds:
                power[unit, kind] = power.get((unit, kind), 0.0) + value * share
                cells[unit, kind] = cells.get((unit, kind), 0.0) + share
    return power, cells, macros


def print_units(design, power, cells):
    columns = CLASSES + ["repair"]
    header = ["unit", "flip-flops", "clock", "enable muxes", "inverters", "other", "(repair, hold)", "logic"]
    for title, table, form in (("mW", power, lambda value: f"{value * 1e3:.3f}"),
                               ("cells", cells, lambda value: f"{value:.0f}")):
        rows = [[f"{header[0]} ({title})"] + header[1:]]
        for unit, name in enumerate(design.units + ["logic"]):
            picked = range(len(design.units)) if name == "logic" else [unit]
            values = [sum(table.get((chosen, kind), 0.0) for chosen in picked) for kind in columns]
            rows.append([name] + [form(value) for value in values] + [form(sum(values[:len(CLASSES)]))])
        print_table(rows)
        print()


def gating_saving(design, flop_unit, muxes, table, watts, gated_flop, gate_power, args):
    """Per unit: enabled flip-flops, those in groups worth a gate, groups, gates, and the power that
    the flip-flops and muxes save and the gates cost."""
    groups = {}
    for flop, (_, key) in muxes.items():
        groups.setdefault((flop_unit[flop], key), []).append(flop)
    saving = {unit: [0, 0, 0, 0, 0, 0.0, 0.0, 0.0] for unit in range(len(design.units))}
    for number, unit in flop_unit.items():
        saving[unit][0] += 1
    for (unit, _), flops in groups.items():
        entry = saving[unit]
        entry[1] += len(flops)
        roots = {through(design.netlist, design.cells, design.netlist.pin_net(design.names[flop], "CLK")).name
                 for flop in flops}
        if len(flops) < args.smallest_group or roots != {args.clock}:
            continue
        gates = math.ceil(len(flops) / args.gate_load)
        entry[2] += len(flops)
        entry[3] += 1
        entry[4] += gates
        entry[5] += sum(max(0.0, table[design.names[flop]][1] - gated_flop) for flop in flops)
        entry[6] += sum(watts(design.names[muxes[flop][0]]) for flop in flops)
        entry[7] += gates * gate_power
    return saving


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True, help="a Liberty file; every cell must be in one")
    parser.add_argument("--limits", required=True, help="the level's sign-off limits ([power] macro_mw)")
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=RUN",
                        help="a hardened block and the folder of its own power run")
    parser.add_argument("--instances", help="instance power table, instead of the run's own")
    parser.add_argument("--reference", metavar="RUN",
                        help="power run whose gated ingress rows give a gated flip-flop's and a gate's power "
                             "(the level's own run if not given)")
    parser.add_argument("--clock", default="clk", help="the clock port whose flip-flops may be gated")
    parser.add_argument("--target", type=float, default=20.0, help="logic power saving asked, in percent")
    parser.add_argument("--baseline", type=float, metavar="MW",
                        help="logic power of the release before, in mW; the run's logic power must be the "
                             "target's share below it, or the script fails")
    parser.add_argument("--gate-load", type=int, default=22, help="flip-flops that one gate clocks at most")
    parser.add_argument("--smallest-group", type=int, default=4, help="fewest flip-flops worth a gate")
    parser.add_argument("netlist", help="final netlist of the level")
    parser.add_argument("run", help="folder of the level's sign-off run over the workload's peak")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
    except ReadError as error:
        fail(str(error))
    if netlist.top not in LEVELS:
        fail(f"{args.netlist}: no units are set for {netlist.top}")
    instances_path = args.instances or pathlib.Path(args.run) / "power" / "instances.tsv"
    table = read_instances(instances_path)
    figures = run_figures(args.run)
    try:
        cells = read_liberty(args.liberty, netlist.masters())
        netlist.connect(cells)
    except ReadError as error:
        fail(str(error))

    # the same instances in the table and the netlist, fill and tap cells aside
    missing = [name for name, (cell, _) in table.items() if name not in netlist.instances and not PHYSICAL.match(cell)]
    extra = [name for name in netlist.instances if name not in table]
    differ = [name for name, (cell, _) in table.items()
              if name in netlist.instances and netlist.instances[name][0] != cell]
    for names, text in ((missing, "instances of the power table are not in the netlist"),
                        (extra, "instances of the netlist are not in the power table"),
                        (differ, "instances have another cell in the power table than in the netlist")):
        if names:
            fail(f"{len(names)} {text}: {', '.join(names[:3])}")

    try:
        with open(args.limits, "rb") as file:
            macro_mw = tomllib.load(file).get("power", {}).get("macro_mw", {})
    except OSError as error:
        fail(f"cannot read {args.limits}: {error.strerror}")
    block_mw = {}
    for entry in args.block:
        master, folder = entry.split("=", 1)
        block_mw[master] = run_figures(folder)["power_mw"]

    def watts(name):
        # a hardened block counts with its own run's power, a memory with what sign-off adds to it
        cell = netlist.instances[name][0]
        value = block_mw[cell] * 1e-3 if cell in block_mw else table[name][1]
        return value + macro_mw.get(cell, 0.0) * 1e-3

    design = Design(netlist, cells, LEVELS[netlist.top])
    classes, shares, muxes, flop_unit = attribute(design, design.clock_cells())
    power, counts, macros = unit_tables(design, classes, shares, watts)

    print(f"{netlist.top}: power at the workload's peak by unit and cell class, from {instances_path}")
    print("A cell that serves several units is split between them in equal parts.")
    print()
    print_units(design, power, counts)
    parts = {}
    for number, name in enumerate(design.names):
        if classes[number] == "clock buffers and gates":
            part = "clock gates" if design.kind(number) == "gate" else "clock buffers and inverters"
        elif classes[number] == "other" and REPAIR_NAME.match(name):
            part = f"repair and hold {design.function[number] or 'other cell'}s"
        else:
            continue
        entry = parts.setdefault(part, [0, 0.0])
        entry[0] += 1
        entry[1] += watts(name)
    print("; ".join(f"{part} {number} at {value * 1e3:.3f} mW" for part, (number, value) in sorted(parts.items())))
    logic = sum(value for (_, kind), value in power.items() if kind != "repair")
    unplaced = sum(value for name, (_, value) in table.items() if name not in netlist.instances)
    total = logic + unplaced + sum(value for _, value in macros.values())
    for master, (number, value) in sorted(macros.items()):
        added = f", {macro_mw[master]:g} mW each added by sign-off" if master in macro_mw else \
            f", each at its own run's {block_mw[master]:.2f} mW" if master in block_mw else ""
        print(f"macros {master}: {number}, {value * 1e3:.3f} mW{added}")
    print(f"total {total * 1e3:.3f} mW, sign-off {figures['power_mw']:.3f} mW; logic {logic * 1e3:.3f} mW")
    if abs(total * 1e3 - figures["power_mw"]) > 1e-6 * figures["power_mw"]:
        fail(f"the units add up to {total * 1e3:.6f} mW, and the sign-off's total is {figures['power_mw']:.6f} mW")

    # reference powers of a gated flip-flop and a gate
    reference_path = pathlib.Path(args.reference or args.run) / "power" / "instances.tsv"
    reference = table if args.reference is None else read_instances(reference_path)
    wanted = {cell for name, (cell, _) in reference.items() if GATED_REFERENCE.match(name)} - set(cells)
    if wanted:
        try:
            cells.update(read_liberty(args.liberty, wanted))
        except ReadError as error:
            fail(str(error))
    flops_ref = [value for name, (cell, value) in reference.items()
                 if GATED_REFERENCE.match(name) and cells[cell].kind == "flop"]
    gates_ref = [value for name, (cell, value) in reference.items()
                 if GATED_REFERENCE.match(name) and cells[cell].kind == "gate"]
    if not flops_ref or not gates_ref:
        fail(f"{reference_path}: no gated ingress row flip-flops and gates to take as reference")
    gated_flop = sum(flops_ref) / len(flops_ref)
    gate_power = sum(gates_ref) / len(gates_ref)
    ungated = [table[design.names[flop]][1] for flop in flop_unit if flop not in design.gated]
    print(f"gated ingress row in {reference_path}: flip-flop {gated_flop * 1e6:.3f} uW ({len(flops_ref)}), "
          f"gate {gate_power * 1e6:.3f} uW ({len(gates_ref)}); ungated flip-flop here "
          f"{sum(ungated) / max(len(ungated), 1) * 1e6:.3f} uW on average ({len(ungated)})")
    print()

    saving = gating_saving(design, flop_unit, muxes, table, watts, gated_flop, gate_power, args)
    print(f"Saving from gating each enable group of {args.smallest_group} or more flip-flops on {args.clock}, "
          f"{args.gate_load} flip-flops a gate at most:")
    rows = [["unit", "flip-flops", "enabled", "gated", "groups", "gates", "flip-flops mW", "muxes mW", "gates mW",
             "saving mW"]]
    totals = [0] * 8
    for unit, name in enumerate(design.units):
        entry = saving[unit]
        totals = [a + b for a, b in zip(totals, entry)]
        rows.append([name] + [str(value) for value in entry[:5]] + [f"{value * 1e3:.3f}" for value in entry[5:]]
                    + [f"{(entry[5] + entry[6] - entry[7]) * 1e3:.3f}"])
    rows.append(["logic"] + [str(value) for value in totals[:5]] + [f"{value * 1e3:.3f}" for value in totals[5:]]
                + [f"{(totals[5] + totals[6] - totals[7]) * 1e3:.3f}"])
    print_table(rows)
    after = logic - (totals[5] + totals[6] - totals[7])
    bar = logic * (1 - args.target / 100)
    verdict = "meets it" if after <= bar else f"misses it by {(after - bar) * 1e3:.3f} mW"
    print(f"logic after gating {after * 1e3:.3f} mW ({100 * (after - logic) / logic:+.1f}%), "
          f"target at most {bar * 1e3:.3f} mW ({args.target:g}% below {logic * 1e3:.3f} mW): {verdict}")
    if args.baseline is None:
        return 0

    # the run against the release before
    baseline = args.baseline / 1e3
    bar = baseline * (1 - args.target / 100)
    passed = logic <= bar
    print(f"{'PASS' if passed else 'FAIL'} logic power {logic * 1e3:.3f} mW, "
          f"{100 * (logic - baseline) / baseline:+.1f}% against {baseline * 1e3:.3f} mW, "
          f"at most {bar * 1e3:.3f} mW ({args.target:g}% below)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
