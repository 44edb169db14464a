#!/usr/bin/env python3
"""Holds the routed top and the flat timing run to the bus plan of the specification."""

import argparse
import contextlib
import csv
import fnmatch
import io
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import count_flops  # noqa: E402
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "ornans_rle"
PARTITION = "rle_part"
COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SECTION = "Bus plan"

# Each bus of the plan as it is found in the flat netlist: its bits, further anchors for the
# segments that the bits do not reach through repeaters, and a mode. Anchors are top ports,
# partition pins, or the outputs or data inputs of registers. A scan bus ends at scan inputs, and
# the loads of a control bus are no stations.
BUSES = [
    ("pass-through", [("port", r"exp_in\[")],
     [("output", r"u_exp_station_a\.exp_q\["), ("port", r"exp_out\[")], "data"),
    ("fail ingress", [("port", r"fail_(valid|tag\[|data\[)")], [], "data"),
] + [
    ("feed %d" % k, [("pin", r"u_part%d/(feed_\w+|cfg_\w+)(\[\d+\])?$" % k)],
     [("input", r"u_feed_station%d\." % k)], "data") for k in range(4)
] + [
    ("record return %d" % k,
     [("pin", r"u_part%d/(record_valid|record_data|record_level|record_overflow)(\[\d+\])?$" % k)], [], "data")
    for k in range(4)
] + [
    ("grants and stop", [("pin", r"u_part\d/(record_grant|record_grant_overflow|stop)$")], [], "data"),
    ("error records", [("input", r"u_record_arbiter\.landing_error_"), ("output", r"u_record_arbiter\.error_grant_q")],
     [], "data"),
    ("FIFO write", [("input", r"u_record_fifo\.u_sram_(low|high)\.write_data_q\[")], [], "data"),
    ("FIFO read", [("output", r"u_record_fifo\.u_sram_(low|high)\.read_data_q\[")], [], "data"),
    ("link", [("port", r"link_(valid|ready|data\[)")], [], "data"),
    ("scan chains", [("port", r"scan_(in|out)\[")], [], "scan"),
    ("test controls", [("port", r"(scan_en|test_mode)$")], [], "controls"),
]
BUS_NAMES = [bus[0] for bus in BUSES]

# An input that enters logic before any register is followed through this many gates
LOGIC_DEPTH = 3

TABLES = {
    "buses": ["Bus", "Width", "From, to", "Horizontal layers", "Vertical layers", "Repeater spacing (um)"],
    "stations": ["Bus", "Station", "Bits", "Region"],
    "flops": ["Bus", "Path", "Flops"],
}
FLOP_PATHS = {"each bit": "pass-through", "stop loop": "grants and stop"}
STRIPS = ["north strip", "south strip", "west channel", "centre channel", "east channel"]

STATION = re.compile(r"^``([^`\s]+)``( pins)?$")
CORNERS = re.compile(r"^\((-?[\d.]+), (-?[\d.]+)\) to \((-?[\d.]+), (-?[\d.]+)\)$")


class PlanError(Exception):
    pass


# Plan

def section_lines(text, title):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index] == title and lines[index + 1] == "-" * len(title):
            end = index + 2
            while end < len(lines) - 1:
                if lines[end] and lines[end + 1] == "-" * len(lines[end]):
                    break
                end += 1
            else:
                end = len(lines)
            return index + 3, lines[index + 2:end]
    raise PlanError("no section %s" % title)


def list_tables(lines, first):
    """The list-tables among the lines, each with its line number and its rows of cell texts."""
    tables = []
    position = 0
    while position < len(lines):
        if not lines[position].startswith(".. list-table::"):
            position += 1
            continue
        start = first + position
        position += 1
        rows = []
        while position < len(lines):
            line = lines[position]
            text = line.strip()
            if text and not line.startswith(" "):
                break
            if text.startswith("* -"):
                rows.append([text[3:].strip()])
            elif text.startswith("-") and rows:
                rows[-1].append(text[1:].strip())
            elif text.startswith(":") and not rows:
                pass
            elif text and rows:
                rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
            elif text:
                raise PlanError("line %d: '%s' is no row of the table" % (first + position, text))
            position += 1
        tables.append((start, rows))
    return tables


def integer(cell, what):
    if not re.fullmatch(r"\d{1,3}(,\d{3})*|\d+", cell):
        raise PlanError("%s '%s' is no whole number" % (what, cell))
    return int(cell.replace(",", ""))


def layer_list(cell, direction, layers):
    names = [name.strip() for name in cell.split(",")]
    for name in names:
        if name not in layers:
            raise PlanError("'%s' is no routing layer" % name)
        if layers[name] != direction:
            raise PlanError("%s runs %s, not %s" % (name, layers[name].lower(), direction.lower()))
    return names


def region_list(cell):
    regions = []
    for part in cell.split(" or "):
        box = CORNERS.match(part)
        if box:
            regions.append(("box", tuple(float(value) for value in box.groups())))
        elif re.fullmatch(r"``\w+``", part):
            regions.append(("floorplan", part.strip("`")))
        elif part in STRIPS or re.fullmatch(r"partition [0-3]", part):
            regions.append(("named", part))
        else:
            raise PlanError("region '%s' is no strip, channel, partition, floorplan region or corners" % part)
    return regions


