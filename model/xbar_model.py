#!/usr/bin/env python3

import argparse
import json
import sys

PORTS = 8
PLANES = 4
BEATS = 8
MASK64 = (1 << 64) - 1
MASK16 = 0xFFFF

TYPE_DATA = 0x0
TYPE_REQUEST = 0x1
TYPE_RESPONSE = 0x2

ID_VALUE = 0x43425801

REG_ID = 0x00
REG_SCRATCH = 0x01
REG_PORT_ENABLE = 0x02
REG_PLANE_ENABLE = 0x03
REG_HOL_LIMIT = 0x04
REG_MBIST_STATUS = 0x05
REG_MBIST_FAIL_PLANE = 0x06
REG_MBIST_FAIL_EGRESS = 0x07
REG_PLANE_CELLS = 0x08
REG_DISCARD_COUNT = 0x10
REG_RUNT_COUNT = 0x18
REG_EXTRA_BEAT_COUNT = 0x20
REG_CELLS_IN = 0x28
REG_CELLS_OUT = 0x30

COUNTER_BANKS = {
    REG_DISCARD_COUNT: "DISCARD_COUNT",
    REG_RUNT_COUNT: "RUNT_COUNT",
    REG_EXTRA_BEAT_COUNT: "EXTRA_BEAT_COUNT",
    REG_CELLS_IN: "CELLS_IN",
    REG_CELLS_OUT: "CELLS_OUT",
}


def cell_type(beat0):
    return (beat0 >> 60) & 0xF


def destination(beat0):
    return beat0 & 0x7


def to_int(value):
    if isinstance(value, str):
        return int(value, 0) & MASK64
    return int(value) & MASK64


def hex64(value):
    return "0x%016x" % value


def data_cell(source, dest, number):
    # payload pattern that names its source, destination and number
    beat0 = (TYPE_DATA << 60) | (number << 16) | (source << 8) | dest
    return [beat0] + [(number << 32) | (source << 24) | (dest << 16) | beat for beat in range(1, BEATS)]


def request_cell(index, write=False, data=0, header=0):
    beat0 = (header & ~(0xF << 60) & MASK64) | (TYPE_REQUEST << 60)
    beat1 = (int(bool(write)) << 63) | ((index & 0xFF) << 32) | (data & 0xFFFFFFFF)
    return [beat0, beat1] + [0] * (BEATS - 2)


class Framer:
    """Cell assembly at one ingress port."""

    def __init__(self):
        self.beats = []
        self.runts = 0
        self.extras = 0

    def push(self, sop, data):
        if sop:
            if self.beats:
                self.runts += 1
            self.beats = [data]
        elif not self.beats:
            self.extras += 1
            return None
        else:
            self.beats.append(data)
        if len(self.beats) == BEATS:
            cell = self.beats
            self.beats = []
            return cell
        return None


