#!/usr/bin/env python3
"""Picture of the routed slice with every standard cell coloured by its unit.

usage: slice_picture.py DEF NETLIST OUT.png LEF [LEF ...]

The clock tree is every cell reached from the clk and tck ports before a
register or macro (buffers, inverters, clock gates), and any clkbuf* or
clkload* cell. Registers and the few other cells that keep a hierarchical
name take their unit from it; the top's MBIST relays (plane_done, plane_fail,
plane_run) count as MBIST, u_reset_sync and plane_rst_n as configuration and
reset. Every other cell takes the most common unit of the registers (or egress
banks) that it feeds through combinational logic; a cell that feeds only
ports, plane pins or nothing takes that of the registers that drive it.
The picture is drawn with the standard library only (zlib, struct).
"""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

# units

UNITS = [
    # key, legend text, colour
    ("ingress", "ingress ports", (0x1F, 0x5F, 0xC8)),
    ("egress", "egress ports", (0xE0, 0x4A, 0x10)),
    ("ebank", "egress bank input registers", (0x10, 0x9A, 0x5A)),
    ("xport", "transport and credit stages", (0xE8, 0xA8, 0x00)),
    ("config", "configuration, reset", (0xC0, 0x50, 0xB8)),
    ("test", "TAP and MBIST", (0x20, 0xB8, 0xC8)),
    ("clock", "clock tree", (0x10, 0x10, 0x10)),
    ("none", "unassigned", (0xA0, 0xA0, 0xA0)),
]
UNIT_INDEX = {key: i for i, (key, _, _) in enumerate(UNITS)}

NAME_UNITS = [
    (re.compile(r"u_ingress\d+\."), "ingress"),
    (re.compile(r"u_egress\d+\."), "egress"),
    (re.compile(r"u_ebank_p\d+_o\d+\."), "ebank"),
    (re.compile(r"u_x(port|credit)\d+\."), "xport"),
    (re.compile(r"u_config\."), "config"),
    (re.compile(r"u_reset_sync\.|plane_rst_n\["), "config"),
    (re.compile(r"u_tap\.|u_mbist"), "test"),
    (re.compile(r"plane_(done|fail)(_relay)?\[|plane_run\["), "test"),
]

REGISTER = re.compile(r"(DFF|SDF|ASYNC)")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL_NAME = re.compile(r"(FILLER|TAP|TAPCELL|PHY_EDGE|DECAP)")
PHYSICAL_MASTER = re.compile(r"(FILLER|TAPCELL|DECAP)")
CLOCK_NAME = re.compile(r"(clkbuf|clkload)")
CLOCK_PORTS = ("clk", "tck")
PLANE_MASTER = "xbar_plane"
BANK_MASTER = "fakeregfile_64x64"


def fail(message):
    sys.exit(f"slice_picture: {message}")


def name_unit(name):
    for pattern, unit in NAME_UNITS:
        if pattern.match(name):
            return unit
    return None


# readers

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read LEF {path}: {error.strerror}")
        macro = pin = None
        with lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = masters[words[1]] = {"class": "", "size": (0.0, 0.0), "outputs": set()}
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif words[0] == "DIRECTION" and pin is not None and words[1].startswith("OUTPUT"):
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1].split("[")[0] == pin:
                    pin = None
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def read_def(path):
    units = None
    die = None
    components = {}
    pins = []
    section = None
    pin = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read DEF {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS") and components:
                    break
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                for status in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if status in words:
                        at = words.index(status)
                        components[words[1].replace("\\", "")] = (
                            words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5])
                        break
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1].replace("\\", ""), "use": "SIGNAL", "at": None}
                    if "USE" in words:
                        pin["use"] = words[words.index("USE") + 1]
                    pins.append(pin)
                elif pin is not None and ("PLACED" in words or "FIXED" in words):
                    at = words.index("PLACED" if "PLACED" in words else "FIXED")
                    pin["at"] = (float(words[at + 2]), float(words[at + 3]))
    if units is None or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    if not components:
        fail(f"{path}: no placed COMPONENTS")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    die = [(x / units, y / units) for x, y in die]
    components = {name: (m, x / units, y / units, o) for name, (m, x, y, o) in components.items()}
    pins = [(p["name"], p["at"][0] / units, p["at"][1] / units)
            for p in pins if p["use"] == "SIGNAL" and p["at"]]
    return die, components, pins


