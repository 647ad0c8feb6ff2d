#!/usr/bin/env python3
"""Flip-flops of a flat netlist behind a clock gate, and the gates' names and test enables.

A flip-flop is behind a gate when its clock pin leads back, through buffers and
inverters, to the GCLK pin of an ICG (ICGx*_ASAP7_75t_*). Every ICG must be the
one inside the clock_gate wrapper, so its instance name must have one of these
forms, where GATE is the name of an instance of module clock_gate in the RTL and
PATH is any hierarchy above it (or none):

  PATH.GATE.u_icg           as synthesis flattens the wrapper
  PATH.GATE.u_icg_clone     a copy that the layout flow makes to split the load
  PATH.GATE.u_icg_cloneN    the same, numbered (N is one or more digits)

The SE pin of every ICG must lead back to the scan enable port through buffers
and an even number of inverters. A gate whose GCLK reaches macro clock pins alone
may have SE tied low instead; such gates are counted apart. The check fails on
any other gate, on a clock pin that leads to anything but a port or a gate, and
on any netlist text that it cannot read.
"""

import argparse
import gzip
import pathlib
import re
import sys

ICG_MASTER = re.compile(r"ICGx\w*_ASAP7_75t_\w+$")
ICG_PINS = ("CLK", "ENA", "SE", "GCLK")
CLONE_TAG = r"(?:_clone\d*)?"


class ReadError(Exception):
    pass


# liberty

class Pin:
    __slots__ = ("direction", "function", "clock")

    def __init__(self):
        self.direction = None
        self.function = None
        self.clock = False


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.pins = {}
        self.functions = {}
        self.tables = {}

    def direction(self, pin):
        found = self.pins.get(pin)
        if found is None and "[" in pin:
            found = self.pins.get(pin.split("[")[0])
        return found.direction if found else None

    def inputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.direction == "input")

    def outputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.direction == "output")

    def evaluate(self, output, values, full):
        """Value of an output for the inputs' values, each an integer of parallel bits, or None."""
        if output not in self.functions:
            function = self.pins[output].function
            self.functions[output] = None if function is None else \
                compile_function(function, self.inputs(), self.name)
        compiled = self.functions[output]
        return None if compiled is None else compiled(values, full)

    def table(self, output):
        """Truth table of an output over the cell's inputs, bit r for the inputs' values in r."""
        if output not in self.tables:
            inputs = self.inputs()
            rows = 1 << len(inputs)
            columns = {name: sum(1 << row for row in range(rows) if row >> index & 1)
                       for index, name in enumerate(inputs)}
            self.tables[output] = self.evaluate(output, columns, (1 << rows) - 1)
        return self.tables[output]

    def single(self):
        """'buffer', 'inverter', 'low' or 'high' for a one-output cell of that function, else None."""
        if self.kind != "logic":
            return None
        outputs = self.outputs()
        if len(outputs) != 1:
            return None
        table = self.table(outputs[0])
        if table is None:
            return None
        inputs = self.inputs()
        full = (1 << (1 << len(inputs))) - 1
        if table == 0:
            return "low"
        if table == full:
            return "high"
        if len(inputs) == 1:
            return {0b10: "buffer", 0b01: "inverter"}.get(table)
        return None


LIBERTY_STATEMENT = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"|[^;{}\"]*?)\s*;")
CELL_HEADER = re.compile(r"\n[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")


def parse_cell(name, text, start):
    # Liberty files give one group or attribute a line, so the cell is read line by line.
    cell = Cell(name)
    stack = []
    position = start
    while position < len(text):
        newline = text.find("\n", position)
        newline = len(text) if newline < 0 else newline
        line = text[position:newline]
        position = newline + 1
        if "{" not in line and "}" not in line and ":" not in line:
            continue
        if "/*" in line:
            line = re.sub(r"/\*.*?\*/", "", line)
        for match in LIBERTY_STATEMENT.finditer(line):
            group, argument, close, attribute, value = match.groups()
            if close:
                stack.pop()
                if not stack:
                    return cell
            elif group:
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                path = [entry for entry, _ in stack[1:]]
                if path in (["pin"], ["bus"]):
                    cell.pins.setdefault(argument, Pin())
                elif path in (["ff"], ["latch"]) and cell.kind == "logic":
                    cell.kind = "flop" if group == "ff" else "latch"
                elif path == ["memory"]:
                    cell.kind = "macro"
            elif stack:
                value = value.strip().strip('"')
                path = [entry for entry, _ in stack[1:]]
                if not path:
                    if attribute == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif attribute == "is_macro_cell" and value == "true":
                        cell.kind = "macro"
                elif path in (["pin"], ["bus"]):
                    pin = cell.pins[stack[-1][1]]
                    if attribute == "direction":
                        pin.direction = value
                    elif attribute == "function":
                        pin.function = value
                    elif attribute == "clock":
                        pin.clock = value == "true"
    raise ReadError(f"cell {name} has no end")