class Slice:
    def __init__(self):
        self.framers = [Framer() for _ in range(PORTS)]
        self.scratch = 0
        self.port_enable = 0xFF
        self.plane_enable = 0xF
        self.hol_limit = 1024
        self.counters = {name: [0] * PORTS for name in COUNTER_BANKS.values()}
        self.plane_cells = [0] * PLANES
        self.sequence = {}
        self.last_plane = {}
        self.delivered = {}
        self.responses = {port: [] for port in range(PORTS)}

    # counters

    def count(self, name, port, amount=1):
        self.counters[name][port] = (self.counters[name][port] + amount) & MASK16

    def sync_framing_counters(self, port):
        framer = self.framers[port]
        if framer.runts:
            self.count("RUNT_COUNT", port, framer.runts)
            framer.runts = 0
        if framer.extras:
            self.count("EXTRA_BEAT_COUNT", port, framer.extras)
            framer.extras = 0

    # registers

    def read_register(self, index):
        if index == REG_ID:
            return ID_VALUE
        if index == REG_SCRATCH:
            return self.scratch
        if index == REG_PORT_ENABLE:
            return self.port_enable
        if index == REG_PLANE_ENABLE:
            return self.plane_enable
        if index == REG_HOL_LIMIT:
            return self.hol_limit
        if index in (REG_MBIST_STATUS, REG_MBIST_FAIL_PLANE, REG_MBIST_FAIL_EGRESS):
            return 0
        if REG_PLANE_CELLS <= index < REG_PLANE_CELLS + PLANES:
            return self.plane_cells[index - REG_PLANE_CELLS]
        bank = index & ~0x7
        if bank in COUNTER_BANKS:
            return self.counters[COUNTER_BANKS[bank]][index & 0x7]
        return None

    def write_register(self, index, data):
        if index == REG_SCRATCH:
            self.scratch = data & 0xFFFFFFFF
        elif index == REG_PORT_ENABLE:
            self.port_enable = data & 0xFF
        elif index == REG_PLANE_ENABLE:
            self.plane_enable = data & 0xF
        elif index == REG_HOL_LIMIT:
            self.hol_limit = data & 0xFFFF
        elif REG_PLANE_CELLS <= index < REG_PLANE_CELLS + PLANES:
            self.plane_cells[index - REG_PLANE_CELLS] = 0
        else:
            bank = index & ~0x7
            if bank in COUNTER_BANKS:
                self.counters[COUNTER_BANKS[bank]][index & 0x7] = 0

    def serve_request(self, port, cell):
        beat0, beat1 = cell[0], cell[1]
        write = (beat1 >> 63) & 1
        index = (beat1 >> 32) & 0xFF
        if self.read_register(index) is None:
            value = 0
            upper = ((beat1 >> 32) | (1 << 30)) & 0xFFFFFFFF
        else:
            if write:
                self.write_register(index, beat1 & 0xFFFFFFFF)
            value = self.read_register(index)
            upper = (beat1 >> 32) & 0xFFFFFFFF
        response0 = (beat0 & ~(0xF << 60) & MASK64) | (TYPE_RESPONSE << 60)
        response1 = (upper << 32) | value
        self.responses[port].append([response0, response1])

    # plane selection

    def select_plane(self, port, dest, forced):
        enabled = [plane for plane in range(PLANES) if (self.plane_enable >> plane) & 1]
        if forced is not None:
            if forced not in enabled:
                raise ValueError("port %d: plane %d is disabled" % (port, forced))
            return forced
        if not enabled:
            return None
        # idle slice: every enabled plane ties, the pointer decides
        last = self.last_plane.get((port, dest), PLANES - 1)
        for step in range(1, PLANES + 1):
            plane = (last + step) % PLANES
            if plane in enabled:
                return plane
        return None

    # head of the ingress buffer

    def head(self, port, cell, item):
        if item.get("discard"):
            self.count("DISCARD_COUNT", port)
            return
        if cell_type(cell[0]) == TYPE_REQUEST:
            self.serve_request(port, cell)
            return
        dest = destination(cell[0])
        if not (self.port_enable >> dest) & 1:
            self.count("DISCARD_COUNT", port)
            return
        plane = self.select_plane(port, dest, item.get("plane"))
        if plane is None:
            # every plane disabled: the cell waits out HOL_LIMIT
            self.count("DISCARD_COUNT", port)
            return
        self.last_plane[(port, dest)] = plane
        sequence = self.sequence.get((port, dest), 0)
        self.sequence[(port, dest)] = (sequence + 1) & 0xF
        self.count("CELLS_IN", port)
        self.plane_cells[plane] = (self.plane_cells[plane] + 1) & MASK16
        self.count("CELLS_OUT", dest)
        self.delivered.setdefault((port, dest), []).append(
            {"beats": [hex64(beat) for beat in cell], "seq": sequence, "plane": plane})

    # stream items

    def feed(self, item):
        port = int(item["port"])
        if not 0 <= port < PORTS:
            raise ValueError("bad port %r" % item["port"])
        if "cell" in item:
            beats = [(index == 0, to_int(value)) for index, value in enumerate(item["cell"])]
            if len(beats) != BEATS:
                raise ValueError("port %d: a cell needs %d beats" % (port, BEATS))
        elif "beats" in item:
            beats = [(bool(sop), to_int(value)) for sop, value in item["beats"]]
        elif "data" in item:
            spec = item["data"]
            beats = [(index == 0, beat) for index, beat in
                     enumerate(data_cell(port, int(spec["dest"]), int(spec.get("id", 0))))]
        elif "config" in item:
            spec = item["config"]
            cell = request_cell(int(spec["index"]), spec.get("write", False),
                                to_int(spec.get("value", 0)), to_int(spec.get("header", 0)))
            beats = [(index == 0, beat) for index, beat in enumerate(cell)]
        else:
            raise ValueError("item without cell, beats, data or config: %r" % item)
        for sop, value in beats:
            cell = self.framers[port].push(sop, value)
            self.sync_framing_counters(port)
            if cell is not None:
                self.head(port, cell, item)

    def results(self):
        egress = {}
        for (source, dest), cells in sorted(self.delivered.items()):
            egress.setdefault(str(dest), {"flows": {}, "responses": []})["flows"][str(source)] = cells
        for port, responses in self.responses.items():
            if responses:
                entry = egress.setdefault(str(port), {"flows": {}, "responses": []})
                entry["responses"] = [[hex64(beat) for beat in response] for response in responses]
        counters = {name: list(values) for name, values in self.counters.items()}
        counters["PLANE_CELLS"] = list(self.plane_cells)
        return {
            "egress": dict(sorted(egress.items(), key=lambda entry: int(entry[0]))),
            "counters": counters,
            "registers": {
                "SCRATCH": self.scratch,
                "PORT_ENABLE": self.port_enable,
                "PLANE_ENABLE": self.plane_enable,
                "HOL_LIMIT": self.hol_limit,
            },
        }