IDENT = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + IDENT + r")?\s*\)")
NET_TOKEN = re.compile(IDENT)


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs, instances, aliases = set(), set(), [], []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [clean(n) for n in match.group(4).replace(",", " ").split()]
            for name in names:
                if match.group(2) is not None:
                    high, low = int(match.group(2)), int(match.group(3))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (inputs if head == "input" else outputs).update(bits)
        elif head == "assign":
            match = re.match(r"assign\s+(" + IDENT + r")\s*=\s*(" + IDENT + r")\s*$", statement)
            if match:
                aliases.append((clean(match.group(1)), clean(match.group(2))))
        elif head in ("module", "endmodule", "wire", "inout", "reg"):
            continue
        else:
            match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            connections = []
            for pin, expression in PIN_CONNECTION.findall(match.group(3)):
                if expression:
                    nets = [clean(n) for n in NET_TOKEN.findall(expression)]
                    connections.append((pin, nets))
            instances.append((clean(match.group(2)), match.group(1), connections))
    if not instances:
        fail(f"{path}: no cell instances")
    return inputs, outputs, instances, aliases


# assignment

def assign_units(masters, inputs, outputs, instances, aliases):
    count = len(instances)
    kind = []           # 'reg', 'gate', 'macro', 'comb'
    outs_of = []        # output nets of each instance
    drivers = {}        # net -> instance index or -1 for an input port
    sinks = {}          # net -> [(instance index, pin)]
    for index, (name, master, connections) in enumerate(instances):
        lef = masters.get(master)
        if lef is None:
            fail(f"no LEF gives {master} ({name})")
        if lef["class"] == "BLOCK":
            kind.append("macro")
        elif REGISTER.match(master):
            kind.append("reg")
        elif CLOCK_GATE.match(master):
            kind.append("gate")
        else:
            kind.append("comb")
        outs = []
        for pin, nets in connections:
            if pin in lef["outputs"]:
                for net in nets:
                    drivers[net] = index
                    outs.append(net)
            else:
                for net in nets:
                    sinks.setdefault(net, []).append((index, pin))
        outs_of.append(outs)
    for net in inputs:
        drivers[net] = -1
    port_sinks = set(outputs)
    for port, net in aliases:
        if port in outputs:
            port_sinks.add(net)
        elif port in inputs:
            drivers[net] = -1

    unit = [None] * count
    how = [None] * count
    names = [name for name, _, _ in instances]

    # clock tree: from the clock ports through every non-register cell
    clock_nets = [net for net in CLOCK_PORTS if net in drivers or net in sinks]
    if not clock_nets:
        fail("neither clk nor tck is a net of the netlist")
    seen = set(clock_nets)
    while clock_nets:
        net = clock_nets.pop()
        for index, pin in sinks.get(net, ()):
            if kind[index] in ("reg", "macro") or unit[index] == "clock":
                continue
            unit[index], how[index] = "clock", "clock"
            for out in outs_of[index]:
                if out not in seen:
                    seen.add(out)
                    clock_nets.append(out)
    for index, name in enumerate(names):
        if unit[index] is None and kind[index] != "macro" and CLOCK_NAME.match(name):
            unit[index], how[index] = "clock", "clock"

    # hierarchical names
    for index, name in enumerate(names):
        if unit[index] is None and kind[index] != "macro":
            found = name_unit(name)
            if found:
                unit[index], how[index] = found, "name"

    # endpoints: registers and clock gates by name, banks as egress bank,
    # planes and ports as marks that do not vote
    PLANE, PORT = -2, -3
    endpoint_unit = {}
    for index in range(count):
        if kind[index] in ("reg", "gate"):
            endpoint_unit[index] = name_unit(names[index])
        elif kind[index] == "macro":
            master = instances[index][1]
            endpoint_unit[index] = "ebank" if master == BANK_MASTER else None
    endpoint_unit[PLANE] = None
    endpoint_unit[PORT] = None

    def endpoint(index):
        if kind[index] == "macro" and instances[index][1] == PLANE_MASTER:
            return PLANE
        return index

    def is_walked(index):
        return kind[index] == "comb" and unit[index] != "clock"

    def input_nets(index):
        outs = masters[instances[index][1]]["outputs"]
        return [net for pin, nets in instances[index][2] if pin not in outs for net in nets]

    def forward_children(index):
        return [sink for net in outs_of[index] for sink, _ in sinks.get(net, ()) if is_walked(sink)]

    def forward_reached(index, memo):
        reached = set()
        for net in outs_of[index]:
            if net in port_sinks:
                reached.add(PORT)
            for sink, pin in sinks.get(net, ()):
                if kind[sink] == "comb":
                    if unit[sink] != "clock":
                        reached |= memo.get(sink, frozenset())
                elif pin != "CLK":
                    reached.add(endpoint(sink))
        return frozenset(reached)

    def backward_children(index):
        found = []
        for net in input_nets(index):
            driver = drivers.get(net)
            if driver is not None and driver >= 0 and is_walked(driver):
                found.append(driver)
        return found

    def backward_reached(index, memo):
        reached = set()
        for net in input_nets(index):
            driver = drivers.get(net)
            if driver is None or driver < 0:
                continue
            if kind[driver] == "comb":
                if unit[driver] != "clock":
                    reached |= memo.get(driver, frozenset())
            else:
                reached.add(endpoint(driver))
        return frozenset(reached)

    def walk(start, memo, children, reached):
        # depth-first, children first; a loop back onto the stack adds nothing
        stack = [(start, iter(children(start)))]
        on_stack = {start}
        while stack:
            index, pending = stack[-1]
            for child in pending:
                if child not in memo and child not in on_stack:
                    on_stack.add(child)
                    stack.append((child, iter(children(child))))
                    break
            else:
                stack.pop()
                on_stack.discard(index)
                memo[index] = reached(index, memo)

    forward, backward = {}, {}

    def vote(reached):
        tally = Counter(endpoint_unit.get(e) for e in reached)
        tally.pop(None, None)
        if not tally:
            return None
        return tally.most_common(1)[0][0]

    for index in range(count):
        if kind[index] != "comb" or unit[index] is not None:
            continue
        if index not in forward:
            walk(index, forward, forward_children, forward_reached)
        found = vote(forward[index])
        if found:
            unit[index], how[index] = found, "forward"
            continue
        if index not in backward:
            walk(index, backward, backward_children, backward_reached)
        found = vote(backward[index])
        if found:
            reached = forward[index]
            how[index] = "to planes" if PLANE in reached else "backward"
            unit[index] = found
        else:
            unit[index], how[index] = "none", "none"
    return unit, how, kind