def read_liberty(paths, wanted):
    """The cells named in wanted, from the first Liberty file that holds each."""
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as file:
                text = file.read()
        except OSError as error:
            raise ReadError(f"cannot read Liberty {path}: {error.strerror or error}")
        for match in CELL_HEADER.finditer(text):
            name = match.group(1)
            if name in wanted and name not in cells:
                cells[name] = parse_cell(name, text, match.start())
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ReadError(f"no Liberty cell for {len(missing)} masters: {', '.join(missing[:5])}")
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[()!'*&|+^])")


def compile_function(function, inputs, cell):
    """A Liberty function as a Python function of its inputs' values, each an integer of parallel
    bits, and of the all-ones value (! and ' bind first, then ^, then * & and a blank, then + and |)."""
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ReadError(f"{cell}: cannot read function {function!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    at = [0]

    def peek():
        return tokens[at[0]]

    def take():
        at[0] += 1
        return tokens[at[0] - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ReadError(f"{cell}: unbalanced function {function!r}")
        elif token == "!":
            value = f"(full ^ {primary()})"
        elif token in ("0", "1"):
            value = "0" if token == "0" else "full"
        elif token in inputs:
            value = f"values[{token!r}]"
        else:
            raise ReadError(f"{cell}: function {function!r} names {token!r}, not an input")
        while peek() == "'":
            take()
            value = f"(full ^ {value})"
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            value = f"({value} ^ {primary()})"
        return value

    def product():
        value = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {exclusive()})"
        return value

    def either():
        value = product()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {product()})"
        return value

    source = either()
    if peek() is not None:
        raise ReadError(f"{cell}: cannot read function {function!r}")
    return eval(f"lambda values, full: {source}")


# netlist

IDENTIFIER = r"(?:\\\S+(?=\s|$)|[A-Za-z_][\w$]*)"
SPACE = re.compile(r"(?:\s+|//[^\n]*|/\*.*?\*/)*", re.DOTALL)
MODULE = re.compile(r"module\s+(" + IDENTIFIER + r")\s*(?:\(([^;]*)\))?\s*;")
DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]*);")
ASSIGN = re.compile(r"assign\s+([^;=]+?)\s*=\s*([^;]+?)\s*;")
END = re.compile(r"endmodule\b")
INSTANCE = re.compile(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(([^;]*)\)\s*;")
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(?:,|(?=\s*$))")
TERM = re.compile(r"\s*(?:(\d+)'[bB]([01]+)|(" + IDENTIFIER + r")\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?)\s*(?:,|$)")
NAME_LIST = re.compile(r"\s*(" + IDENTIFIER + r")\s*(?:,|$)")


def clean(name):
    return name[1:].rstrip() if name.startswith("\\") else name


class Netlist:
    """One flat module: its ports, instances and, once connected, each net's driver and loads."""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []
        self.driver = {}
        self.loads = {}
        try:
            text = pathlib.Path(path).read_text()
        except OSError as error:
            raise ReadError(f"cannot read netlist {path}: {error.strerror or error}")
        self.text = text
        self.parse(text)
        del self.text

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise ReadError(f"{self.path}:{line}: {message}")

    def parse(self, text):
        position = 0
        pending = []
        ended = False
        while True:
            position = SPACE.match(text, position).end()
            if position >= len(text):
                break
            if ended:
                self.fail(position, "text after endmodule (only one flat module is read)")
            if self.top is None:
                match = MODULE.match(text, position)
                if not match:
                    self.fail(position, f"expected a module, found {text[position:position + 40]!r}")
                self.top = clean(match.group(1))
            elif (match := END.match(text, position)):
                ended = True
            elif (match := DECLARATION.match(text, position)):
                self.declare(match, position)
            elif (match := ASSIGN.match(text, position)):
                pending.append(("assign", match, position))
            elif (match := INSTANCE.match(text, position)):
                if match.group(1) in ("module", "reg", "always", "initial", "parameter", "localparam"):
                    self.fail(position, f"a flat netlist holds no {match.group(1)}")
                pending.append(("instance", match, position))
            else:
                self.fail(position, f"cannot read {text[position:position + 60].splitlines()[0]!r}")
            position = match.end()
        if self.top is None:
            raise ReadError(f"{self.path}: no module")
        if not ended:
            raise ReadError(f"{self.path}: module {self.top} has no endmodule")
        for kind, match, position in pending:
            if kind == "assign":
                target = self.expression(match.group(1), position)
                source = self.expression(match.group(2), position)
                if len(target) != len(source):
                    self.fail(position, f"assignment of {len(source)} bits to {len(target)}")
                self.aliases.extend(zip(target, source))
            else:
                self.instance(match, position)
        if not self.instances:
            raise ReadError(f"{self.path}: no cell instances")

    def declare(self, match, position):
        kind, high, low, names = match.groups()
        bits = None
        if high is not None:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        offset = 0
        while offset < len(names.strip()):
            item = NAME_LIST.match(names.strip(), offset)
            if not item:
                self.fail(position, f"cannot read the names of a {kind} declaration")
            name = clean(item.group(1))
            offset = item.end()
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in ([name] if bits is None else [f"{name}[{index}]" for index in bits]):
                    self.ports[bit] = kind

    def expression(self, text, position):
        """Nets of a connection, most significant first; constants as 1'b0 and 1'b1."""
        text = text.strip()
        if text.startswith("{"):
            if not text.endswith("}"):
                self.fail(position, f"cannot read the concatenation {text[:40]!r}")
            text = text[1:-1]
        nets = []
        offset = 0
        while offset < len(text):
            term = TERM.match(text, offset)
            if not term or term.end() == offset:
                self.fail(position, f"cannot read the connection {text[offset:offset + 40]!r}")
            size, value, name, first, last = term.groups()
            if value is not None:
                bits = value.zfill(int(size))[-int(size):]
                nets.extend(f"1'b{bit}" for bit in bits)
            else:
                name = clean(name)
                if first is None:
                    nets.extend([name] if name not in self.ranges else [f"{name}[{i}]" for i in self.ranges[name]])
                elif last is None:
                    nets.append(f"{name}[{first}]")
                else:
                    first, last = int(first), int(last)
                    step = -1 if first >= last else 1
                    nets.extend(f"{name}[{i}]" for i in range(first, last + step, step))
            offset = term.end()
        return nets

    def instance(self, match, position):
        master, name, body = clean(match.group(1)), clean(match.group(2)), match.group(3)
        if name in self.instances:
            self.fail(position, f"instance {name} appears twice")
        pins = []
        offset = 0
        body = body.strip()
        while offset < len(body):
            connection = CONNECTION.match(body, offset)
            if not connection or connection.end() == offset:
                self.fail(position, f"{name}: cannot read the pins {body[offset:offset + 40]!r}")
            pin, expression = connection.groups()
            nets = self.expression(expression, position) if expression else []
            if len(nets) == 1:
                pins.append((pin, nets[0]))
            else:
                pins.extend((f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets))
            offset = connection.end()
        self.instances[name] = (master, pins)

    def connect(self, cells):
        """Drivers and loads of every net, with assigned nets merged and pin directions from cells."""
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for target, source in self.aliases:
            parent[root(target)] = root(source)
        self.root = {net: root(net) for net in parent}
        for port, direction in self.ports.items():
            net = self.net(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for net in ("1'b0", "1'b1"):
            self.driver[net] = ("constant", net)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins:
                direction = cell.direction(pin)
                if direction is None:
                    raise ReadError(f"{name}: {master} has no pin {pin}")
                net = self.net(net)
                if direction == "output":
                    if net in self.driver:
                        other = self.driver[net]
                        raise ReadError(f"net {net} is driven by {other[0]} {other[1]} and by {name} {pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, net):
        return self.root.get(net, net)

    def pin_net(self, name, pin):
        for connected, net in self.instances[name][1]:
            if connected == pin:
                return self.net(net)
        return None

    def masters(self):
        return {master for master, _ in self.instances.values()}


def read_design(netlist_path, liberty_paths):
    netlist = Netlist(netlist_path)
    cells = read_liberty(liberty_paths, netlist.masters())
    netlist.connect(cells)
    return netlist, cells


# tracing

class Source:
    """What a net leads back to through buffers and inverters."""
    __slots__ = ("kind", "name", "master", "pin", "inversions")

    def __init__(self, kind, name, master=None, pin=None, inversions=0):
        self.kind = kind
        self.name = name
        self.master = master
        self.pin = pin
        self.inversions = inversions


def through(netlist, cells, net, limit=200):
    inversions = 0
    for _ in range(limit):
        driver = netlist.driver.get(net)
        if driver is None:
            return Source("undriven", net, inversions=inversions)
        name, pin = driver
        if name in ("port", "constant"):
            return Source(name, pin, inversions=inversions)
        master = netlist.instances[name][0]
        function = cells[master].single()
        if function not in ("buffer", "inverter"):
            return Source("cell", name, master, pin, inversions)
        inversions += function == "inverter"
        net = netlist.pin_net(name, cells[master].inputs()[0])
    raise ReadError(f"net {net} passes more than {limit} buffers")


def clock_pins(cell):
    return [name for name, pin in cell.pins.items() if pin.clock and pin.direction == "input"]


def flop_gates(netlist, cells):
    """The ICG that clocks each flip-flop, or None for one clocked from a port."""
    gates = {}
    faults = []
    for name, (master, _) in netlist.instances.items():
        cell = cells[master]
        if cell.kind != "flop":
            continue
        pins = clock_pins(cell)
        if len(pins) != 1:
            raise ReadError(f"{master} ({name}) has {len(pins)} clock pins")
        gates[name] = None
        net = netlist.pin_net(name, pins[0])
        if net is None:
            faults.append(f"{name}: clock pin {pins[0]} is not connected")
            continue
        source = through(netlist, cells, net)
        if source.kind == "cell" and cells[source.master].kind == "gate" and source.pin == "GCLK":
            gates[name] = source.name
        elif source.kind != "port":
            faults.append(f"{name}: clock leads back to {source.kind} {source.name} "
                          f"{source.master or ''} {source.pin or ''}, not to a port or an ICG".replace("  ", " "))
    return gates, faults


def gated_loads(netlist, cells, gate):
    """Pins below a gate's GCLK, through buffers and inverters, by kind."""
    found = {"flop": 0, "macro": 0, "other": 0}
    nets = [netlist.pin_net(gate, "GCLK")]
    seen = set()
    while nets:
        net = nets.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                found["other"] += 1
                continue
            cell = cells[netlist.instances[name][0]]
            if cell.single() in ("buffer", "inverter"):
                nets.append(netlist.pin_net(name, cell.outputs()[0]))
            elif cell.kind in ("flop", "macro") and pin in clock_pins(cell):
                found[cell.kind] += 1
            else:
                found["other"] += 1
    return found


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


# wrapper names from the RTL

def wrapper_names(rtl):
    sources = sorted(pathlib.Path(rtl).glob("*.v"))
    if not sources:
        raise ReadError(f"no Verilog sources in {rtl}")
    text = "\n".join(path.read_text() for path in sources)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    wrapper = re.search(r"\bmodule\s+clock_gate\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not wrapper:
        raise ReadError(f"no module clock_gate in {rtl}")
    inner = re.findall(r"\b(ICG\w+)\s+(\w+)\s*\(", wrapper.group(1))
    if len(inner) != 1:
        raise ReadError(f"module clock_gate in {rtl} holds {len(inner)} ICG instances, not one")
    gates = set(re.findall(r"\bclock_gate\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text))
    if not gates:
        raise ReadError(f"no instance of clock_gate in {rtl}")
    return inner[0][1], sorted(gates)


def name_pattern(icg, gates):
    alternatives = "|".join(re.escape(gate) for gate in gates)
    return re.compile(r"(?:.+\.)?(?:" + alternatives + r")\." + re.escape(icg) + CLONE_TAG + r"$")


def check(netlist, cells, icg, gates, scan_enable):
    """Each ICG as (name, pins below it by kind, test enable), and the failures."""
    if netlist.ports.get(scan_enable) != "input":
        raise ReadError(f"{netlist.top} has no input port {scan_enable}")
    pattern = name_pattern(icg, gates)
    flop_gate, failures = flop_gates(netlist, cells)
    records = []
    for name in sorted(name for name, (master, _) in netlist.instances.items() if cells[master].kind == "gate"):
        master = netlist.instances[name][0]
        if not ICG_MASTER.match(master):
            failures.append(f"{name}: clock gate {master} is not an ASAP7 ICG")
            continue
        missing = [pin for pin in ICG_PINS if netlist.pin_net(name, pin) is None]
        if missing:
            failures.append(f"{name}: {', '.join(missing)} not connected")
            continue
        if not pattern.match(name):
            failures.append(f"{name}: ICG outside the clock_gate wrapper, its name is not "
                            f"PATH.GATE.{icg}[_clone[N]] with GATE one of {', '.join(gates)}")
        loads = gated_loads(netlist, cells, name)
        macros_only = loads["macro"] > 0 and loads["flop"] == 0 and loads["other"] == 0

        source = through(netlist, cells, netlist.pin_net(name, "SE"))
        value = None
        if source.kind == "constant":
            value = source.name == "1'b1"
        elif source.kind == "cell" and cells[source.master].single() in ("low", "high"):
            value = cells[source.master].single() == "high"
        if value is not None:
            value ^= bool(source.inversions % 2)
        if source.kind == "port" and source.name == scan_enable and source.inversions % 2 == 0:
            test = f"on {scan_enable}"
        elif value is False:
            test = "tied low"
            if not macros_only:
                below = [count(loads["flop"], "flip-flop")] if loads["flop"] else []
                below += [count(loads["other"], "other pin")] if loads["other"] else []
                failures.append(f"{name}: SE tied low, though the gate clocks {' and '.join(below)}")
        elif value is True:
            test = "tied high"
            failures.append(f"{name}: SE tied high")
        elif source.kind == "port":
            test = f"from port {source.name}"
            failures.append(f"{name}: SE reaches port {source.name} through "
                            f"{count(source.inversions, 'inverter')}, not {scan_enable} through an even number")
        else:
            test = "from logic"
            failures.append(f"{name}: SE comes from {source.kind} {source.name} {source.master or ''}, "
                            f"not from {scan_enable}".replace(" ,", ","))
        records.append((name, loads, test))
    return flop_gate, records, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", action="append", required=True, help="a Liberty file; every cell and macro must be in one")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, for the clock_gate instances")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("netlist")
    args = parser.parse_args()

    try:
        icg, gates = wrapper_names(args.rtl)
        netlist, cells = read_design(args.netlist, args.liberty)
        flop_gate, records, failures = check(netlist, cells, icg, gates, args.scan_enable)
    except ReadError as error:
        print(f"FAIL clock_gates: {error}")
        return 1

    flops = len(flop_gate)
    gated = sum(1 for gate in flop_gate.values() if gate)
    share = 100.0 * gated / flops if flops else 0.0
    print(f"{netlist.top}: {count(flops, 'flip-flop')}, {gated} behind a clock gate ({share:.2f}%), "
          f"{count(len(records), 'clock gate')}")
    kinds = {}
    for _, loads, test in records:
        clocks = "flip-flops" if loads["flop"] else "macro clock pins alone" if loads["macro"] and not loads["other"] \
            else "no flip-flop or macro"
        kinds[(clocks, test)] = kinds.get((clocks, test), 0) + 1
    for (clocks, test), number in sorted(kinds.items()):
        print(f"  {count(number, 'gate')} clocking {clocks}, test enable {test}")
    per_gate = {}
    for gate in flop_gate.values():
        if gate:
            per_gate[gate] = per_gate.get(gate, 0) + 1
    if per_gate:
        widest = max(per_gate, key=per_gate.get)
        print(f"  flip-flops behind one gate: {min(per_gate.values())} to {per_gate[widest]} ({widest})")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL {len(failures) - 20} more")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