def run(stream):
    model = Slice()
    for item in stream.get("items", []):
        model.feed(item)
    return model.results()


# self-test

def beats_of(cell, sops=None):
    sops = sops or [1] + [0] * (len(cell) - 1)
    return [[sop, hex64(beat)] for sop, beat in zip(sops, cell)]


def self_test_cases():
    cases = []

    # runt then a full cell
    cell = data_cell(0, 3, 1)
    stream = {"items": [
        {"port": 0, "beats": beats_of(data_cell(0, 3, 0)[:3])},
        {"port": 0, "beats": beats_of(cell)},
    ]}
    cases.append(("runt", stream, [
        ("counters.RUNT_COUNT.0", 1),
        ("counters.CELLS_IN.0", 1),
        ("counters.CELLS_OUT.3", 1),
        ("flow.0.3", [cell]),
    ]))

    # sop inside a cell counts one runt, two stray beats count two
    stream = {"items": [
        {"port": 2, "beats": [[0, "0x1"]]},
        {"port": 2, "beats": beats_of(data_cell(2, 5, 0)[:7])},
        {"port": 2, "data": {"dest": 5, "id": 1}},
        {"port": 2, "beats": [[0, "0x2"], [0, "0x3"]]},
    ]}
    cases.append(("extra beats", stream, [
        ("counters.EXTRA_BEAT_COUNT.2", 3),
        ("counters.RUNT_COUNT.2", 1),
        ("counters.CELLS_IN.2", 1),
        ("flow.2.5", [data_cell(2, 5, 1)]),
    ]))

    # config read, write, unmapped index
    stream = {"items": [
        {"port": 1, "config": {"index": REG_ID, "header": 0x6}},
        {"port": 1, "config": {"index": REG_SCRATCH, "write": True, "value": 0xDEADBEEF}},
        {"port": 4, "config": {"index": REG_SCRATCH}},
        {"port": 4, "config": {"index": 0x0C, "write": True, "value": 7}},
        {"port": 4, "config": {"index": REG_PORT_ENABLE, "write": True, "value": 0x1FF}},
    ]}
    cases.append(("config read and write", stream, [
        ("response.1.0", [(TYPE_RESPONSE << 60) | 0x6, ID_VALUE]),
        ("response.1.1", [TYPE_RESPONSE << 60, (1 << 63) | (REG_SCRATCH << 32) | 0xDEADBEEF]),
        ("response.4.0", [TYPE_RESPONSE << 60, (REG_SCRATCH << 32) | 0xDEADBEEF]),
        ("response.4.1", [TYPE_RESPONSE << 60, (1 << 63) | (1 << 62) | (0x0C << 32)]),
        ("response.4.2", [TYPE_RESPONSE << 60, (1 << 63) | (REG_PORT_ENABLE << 32) | 0xFF]),
        ("registers.SCRATCH", 0xDEADBEEF),
    ]))

    # counter read then clear
    stream = {"items": [
        {"port": 6, "beats": [[0, "0x0"], [0, "0x0"]]},
        {"port": 0, "config": {"index": REG_EXTRA_BEAT_COUNT + 6}},
        {"port": 0, "config": {"index": REG_EXTRA_BEAT_COUNT + 6, "write": True}},
        {"port": 0, "config": {"index": REG_EXTRA_BEAT_COUNT + 6}},
    ]}
    cases.append(("counter clear", stream, [
        ("response.0.0", [TYPE_RESPONSE << 60, ((REG_EXTRA_BEAT_COUNT + 6) << 32) | 2]),
        ("response.0.1", [TYPE_RESPONSE << 60, (1 << 63) | ((REG_EXTRA_BEAT_COUNT + 6) << 32)]),
        ("response.0.2", [TYPE_RESPONSE << 60, (REG_EXTRA_BEAT_COUNT + 6) << 32]),
        ("counters.EXTRA_BEAT_COUNT.6", 0),
    ]))

    # disabled egress port discards at the head
    stream = {"items": [
        {"port": 3, "config": {"index": REG_PORT_ENABLE, "write": True, "value": 0xFB}},
        {"port": 1, "data": {"dest": 2, "id": 0}},
        {"port": 1, "data": {"dest": 4, "id": 1}},
        {"port": 7, "data": {"dest": 2, "id": 2}},
        {"port": 3, "config": {"index": REG_PORT_ENABLE, "write": True, "value": 0xFF}},
        {"port": 7, "data": {"dest": 2, "id": 3}},
    ]}
    cases.append(("disabled port", stream, [
        ("counters.DISCARD_COUNT.1", 1),
        ("counters.DISCARD_COUNT.7", 1),
        ("counters.CELLS_IN.7", 1),
        ("counters.CELLS_OUT.2", 1),
        ("flow.1.4", [data_cell(1, 4, 1)]),
        ("flow.7.2", [data_cell(7, 2, 3)]),
    ]))

    # per-flow order, sequence numbers and plane rotation
    items = []
    for number in range(6):
        items.append({"port": 0, "data": {"dest": 1, "id": number}})
        items.append({"port": 5, "data": {"dest": 1, "id": 10 + number}})
    items.append({"port": 2, "config": {"index": REG_PLANE_ENABLE, "write": True, "value": 0x5}})
    for number in range(3):
        items.append({"port": 0, "data": {"dest": 1, "id": 20 + number}})
    stream = {"items": items}
    cases.append(("per-flow order", stream, [
        ("flow.0.1", [data_cell(0, 1, n) for n in [0, 1, 2, 3, 4, 5, 20, 21, 22]]),
        ("flow.5.1", [data_cell(5, 1, 10 + n) for n in range(6)]),
        ("seq.0.1", [0, 1, 2, 3, 4, 5, 6, 7, 8]),
        ("plane.0.1", [0, 1, 2, 3, 0, 1, 2, 0, 2]),
        ("counters.PLANE_CELLS", [5, 4, 4, 2]),
        ("counters.CELLS_OUT.1", 15),
    ]))

    # every plane disabled, a given head-of-line discard and a given plane
    stream = {"items": [
        {"port": 4, "config": {"index": REG_PLANE_ENABLE, "write": True, "value": 0x0}},
        {"port": 4, "data": {"dest": 0, "id": 0}},
        {"port": 4, "config": {"index": REG_PLANE_ENABLE, "write": True, "value": 0xF}},
        {"port": 4, "data": {"dest": 0, "id": 1}, "discard": True},
        {"port": 4, "data": {"dest": 0, "id": 2}, "plane": 3},
        {"port": 4, "data": {"dest": 0, "id": 3}},
        {"port": 4, "config": {"index": REG_DISCARD_COUNT + 4}},
    ]}
    cases.append(("planes disabled", stream, [
        ("counters.DISCARD_COUNT.4", 2),
        ("plane.4.0", [3, 0]),
        ("seq.4.0", [0, 1]),
        ("response.4.2", [TYPE_RESPONSE << 60, ((REG_DISCARD_COUNT + 4) << 32) | 2]),
    ]))

    return cases