# drawing

# 5 x 7 glyphs, rows from the top; g, j, p, q and y have an eighth row below the line
FONT = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 00000 01111 10001 10001 01111 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 10001 11110 10000 10000",
    "q": "00000 00000 01111 10001 10001 01111 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 10001 01111 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "*": "00000 00100 10101 01110 10101 00100 00000",
    "<": "00010 00100 01000 10000 01000 00100 00010",
    ">": "01000 00100 00010 00001 00010 00100 01000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
}
GLYPHS = {ch: [int(row, 2) for row in rows.split()] for ch, rows in FONT.items()}


class Canvas:
    def __init__(self, width, height, colour):
        self.width, self.height = width, height
        self.pixels = [list(colour) * width for _ in range(height)]

    def set(self, x, y, colour, alpha=1.0):
        if 0 <= x < self.width and 0 <= y < self.height:
            row = self.pixels[y]
            at = 3 * x
            if alpha >= 1.0:
                row[at:at + 3] = colour
            else:
                for k in range(3):
                    row[at + k] = int(row[at + k] * (1 - alpha) + colour[k] * alpha + 0.5)

    def get(self, x, y):
        at = 3 * x
        return tuple(self.pixels[y][at:at + 3])

    def fill(self, x0, y0, x1, y1, colour, alpha=1.0):
        for y in range(max(0, y0), min(self.height, y1)):
            for x in range(max(0, x0), min(self.width, x1)):
                self.set(x, y, colour, alpha)

    def rect(self, x0, y0, x1, y1, colour, width=1):
        self.fill(x0, y0, x1, y0 + width, colour)
        self.fill(x0, y1 - width, x1, y1, colour)
        self.fill(x0, y0, x0 + width, y1, colour)
        self.fill(x1 - width, y0, x1, y1, colour)

    def line(self, x0, y0, x1, y1, colour):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            self.set(round(x0 + (x1 - x0) * step / steps), round(y0 + (y1 - y0) * step / steps), colour)

    def text(self, x, y, string, colour, scale=1, halo=None):
        if halo:
            for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1), (-1, -1), (1, 1), (-1, 1), (1, -1)):
                self._text(x + dx, y + dy, string, halo, scale)
        self._text(x, y, string, colour, scale)

    def _text(self, x, y, string, colour, scale):
        for ch in string:
            rows = GLYPHS.get(ch)
            if rows is None:
                fail(f"no glyph for {ch!r}")
            for r, bits in enumerate(rows):
                for c in range(5):
                    if bits & (1 << (4 - c)):
                        self.fill(x + c * scale, y + r * scale, x + (c + 1) * scale, y + (r + 1) * scale, colour)
            x += 6 * scale

    @staticmethod
    def text_width(string, scale=1):
        return len(string) * 6 * scale - scale

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        def chunk(tag, data):
            body = tag + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
        data = (b"\x89PNG\r\n\x1a\n"
                + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0))
                + chunk(b"IDAT", zlib.compress(raw, 9))
                + chunk(b"IEND", b""))
        try:
            with open(path, "wb") as handle:
                handle.write(data)
        except OSError as error:
            fail(f"cannot write {path}: {error.strerror}")