def read_plan(path, layers):
    """The buses, stations and flop counts of the specification's bus plan."""
    first, lines = section_lines(open(path).read(), SECTION)
    found = {}
    for line, rows in list_tables(lines, first):
        kind = next((key for key, header in TABLES.items() if rows and rows[0] == header), None)
        if kind is None:
            raise PlanError("the table at line %d has an unknown header" % line)
        if kind in found:
            raise PlanError("a second %s table at line %d" % (kind, line))
        for index, row in enumerate(rows[1:], 1):
            if len(row) != len(rows[0]):
                raise PlanError("%s table, row %d has %d cells, not %d" % (kind, index, len(row), len(rows[0])))
        found[kind] = rows[1:]
    for kind, header in TABLES.items():
        if kind not in found:
            raise PlanError("no %s table (%s)" % (kind, ", ".join(header)))

    buses = {}
    for row in found["buses"]:
        name = row[0]
        try:
            if name not in BUS_NAMES:
                raise PlanError("no such bus (the plan has %s)" % ", ".join(BUS_NAMES))
            if name in buses:
                raise PlanError("a second row")
            buses[name] = {
                "width": integer(row[1], "width"),
                "route": row[2],
                "horizontal": layer_list(row[3], "HORIZONTAL", layers),
                "vertical": layer_list(row[4], "VERTICAL", layers),
                "spacing": integer(row[5], "repeater spacing"),
                "stations": [],
            }
        except PlanError as error:
            raise PlanError("buses table, %s: %s" % (name, error))
    for name in BUS_NAMES:
        if name not in buses:
            raise PlanError("buses table: no row for %s" % name)

    for row in found["stations"]:
        name = row[0]
        try:
            if name not in buses:
                raise PlanError("no such bus")
            if row[1:] == ["none", "0", "none"]:
                buses[name]["stations"].append(None)
                continue
            station = STATION.match(row[1])
            if not station:
                raise PlanError("a station is ``register`` or ``port`` pins, or none")
            buses[name]["stations"].append({
                "pattern": station.group(1),
                "pins": bool(station.group(2)),
                "bits": None if row[2] == "through logic" else integer(row[2], "bits"),
                "region": row[3],
                "boxes": region_list(row[3]),
            })
        except PlanError as error:
            raise PlanError("stations table, %s, %s: %s" % (name, row[1], error))
    for name, bus in buses.items():
        if not bus["stations"]:
            raise PlanError("stations table: no row for %s" % name)
        if None in bus["stations"] and len(bus["stations"]) > 1:
            raise PlanError("stations table: %s has stations and none" % name)

    counts = {}
    for row in found["flops"]:
        limit = re.fullmatch(r"(at most )?(\d+)", row[2])
        if FLOP_PATHS.get(row[1]) != row[0] or not limit:
            raise PlanError("flops table: '%s' is none of %s" % (
                ", ".join(row), "; ".join("%s, %s, N or at most N" % (bus, path) for path, bus in FLOP_PATHS.items())))
        counts[row[1]] = ("at most" if limit.group(1) else "exactly", int(limit.group(2)))
    for path, bus in FLOP_PATHS.items():
        if path not in counts:
            raise PlanError("flops table: no row for %s, %s" % (bus, path))
    return buses, counts


def routing_layers(tech_lef):
    """Direction and track pitch (um) of each routing layer."""
    layers = {}
    pitches = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", open(tech_lef).read(), re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            direction = re.search(r"DIRECTION\s+(\w+)", body)
            pitch = re.search(r"PITCH\s+([\d.]+)", body)
            layers[name] = direction.group(1) if direction else ""
            pitches[name] = float(pitch.group(1)) if pitch else 0.0
    if not layers:
        raise PlanError("no routing layers in %s" % tech_lef)
    return layers, pitches


# Layout