def lookup(results, key):
    parts = key.split(".")
    if parts[0] == "counters":
        values = results["counters"][parts[1]]
        return values[int(parts[2])] if len(parts) > 2 else values
    if parts[0] == "registers":
        return results["registers"][parts[1]]
    if parts[0] == "response":
        response = results["egress"].get(parts[1], {}).get("responses", [])
        number = int(parts[2])
        return [to_int(beat) for beat in response[number]] if number < len(response) else None
    cells = results["egress"].get(parts[2], {}).get("flows", {}).get(parts[1], [])
    if parts[0] == "flow":
        return [[to_int(beat) for beat in cell["beats"]] for cell in cells]
    return [cell[parts[0]] for cell in cells]


def self_test():
    passed = 0
    failed = 0
    for name, stream, expectations in self_test_cases():
        results = run(json.loads(json.dumps(stream)))
        for key, expected in expectations:
            actual = lookup(results, key)
            if actual == expected:
                passed += 1
            else:
                failed += 1
                print("FAIL %s: %s is %r, expected %r" % (name, key, actual, expected))
    print("%d passed, %d failed" % (passed, failed))
    return failed == 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cardamom-XBAR reference model")
    parser.add_argument("stream", nargs="?", help="JSON stream file, - for standard input")
    parser.add_argument("--self-test", action="store_true", help="run the built-in cases")
    args = parser.parse_args(argv)
    if args.self_test:
        return 0 if self_test() else 1
    if not args.stream:
        parser.error("a stream file or --self-test is needed")
    if args.stream == "-":
        stream = json.load(sys.stdin)
    else:
        with open(args.stream) as handle:
            stream = json.load(handle)
    json.dump(run(stream), sys.stdout, indent=1)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