def placed_box(master_size, x, y, orient):
    w, h = master_size
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    return x, y, x + w, y + h


def draw(die, components, pins, masters, cells, scale):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    die_w, die_h = max(xs) - min(xs), max(ys) - min(ys)
    margin = 14
    width = int(die_w * scale) + 2 * margin
    height = int(die_h * scale) + 2 * margin
    white = (255, 255, 255)
    canvas = Canvas(width, height, white)

    def px(x):
        return margin + (x - min(xs)) * scale

    def py(y):
        return margin + (max(ys) - y) * scale

    # die: the L polygon, filled by scanlines
    core = (246, 246, 243)
    edges = list(zip(die, die[1:] + die[:1]))
    for row in range(height):
        y = max(ys) - (row + 0.5 - margin) / scale
        crossings = sorted(x0 + (y - y0) * (x1 - x0) / (y1 - y0)
                           for (x0, y0), (x1, y1) in edges if (y0 <= y < y1) or (y1 <= y < y0))
        for a, b in zip(crossings[0::2], crossings[1::2]):
            canvas.fill(int(round(px(a))), row, int(round(px(b))), row + 1, core)

    # macros: pale fill first, cells over them would be hidden anyway
    planes, banks = [], []
    for name, (master, x, y, orient) in components.items():
        if master == PLANE_MASTER:
            planes.append((name, placed_box(masters[master]["size"], x, y, orient)))
        elif master == BANK_MASTER:
            banks.append((name, placed_box(masters[master]["size"], x, y, orient)))
    for _, (x0, y0, x1, y1) in planes:
        canvas.fill(int(px(x0)), int(py(y1)), int(px(x1)), int(py(y0)), (226, 232, 240))
    for _, (x0, y0, x1, y1) in banks:
        canvas.fill(int(px(x0)), int(py(y1)), int(px(x1)), int(py(y0)), (214, 226, 214))

    # cells: area of each unit in each pixel, the dominant unit drawn with
    # an opacity that follows the pixel's cell density
    area = {}
    for unit, (x0, y0, x1, y1) in cells:
        for gy in range(int(py(y1)), int(py(y0)) + 1):
            top, bottom = max(py(y1), gy), min(py(y0), gy + 1)
            if bottom <= top:
                continue
            for gx in range(int(px(x0)), int(px(x1)) + 1):
                left, right = max(px(x0), gx), min(px(x1), gx + 1)
                if right <= left:
                    continue
                shares = area.setdefault((gx, gy), [0.0] * len(UNITS))
                shares[unit] += (right - left) * (bottom - top)
    for (gx, gy), shares in area.items():
        total = sum(shares)
        best = max(range(len(UNITS)), key=lambda k: shares[k])
        canvas.set(gx, gy, UNITS[best][2], min(1.0, 0.35 + total))

    # outlines and labels of the macros
    dark = (40, 40, 40)
    for name, (x0, y0, x1, y1) in planes:
        canvas.rect(int(px(x0)), int(py(y1)), int(px(x1)), int(py(y0)), dark)
        label = name
        cx, cy = (px(x0) + px(x1)) / 2, (py(y0) + py(y1)) / 2
        canvas.text(int(cx - canvas.text_width(label, 2) / 2), int(cy - 7), label, dark, 2, halo=white)
    for name, (x0, y0, x1, y1) in banks:
        canvas.rect(int(px(x0)), int(py(y1)), int(px(x1)), int(py(y0)), (30, 90, 50))
        match = re.match(r"u_ebank_p(\d+)_o(\d+)", name)
        if match:
            cx = (px(x0) + px(x1)) / 2
            top = int((py(y1) + py(y0)) / 2 - 8)
            for k, part in enumerate((f"p{match.group(1)}", f"o{match.group(2)}")):
                canvas.text(int(cx - canvas.text_width(part) / 2), top + 9 * k, part, dark, 1, halo=white)

    pin_colour = {"in": UNITS[UNIT_INDEX["ingress"]][2], "out": UNITS[UNIT_INDEX["egress"]][2]}

    # die outline
    for (x0, y0), (x1, y1) in edges:
        canvas.line(int(round(px(x0))), int(round(py(y0))), int(round(px(x1))), int(round(py(y1))), dark)

    # I/O pins as ticks pointing out of the nearest die edge
    def inside(x, y):
        crossings = 0
        for (x0, y0), (x1, y1) in edges:
            if (y0 <= y < y1) or (y1 <= y < y0):
                if x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                    crossings += 1
        return crossings % 2 == 1

    def tick(x, y):
        best = None
        for (x0, y0), (x1, y1) in edges:
            if x0 == x1 and min(y0, y1) <= y <= max(y0, y1):
                d, at, normal = abs(x - x0), (x0, y), (1, 0)
            elif y0 == y1 and min(x0, x1) <= x <= max(x0, x1):
                d, at, normal = abs(y - y0), (x, y0), (0, 1)
            else:
                continue
            if best is None or d < best[0]:
                best = (d, at, normal)
        if best is None:
            return None
        _, (ex, ey), (nx, ny) = best
        if inside(ex + nx * 0.5, ey + ny * 0.5):
            nx, ny = -nx, -ny
        return (ex, ey), (nx, ny)

    for name, x, y in pins:
        found = tick(x, y)
        if found is None:
            continue
        (ex, ey), (nx, ny) = found
        prefix = re.match(r"(in|out)\d", name)
        colour = pin_colour[prefix.group(1)] if prefix else dark
        length = 5
        sx, sy = px(ex), py(ey)
        canvas.line(int(round(sx)), int(round(sy)),
                    int(round(sx + nx * length)), int(round(sy - ny * length)), colour)
    return canvas, px, py