class Layout:
    """Die, placement, pins and routed wire pieces of a DEF, with escapes taken out of names."""

    def __init__(self, path, nets=True):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise PlanError("%s has no DIEAREA" % path)
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                self.section(text, "COMPONENTS"), re.M):
            self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orient)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name and place:
                self.pins[unescape(name.group(1))] = (int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.connections = {}
        self.members = defaultdict(list)
        self.wires = {}
        if not nets:
            return
        for entry in re.split(r";\s*\n", self.section(text, "NETS")):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            net = unescape(name.group(1))
            head, _, routing = entry.partition("+ ROUTED")
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]):
                key = (unescape(instance), unescape(pin))
                self.connections[key] = net
                self.members[net].append(key)
            self.wires[net] = wire_pieces("ROUTED" + routing, self.dbu) if routing else {}

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        if not match:
            raise PlanError("no %s section" % name)
        return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def wire_pieces(routing, dbu):
    """The lengths (um) of a net's routed wire pieces on each layer."""
    pieces = defaultdict(list)
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", routing)[1:]:
        layer = segment.split()[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        if "RECT" in segment or len(points) < 2:
            continue
        x, y = points[0]
        length = 0.0
        for next_x, next_y in points[1:]:
            next_x = x if next_x == "*" else next_x
            next_y = y if next_y == "*" else next_y
            length += (abs(int(next_x) - int(x)) + abs(int(next_y) - int(y))) / dbu
            x, y = next_x, next_y
        pieces[layer].append(length)
    return pieces


class Floorplan:
    """Places on the die and the regions that the plan names."""

    def __init__(self, top, partition, floorplan_tcl):
        self.top = top
        self.partition = partition
        width = partition.die[2] - partition.die[0]
        height = partition.die[3] - partition.die[1]
        outlines = []
        for copy in COPIES:
            if copy not in top.components:
                raise PlanError("partition copy %s is not in the top's layout" % copy)
            _, x, y, orient = top.components[copy]
            if orient != "N":
                raise PlanError("%s is placed %s; only R0 copies are mapped" % (copy, orient))
            outlines.append((x, y, x + width, y + height))
        x0, y0, x1, y1 = top.die
        bottom = min(box[1] for box in outlines)
        top_edge = max(box[3] for box in outlines)
        self.named = {"north strip": (x0, top_edge, x1, y1), "south strip": (x0, y0, x1, bottom)}
        for index, name in enumerate(STRIPS[2:]):
            self.named[name] = (outlines[index][2], bottom, outlines[index + 1][0], top_edge)
        for index, box in enumerate(outlines):
            self.named["partition %d" % index] = box

        block = re.search(r"set ::floorplan_regions \{(.*?)^\}", open(floorplan_tcl).read(), re.S | re.M)
        if not block:
            raise PlanError("%s has no register regions" % floorplan_tcl)
        self.regions = {name: tuple(float(value) for value in box.split())
                        for name, box in re.findall(r"^\s*\{(\S+) \{([-\d. ]+)\}", block.group(1), re.M)}

    def box(self, region):
        kind, value = region
        if kind == "box":
            return value
        if kind == "named":
            return self.named[value]
        if value not in self.regions:
            raise PlanError("the floorplan has no register region %s" % value)
        return self.regions[value]

    def place(self, kind, name):
        """A station's place: its pin, or its cell's origin in the top or in a partition copy."""
        if kind == "port":
            if name not in self.top.pins:
                raise PlanError("pin %s is not in the top's layout" % name)
            return self.top.pins[name]
        if "/" not in name:
            if name not in self.top.components:
                raise PlanError("%s is not in the top's layout" % name)
            return self.top.components[name][1:3]
        copy, local = name.split("/", 1)
        if copy not in COPIES or local not in self.partition.components:
            raise PlanError("%s is not in the layouts" % name)
        _, x, y, _ = self.top.components[copy]
        return (x + self.partition.components[local][1], y + self.partition.components[local][2])

    def connection_place(self, instance, pin):
        if instance == "PIN":
            return self.top.pins[pin]
        if instance in COPIES:
            if pin not in self.partition.pins:
                raise PlanError("partition pin %s is not in the partition's layout" % pin)
            _, x, y, _ = self.top.components[instance]
            return (x + self.partition.pins[pin][0], y + self.partition.pins[pin][1])
        return self.top.components[instance][1:3]


def inside(point, box):
    return box[0] - 0.01 <= point[0] <= box[2] + 0.01 and box[1] - 0.01 <= point[1] <= box[3] + 0.01


# Netlist tracing

def register_name(name):
    name = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


class Trace:
    """What a bus meets: its members (registers and ports, each with how it is met), nets and
    repeaters."""

    def __init__(self):
        self.members = {}
        self.nets = set()
        self.repeaters = set()
        self.problems = []

    def add(self, kind, name):
        # a register met directly outranks the same register met through logic
        if self.members.get(name) not in ("flop", "scan") or kind in ("flop", "scan"):
            self.members[name] = kind


class Tracer:
    def __init__(self, design):
        self.design = design
        self.instances = design.instances

    def anchors(self, kind, pattern):
        design = self.design
        nets = set()
        if kind == "port":
            for name, (_, net) in design.ports.items():
                if re.match(pattern, name):
                    nets.add(design.find(net))
        elif kind == "pin":
            for name, index in design.index.items():
                if re.match(pattern, name):
                    nets.add(design.find(index))
        else:
            for instance in self.instances:
                if instance.cell.kind != "flop" or not re.match(pattern, instance.name):
                    continue
                pins = instance.cell.outputs() if kind == "output" else sorted(instance.cell.data_pins)
                nets.update(instance.pins[pin] for pin in pins if pin in instance.pins)
        return nets

    def source(self, net):
        """The driver of a net behind its repeaters, the net it drives, and the nets and repeaters
        on the way."""
        nets = []
        repeaters = []
        while True:
            nets.append(net)
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                return None, net, nets, repeaters
            number, pin = drivers[0]
            if number is None:
                return ("port", pin), net, nets, repeaters
            instance = self.instances[number]
            if instance.cell.kind not in ("buffer", "inverter"):
                return ("cell", number), net, nets, repeaters
            repeaters.append(number)
            net = instance.pins[instance.cell.inputs()[0]]

    def root(self, net):
        """The net driven by the top's own register or gate behind a net's repeaters, or the net itself
        where a port or a partition drives it. A data bus is followed forward from there, so that a
        register's loads belong to its bus whether or not a repeater stands between them and the
        anchor."""
        driver, root, _, _ = self.source(net)
        if driver and driver[0] == "cell" and "/" not in self.instances[driver[1]].name:
            return root
        return net

    def constant(self, net):
        driver = self.source(net)[0]
        return bool(driver) and driver[0] == "cell" and self.instances[driver[1]].cell.kind == "tie"

    def backward(self, net, trace):
        """A port or register behind a net, or the registers behind up to LOGIC_DEPTH gates."""
        driver, root, nets, repeaters = self.source(net)
        trace.nets.update(nets)
        trace.repeaters.update(repeaters)
        if driver is None:
            trace.problems.append("net %s has %d drivers" % (
                self.design.net_name(root), len(self.design.drivers.get(root, []))))
            return
        if driver[0] == "port":
            trace.add("port", driver[1])
            return
        instance = self.instances[driver[1]]
        if instance.cell.kind in ("flop", "macro"):
            trace.add(instance.cell.kind, instance.name)
            return
        sources = self.behind(driver[1])
        if not sources:
            trace.problems.append("net %s has no register or port within %d gates behind it" % (
                self.design.net_name(root), LOGIC_DEPTH))
        for kind, name in sources:
            trace.add("logic" if kind == "flop" else kind, name)

    def behind(self, number):
        found = set()
        pending = [(number, 1)]
        seen = set()
        while pending:
            current, level = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            instance = self.instances[current]
            for pin in instance.cell.inputs():
                for driver, driver_pin in self.design.drivers.get(instance.pins.get(pin), []):
                    if driver is None:
                        found.add(("port", driver_pin))
                        continue
                    cell = self.instances[driver].cell
                    if cell.kind in ("flop", "macro"):
                        found.add((cell.kind, self.instances[driver].name))
                    elif cell.kind in ("buffer", "inverter"):
                        pending.append((driver, level))
                    elif cell.kind == "logic" and level < LOGIC_DEPTH:
                        pending.append((driver, level + 1))
        return found

    def forward(self, net, trace, mode):
        """The loads of a net through repeaters. A branch that serves only scan inputs belongs to
        the scan chains, and is left out of any other bus."""
        design = self.design
        logic = []
        ends = []

        def visit(net, seen):
            serves = False
            for number, pin in design.loads.get(net, []):
                if number is None:
                    if pin.startswith("scan_out[") and mode != "scan":
                        continue
                    if mode != "controls":
                        ends.append(("port", pin))
                    serves = True
                    continue
                instance = self.instances[number]
                cell = instance.cell
                if cell.kind in ("buffer", "inverter"):
                    output = instance.pins.get(cell.outputs()[0])
                    if output is not None and output not in seen:
                        seen.add(output)
                        if visit(output, seen):
                            trace.repeaters.add(number)
                            serves = True
                elif mode == "controls":
                    serves = serves or cell.kind in ("flop", "logic", "latch", "macro")
                elif cell.kind == "flop":
                    if pin in cell.data_pins or (mode == "scan" and pin in cell.scan_in_pins):
                        ends.append(("scan" if pin in cell.scan_in_pins else "flop", instance.name))
                        serves = True
                elif cell.kind in ("logic", "macro"):
                    if cell.kind == "logic":
                        logic.append(number)
                    else:
                        ends.append(("macro", instance.name))
                    serves = True
            if serves:
                trace.nets.add(net)
            return serves

        visit(net, {net})
        for kind, name in ends:
            trace.add(kind, name)
        if logic and not any(kind in ("flop", "scan", "port") for kind, _ in ends):
            reached = self.ahead(logic)
            for name in reached:
                trace.add("logic", name)
            if not reached:
                trace.problems.append("net %s reaches no register within %d gates" % (
                    design.net_name(net), LOGIC_DEPTH))
        elif not ends and not logic and mode != "controls":
            trace.problems.append("net %s reaches no register or port" % design.net_name(net))

    def ahead(self, gates):
        found = set()
        pending = [(number, 1) for number in gates]
        seen = set()
        while pending:
            current, level = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            instance = self.instances[current]
            for pin in instance.cell.outputs():
                for number, load_pin in self.design.loads.get(instance.pins.get(pin), []):
                    if number is None:
                        continue
                    cell = self.instances[number].cell
                    if cell.kind == "flop" and load_pin in cell.data_pins:
                        found.add(self.instances[number].name)
                    elif cell.kind in ("buffer", "inverter"):
                        pending.append((number, level))
                    elif cell.kind == "logic" and level < LOGIC_DEPTH:
                        pending.append((number, level + 1))
        return found

    def trace(self, bits, others, mode):
        """A bus from its anchors, and its width: the drivers behind its bits, constants left out.
        A register's data input is only followed back, since the same net may feed the registers
        of other buses."""
        trace = Trace()
        groups = [(anchor, self.anchors(*anchor)) for anchor in bits + others]
        for (kind, pattern), nets in groups:
            if not nets:
                trace.problems.append("no %s matches %s" % (kind, pattern))
        drivers = {self.source(net)[1] for _, nets in groups[:len(bits)] for net in nets if not self.constant(net)}
        for (kind, pattern), nets in groups:
            for net in sorted(nets):
                if self.constant(net):
                    continue
                if mode != "controls":
                    self.backward(net, trace)
                if kind != "input":
                    self.forward(self.root(net) if mode == "data" else net, trace, mode)
            if kind == "input":
                for instance in self.instances:
                    if instance.cell.kind != "flop" or not re.match(pattern, instance.name):
                        continue
                    if any(not self.constant(instance.pins[pin]) for pin in instance.cell.data_pins if pin in instance.pins):
                        trace.add("flop", instance.name)
        if mode == "controls":
            trace.members = {}
        return len(drivers), trace


# Routing at the top

class Routing:
    """The top's routed nets of a bus: wire pieces per layer, and each net's span from its driver
    to the farthest load that belongs to the bus."""

    def __init__(self, design, top, floor, pitches):
        self.design = design
        self.top = top
        self.floor = floor
        self.pitches = pitches
        self.top_cells = {instance.name: number for number, instance in enumerate(design.instances)
                          if "/" not in instance.name}
        self.outputs = {port for port, direction in design.top.directions.items() if direction == "output"}
        self.partition_outputs = {port for port, direction in design.modules[PARTITION].directions.items()
                                  if direction == "output"}

    def def_nets(self, nets):
        names = set()
        for net in nets:
            for number, pin in self.design.drivers.get(net, []) + self.design.loads.get(net, []):
                key = ("PIN", pin) if number is None else (self.design.instances[number].name, pin)
                if key[0] == "PIN" or "/" not in key[0]:
                    names.add(self.top.connections.get(key))
        names.discard(None)
        return names

    def driver(self, connections):
        for instance, pin in connections:
            if instance == "PIN":
                if port_name(pin) not in self.outputs:
                    return instance, pin
            elif instance in COPIES:
                if port_name(pin) in self.partition_outputs:
                    return instance, pin
            elif instance in self.top_cells:
                if self.design.instances[self.top_cells[instance]].cell.directions.get(pin) == "output":
                    return instance, pin
        return None

    def belongs(self, instance, pin, trace, mode):
        if instance == "PIN" or instance in COPIES:
            return True
        number = self.top_cells.get(instance)
        if number is None:
            return False
        cell = self.design.instances[number].cell
        if mode == "controls":
            return cell.kind not in ("sink", "tie")
        if number in trace.repeaters:
            return True
        if cell.kind == "flop":
            scan = mode == "scan" and pin in cell.scan_in_pins
            return instance in trace.members and (pin in cell.data_pins or scan)
        return cell.kind in ("logic", "macro")

    def measure(self, trace, mode):
        layers = defaultdict(lambda: {"length": 0.0, "wire": 0.0, "nets": [], "bridges": 0})
        spans = []
        for name in sorted(self.def_nets(trace.nets)):
            for layer, pieces in self.top.wires.get(name, {}).items():
                # a piece no longer than its layer's pitch is a bridge, not routing on that layer
                wire = [piece for piece in pieces if piece > self.pitches.get(layer, 0.0)]
                layers[layer]["length"] += sum(pieces)
                layers[layer]["wire"] += sum(wire)
                layers[layer]["bridges"] += len(pieces) - len(wire)
                if wire:
                    layers[layer]["nets"].append((sum(wire), name))
            connections = self.top.members.get(name, [])
            source = self.driver(connections)
            if source is None:
                continue
            origin = self.floor.connection_place(*source)
            span = (0.0, None)
            for instance, pin in connections:
                if (instance, pin) == source or not self.belongs(instance, pin, trace, mode):
                    continue
                place = self.floor.connection_place(instance, pin)
                span = max(span, (abs(place[0] - origin[0]) + abs(place[1] - origin[1]), "%s/%s" % (instance, pin)))
            spans.append((span[0], name, "%s/%s" % source, span[1]))
        return dict(layers), sorted(spans, reverse=True)


# Checks

def check_bus(name, plan, width, trace, floor, setup, hold, layers, spans):
    """A bus against its plan: width, layers, repeater spacing, stations, their regions and slack.
    Gives the findings and a row for each planned station."""
    findings = []
    if width != plan["width"]:
        findings.append("%d bits, the plan gives %d" % (width, plan["width"]))
    findings += trace.problems

    allowed = plan["horizontal"] + plan["vertical"]
    for layer, wire in sorted(layers.items()):
        if layer not in allowed and wire["wire"] > 0:
            worst = ", ".join("%s %.1f um" % (net, value) for value, net in sorted(wire["nets"], reverse=True)[:3])
            findings.append("%.1f um of wire on %s in %d net%s, which the plan does not give it (%s)" % (
                wire["wire"], layer, len(wire["nets"]), "s" if len(wire["nets"]) > 1 else "", worst))
    over = [span for span in spans if span[0] > plan["spacing"]]
    if over:
        span, net, source, target = over[0]
        findings.append("%d net%s span more than the planned %d um between repeaters, the longest %.0f um "
                        "(net %s from %s to %s)" % (len(over), "s" if len(over) > 1 else "", plan["spacing"],
                                                    span, net, source, target))

    stations = [station for station in plan["stations"] if station]
    if not stations and trace.members:
        findings.append("the plan gives no station, the bus meets %d" % len(trace.members))
    assigned = defaultdict(list)
    for member, kind in sorted(trace.members.items()):
        key = port_name(member) if kind == "port" else register_name(member)
        index = next((index for index, station in enumerate(stations) if station["pins"] == (kind == "port") and (
            fnmatch.fnmatchcase(key, station["pattern"]) or fnmatch.fnmatchcase(key, station["pattern"] + "[./]*"))),
            None)
        if index is None:
            findings.append("%s %s is no planned station" % ("pin" if kind == "port" else "register", member))
        else:
            assigned[index].append((member, kind))

    rows = []
    for index, station in enumerate(stations):
        members = assigned[index]
        if station["bits"] is None and not members:
            findings.append("meets no register of station %s" % station["pattern"])
        elif station["bits"] is not None and len(members) != station["bits"]:
            findings.append("station %s holds %d bits, the plan gives %d" % (
                station["pattern"], len(members), station["bits"]))
        places = []
        outside = []
        slack = []
        for member, kind in members:
            try:
                place = floor.place(kind, member)
                boxes = [floor.box(region) for region in station["boxes"]]
            except PlanError as error:
                findings.append(str(error))
                continue
            places.append(place)
            if not any(inside(place, box) for box in boxes):
                outside.append((member, place))
            if kind == "scan":
                continue
            if member not in setup:
                findings.append("station %s has no flat slack" % member)
                continue
            slack.append((setup[member], hold[member], member))
        if outside:
            member, place = outside[0]
            findings.append("%d of %d bits of %s lie outside %s (%s at %.0f, %.0f)" % (
                len(outside), len(members), station["pattern"], station["region"], member, place[0], place[1]))
        worst_setup = min(slack, default=None)
        worst_hold = min(slack, key=lambda item: item[1], default=None)
        if worst_setup and worst_setup[0] < 0:
            findings.append("flat setup slack %.3f ns at %s" % (worst_setup[0], worst_setup[2]))
        if worst_hold and worst_hold[1] < 0:
            findings.append("flat hold slack %.3f ns at %s" % (worst_hold[1], worst_hold[2]))

        kinds = {kind for _, kind in members}
        label = "``%s``%s" % (station["pattern"], " pins" if station["pins"] else "")
        if kinds == {"logic"}:
            label += " (through logic)"
        elif kinds == {"scan"}:
            label += " (scan inputs)"
        bits = "through logic" if station["bits"] is None else "%d of %d" % (len(members), station["bits"])
        centre = "-"
        if places:
            centre = "%.0f, %.0f" % (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        rows.append([label, bits, station["region"], centre, "%d of %d" % (len(places) - len(outside), len(members)),
                     fmt(worst_setup[0] if worst_setup else None), fmt(worst_hold[1] if worst_hold else None)])
    return findings, rows


def pass_through_flops(design, relation, planned):
    """The flops on the paths from each exp_in bit to its exp_out bit, with the bits that miss."""
    counts = {}
    misses = {}
    for name, (_, net) in design.ports.items():
        bit = re.fullmatch(r"exp_in\[(\d+)\]", name)
        if not bit:
            continue
        index = int(bit.group(1))
        target = "exp_out[%d]" % index
        arrivals, problems = count_flops.trace_forward(design, net)
        counts[index] = sorted({count for port, count, _, _ in arrivals if port == target})
        problems += ["reaches %s" % port for port, _, _, _ in arrivals if port != target]
        good = counts[index] and all(count == planned if relation == "exactly" else count <= planned
                                     for count in counts[index])
        if problems or not good:
            misses[index] = problems
    return counts, misses


def stop_loop_flops(design):
    """The flops around the stop loop through each arbiter grant register, as count_flops finds
    them, and its lines on a loop that is broken or not found."""
    with contextlib.redirect_stdout(io.StringIO()) as output:
        _, lengths = count_flops.check_stop_loop(design)
    broken = [" ".join(line.split()) for line in output.getvalue().splitlines()
              if "no data path" in line or "not found" in line or "passes" in line]
    return lengths or [], broken


# Inputs

def read_slacks(flat, summary):
    """Worst setup and hold slack of every flop data pin and port over the flat runs."""
    setup = {}
    hold = {}
    runs = [key for key, value in summary["runs"].items() if value]
    if not runs:
        raise PlanError("the flat timing summary has no run")
    for key in runs:
        path = os.path.join(flat, key.replace(":", "_"), "slacks.txt")
        if not os.path.isfile(path):
            raise PlanError("no %s" % path)
        for line in open(path):
            name, late, early = line.split()
            name = name[:-2] if name.endswith("/D") else name
            setup[name] = min(setup.get(name, float("inf")), float(late))
            hold[name] = min(hold.get(name, float("inf")), float(early))
    return setup, hold, runs


def git(*arguments):
    try:
        return subprocess.run(["git"] + list(arguments), cwd=ROOT, capture_output=True, text=True,
                              timeout=60).stdout.strip()
    except (OSError, subprocess.TimeoutExpired):
        return ""


def recorded_run(level, given):
    """A level's run: the one given, or its last final run in runs/runs.csv, with the commit that
    recorded its row."""
    rows = list(csv.reader(open(os.path.join(ROOT, "runs/runs.csv"))))[1:]
    finals = [row for row in rows if len(row) > 3 and row[1] == level and row[3] == "final"]
    run = given or (finals[-1][0] if finals else None)
    if not run or not any(row[0] == run and row[1] == level for row in rows):
        raise PlanError("runs/runs.csv has no %s run of %s" % (run or "final", level))
    commit = git("log", "-1", "--format=%h", "-S%s,%s," % (run, level), "--", "runs/runs.csv")
    return run, commit or "none yet"


# Report

def fmt(value):
    if value is None:
        return "-"
    if value == float("inf"):
        return "unconstrained"
    return "%.3f" % value


def stamp(path):
    changed = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return "``%s`` (%s)" % (os.path.relpath(path, ROOT), changed)


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return lines + [""]


def routed_layers(layers, allowed):
    """Shares of the routed wire on the planned layers, the wire on any other, and its bridges."""
    total = sum(wire["length"] for layer, wire in layers.items() if layer in allowed)
    parts = []
    for layer in sorted(layers, key=lambda name: (name.startswith("Top"), name)):
        wire = layers[layer]
        if layer in allowed and wire["length"]:
            share = 100 * wire["length"] / total
            parts.append("%s %s" % (layer, "%d%%" % round(share) if share >= 0.5 else "under 1%"))
        elif layer not in allowed and wire["wire"]:
            parts.append("**%s %.0f um**" % (layer, wire["wire"]))
    bridges = ["%d on %s" % (wire["bridges"], layer) for layer, wire in sorted(layers.items())
               if wire["bridges"] and layer not in allowed]
    return (", ".join(parts) or "none") + ("; bridges %s" % ", ".join(bridges) if bridges else "")


def write_report(args, inputs, summary_rows, station_tables, counts_rows, findings):
    top_run, top_commit = inputs["top_run"]
    partition_run, partition_commit = inputs["partition_run"]
    commits = ("both recorded at commit %s" % top_commit if top_commit == partition_commit else
               "recorded at commits %s and %s" % (top_commit, partition_commit))
    lines = ["Bus plan check", "==============", ""]
    lines += [
        "The routed top of run %s, with partition run %s (``runs/runs.csv``, %s)," % (top_run, partition_run, commits),
        "held against the bus plan of the specification (section Bus plan). Each bus is traced in the",
        "flat netlist from its pins or registers through its repeaters, and its width, stations,",
        "routed layers and repeater spacing are compared with the plan. Slack is the worst at a",
        "station over the flat timing runs (%s)," % ", ".join(inputs["runs"]),
        "with ``clk`` at %.3f ns in mode func." % inputs["period"],
        "",
        "This file is generated by ``%s`` (``scripts/bus_plan.py``) at commit %s and is not" % (args.command, inputs["head"]),
        "edited by hand. It read the flat run in ``%s``, the routed layouts" % os.path.relpath(args.flat, ROOT),
        "%s and %s, and the floorplan" % (stamp(inputs["top_def"]), stamp(inputs["partition_def"])),
        "%s." % stamp(args.floorplan),
        "",
        "Result: %s." % ("PASS, the routed top matches the plan" if not findings else
                         "FAIL, with the %d findings listed at the end" % len(findings)),
        "",
        "Buses",
        "-----",
        "",
        "Planned layers are the horizontal ones, then the vertical ones. Routed layers give the",
        "shares of the bus's wire at the top on its planned layers, and in bold the wire on any other",
        "layer. Bridges are pieces no longer than their layer's track pitch. Spacing is the longest",
        "distance from a driver to a load of the bus on one net, found against planned.",
        "",
    ]
    lines += table(["Bus", "Width", "Planned layers", "Routed layers", "Spacing (um)", "Setup slack (ns)",
                    "Hold slack (ns)", "Findings"], [13, 8, 17, 26, 10, 8, 8, 8], summary_rows)
    lines += ["Flop counts", "-----------", ""]
    lines += table(["Bus", "Path", "Planned", "Found"], [20, 16, 16, 48], counts_rows)
    lines += ["Stations", "--------", "",
              "Each planned station with the bits found, the mean place of its bits on the die (um), how",
              "many of them lie in its region, and the worst flat slack at their data inputs. The flat",
              "run gives no slack at scan inputs, so the scan chains are judged at their pins.", ""]
    for name, rows in station_tables:
        title = name[0].upper() + name[1:]
        lines += [title, "~" * len(title), ""]
        if not rows:
            lines += ["The plan gives this bus no station.", ""]
            continue
        lines += table(["Station", "Bits", "Region", "Place (x, y)", "In region", "Setup slack (ns)",
                        "Hold slack (ns)"], [30, 10, 22, 10, 10, 9, 9], rows)
    if findings:
        lines += ["Findings", "--------", ""]
        lines += ["- %s" % message.replace("*", "\\*") for message in findings] + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc/spec.rst"), help="the specification with the plan")
    parser.add_argument("--flat", default=os.path.join(ROOT, "build/flat"), help="folder of the flat timing run")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "build/flow", TOP, "plan/floorplan.tcl"),
                        help="the top's floorplan plan, for its register regions")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top-def", help="the top's routed DEF; default: the one flat timing read")
    parser.add_argument("--partition-def", help="the partition's routed DEF; default: the one flat timing read")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist; default: the one flat timing read")
    parser.add_argument("--top-run", help="the top's run; default: its last final run in runs/runs.csv")
    parser.add_argument("--partition-run", help="the partition's run; default: its last final run in runs/runs.csv")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/bus_plan.rst"),
                        help="the report; one under doc/ is written only from a checkout without changes")
    parser.add_argument("--command", default="make bus-plan")
    args = parser.parse_args()

    try:
        layer_directions, pitches = routing_layers(args.tech_lef)
        plan, counts = read_plan(args.spec, layer_directions)
        summary = json.load(open(os.path.join(args.flat, "summary.json")))
        top_def = args.top_def or summary["layouts"][TOP]
        partition_def = args.partition_def or summary["layouts"][PARTITION]
        corner = next(iter(summary["runs"])).split(":")[1]
        given = dict(item.split("=", 1) for item in args.netlist)
        netlists = [given.get(level) or summary["inputs"]["%s:%s" % (level, corner)]["netlist"]
                    for level in (TOP, PARTITION)]
        for path in [top_def, partition_def, args.floorplan] + netlists:
            if not path or not os.path.isfile(path):
                raise PlanError("no file %s" % path)
        for level, path in ((TOP, top_def), (PARTITION, partition_def)):
            if path == summary["layouts"][level] and os.path.getmtime(path) != summary["layout_times"][level]:
                raise PlanError("%s changed after the flat timing run: run it again" % path)
        inputs = {"top_def": top_def, "partition_def": partition_def,
                  "top_run": recorded_run(TOP, args.top_run),
                  "partition_run": recorded_run(PARTITION, args.partition_run),
                  "head": git("rev-parse", "--short=7", "HEAD") or "unknown"}
        if os.path.realpath(args.out).startswith(os.path.join(ROOT, "doc") + os.sep):
            changed = git("status", "--porcelain", "--untracked-files=no")
            if changed or inputs["head"] == "unknown":
                raise PlanError("%s is written from a clean checkout only; uncommitted changes:\n%s" % (
                    os.path.relpath(args.out, ROOT), changed or "(no git checkout)"))

        root = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
        liberty = [root + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
        liberty += [root + "/sg13g2_sram/lib/%s_typ_1p20V_25C.lib" % macro for macro in MACROS]
        design = gate_netlist.load(netlists, TOP, liberty)
        top = Layout(top_def)
        floor = Floorplan(top, Layout(partition_def, nets=False), args.floorplan)
        setup, hold, runs = read_slacks(args.flat, summary)
        inputs["runs"] = sorted(run.replace(":", " at ") for run in runs)
        periods = {summary["runs"][run].get("clocks", {}).get("clk") for run in runs if run.startswith("func:")}
        if len(periods) != 1 or None in periods:
            raise PlanError("the flat run in %s records no single period of clk in mode func: run it again" % args.flat)
        inputs["period"] = periods.pop()
    except (gate_netlist.NetlistError, PlanError, OSError, ValueError, KeyError) as error:
        print("bus_plan: %s" % error)
        return 1

    tracer = Tracer(design)
    routing = Routing(design, top, floor, pitches)
    findings = []
    summary_rows = []
    station_tables = []
    for name, bits, others, mode in BUSES:
        bus = plan[name]
        width, trace = tracer.trace(bits, others, mode)
        try:
            layers, spans = routing.measure(trace, mode)
            bus_findings, rows = check_bus(name, bus, width, trace, floor, setup, hold, layers, spans)
        except PlanError as error:
            bus_findings, rows, layers, spans = [str(error)], [], {}, []
        findings += ["%s: %s" % (name, message) for message in bus_findings]
        station_tables.append((name, rows))
        setups = [float(row[5]) for row in rows if row[5] != "-"]
        holds = [float(row[6]) for row in rows if row[6] != "-"]
        summary_rows.append([
            name, "%d of %d" % (width, bus["width"]),
            "%s / %s" % (", ".join(bus["horizontal"]), ", ".join(bus["vertical"])),
            routed_layers(layers, bus["horizontal"] + bus["vertical"]),
            "%s of %d" % ("%.0f" % spans[0][0] if spans else "-", bus["spacing"]),
            fmt(min(setups, default=None)), fmt(min(holds, default=None)), len(bus_findings)])

    relation, planned = counts["each bit"]
    flop_counts, misses = pass_through_flops(design, relation, planned)
    for index in sorted(misses)[:8]:
        findings.append("pass-through: bit %d passes %s flops%s" % (
            index, " or ".join(map(str, flop_counts[index])) or "no path of",
            " (%s)" % "; ".join(misses[index]) if misses[index] else ", the plan gives %s %d" % (relation, planned)))
    if len(misses) > 8:
        findings.append("pass-through: %d more bits off the plan's flop count" % (len(misses) - 8))
    if not flop_counts:
        findings.append("pass-through: no exp_in bit in the netlist")
    counts_rows = [["pass-through", "each bit", "%s %d" % (relation, planned),
                    "%d of %d bits as planned" % (len(flop_counts) - len(misses), len(flop_counts))]]

    relation, limit = counts["stop loop"]
    lengths, broken = stop_loop_flops(design)
    findings += ["grants and stop: stop loop: %s" % line for line in broken]
    if not lengths:
        findings.append("grants and stop: no stop loop found")
    elif max(lengths) > limit or (relation == "exactly" and min(lengths) != limit):
        findings.append("grants and stop: the stop loop holds %d to %d flops, the plan gives %s %d" % (
            min(lengths), max(lengths), relation, limit))
    counts_rows.append(["grants and stop", "stop loop", "%s %d" % (relation, limit),
                        "%d to %d flops through each of %d grant registers" % (min(lengths), max(lengths), len(lengths))
                        if lengths else "no loop"])

    write_report(args, inputs, summary_rows, station_tables, counts_rows, findings)
    for message in findings:
        print("FAIL: " + message)
    print("bus_plan: %d buses, %s, written to %s" % (
        len(summary_rows), "%d findings" % len(findings) if findings else "PASS", os.path.relpath(args.out, ROOT)))
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