# main

def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("netlist", metavar="NETLIST")
    parser.add_argument("out", metavar="OUT.png")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micrometre (2)")
    args = parser.parse_args()

    masters = read_lefs(args.lefs)
    die, components, pins = read_def(args.def_file)
    inputs, outputs, instances, aliases = read_netlist(args.netlist)
    unit, how, kind = assign_units(masters, inputs, outputs, instances, aliases)

    cells = []
    tally = Counter()
    ways = Counter()
    missing = 0
    for index, (name, master, _) in enumerate(instances):
        if kind[index] == "macro":
            continue
        placed = components.get(name)
        if placed is None:
            missing += 1
            continue
        if PHYSICAL_NAME.match(name) or PHYSICAL_MASTER.match(master):
            continue
        x, y, orient = placed[1], placed[2], placed[3]
        cells.append((UNIT_INDEX[unit[index]], placed_box(masters[master]["size"], x, y, orient)))
        tally[unit[index]] += 1
        ways[how[index]] += 1
    if missing:
        print(f"note: {missing} netlist cells have no placement in the DEF", file=sys.stderr)
    for key, _, _ in UNITS[:-1]:
        if tally[key] == 0:
            fail(f"no cell of unit '{key}' found")
    for master in (PLANE_MASTER, BANK_MASTER):
        if not any(m == master for m, _, _, _ in components.values()):
            fail(f"no {master} macro in the DEF")

    canvas, px, py = draw(die, components, pins, masters, cells, args.scale)

    # title and legend in the notch
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    notch = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if notch:
        nx, ny = notch[0]
        lx, ly = int(px(nx)) + 16, int(py(max(ys))) + 2
    else:
        lx, ly = 20, 20
    dark = (40, 40, 40)
    total = sum(tally.values())
    canvas.text(lx, ly, "xbar_slice, routed:", dark)
    canvas.text(lx, ly + 10, f"{total} cells by unit", dark)
    y = ly + 26
    print(f"{total} standard cells drawn (physical-only cells left out)")
    for key, text, colour in UNITS:
        share = 100.0 * tally[key] / total
        canvas.fill(lx, y, lx + 9, y + 8, colour)
        canvas.rect(lx, y, lx + 9, y + 8, dark)
        canvas.text(lx + 14, y + 1, f"{text} {share:.1f}%", dark)
        print(f"  {text:30s} {tally[key]:7d}  {share:5.1f}%")
        y += 12
    canvas.fill(lx, y, lx + 9, y + 8, (226, 232, 240))
    canvas.rect(lx, y, lx + 9, y + 8, dark)
    canvas.text(lx + 14, y + 1, "plane (xbar_plane)", dark)
    y += 12
    canvas.fill(lx, y, lx + 9, y + 8, (214, 226, 214))
    canvas.rect(lx, y, lx + 9, y + 8, (30, 90, 50))
    canvas.text(lx + 14, y + 1, "egress bank p<plane> o<output>", dark)
    y += 12
    canvas.line(lx, y + 4, lx + 9, y + 4, UNITS[0][2])
    canvas.text(lx + 14, y + 1, "in pins", dark)
    canvas.line(lx + 70, y + 4, lx + 79, y + 4, UNITS[1][2])
    canvas.text(lx + 84, y + 1, "out pins", dark)
    canvas.line(lx + 146, y + 4, lx + 155, y + 4, dark)
    canvas.text(lx + 160, y + 1, "clock, test pins", dark)
    # regions: the hub under the notch, the spine between the planes' rows
    grey = (90, 90, 90)
    white = (255, 255, 255)
    if notch:
        nx, ny = notch[0]
        canvas.text(int(px(max(xs))) - canvas.text_width("PCS notch") - 4, int(py(ny)) - 20, "PCS notch", grey)
        canvas.text(int(px(max(xs))) - canvas.text_width("hub", 2) - 6, int(py(ny)) + 14, "hub", grey, 2, halo=white)
    rows = sorted({round(y, 2) for m, _, y, _ in components.values() if m == PLANE_MASTER})
    if len(rows) == 2:
        height = masters[PLANE_MASTER]["size"][1]
        middle = (rows[0] + height + rows[1]) / 2
        canvas.text(int(px(min(xs))) + 6, int(py(middle)) - 7, "spine", grey, 2, halo=white)
    print("assigned by: " + ", ".join(f"{k} {v}" for k, v in sorted(ways.items())))
    canvas.png(args.out)


if __name__ == "__main__":
    main()
