#!/usr/bin/env python3
"""Writes the bus plan: each top-level bus as routed, with its stations, repeaters and flat slack."""

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "ornans_rle"
PARTITION = "rle_part"
COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Each bus is found from anchors: top ports, partition pins or the outputs of named registers. The
# width is the number of registers or ports that drive the first anchors. From every anchor net the
# trace runs back and forth through buffers and inverters to the registers (stations) or ports at
# the ends. Each bus must meet the stations listed with it, each holding the bits given.
BUSES = [
    ("pass-through", "exp_in through stations A and B to exp_out",
     [("port", r"exp_in\["), ("flop", r"u_exp_station_a\.exp_q\["), ("port", r"exp_out\[")],
     [(r"u_exp_station_a\.exp_q$", 144), (r"u_exp_station_b\.exp_q$", 144)]),
    ("fail ingress", "fail_* from the north pins to stage I0",
     [("port", r"fail_(valid|tag\[|data\[)")],
     [(r"u_fail_ingress\.sample_\w+$", 153)]),
] + [
    ("feed %d" % k, "feed station %d to the inputs of u_part%d" % (k, k),
     [("pin", r"u_part%d/(feed_\w+|cfg_\w+)(\[\d+\])?$" % k)],
     [(r"u_feed_station%d\." % k, 71), (r"u_part%d/u_feed_in\." % k, 71)]) for k in range(4)
] + [
    ("record return %d" % k, "records of u_part%d to its landing registers" % k,
     [("pin", r"u_part%d/(record_valid|record_data|record_level|record_overflow)(\[\d+\])?$" % k)],
     [(r"u_part%d/u_record_queue\." % k, 69), (r"u_record_arbiter\.landing_", 69)]) for k in range(4)
] + [
    ("grants and stop", "arbiter grants and the FIFO's stop to every partition",
     [("pin", r"u_part\d/(record_grant|record_grant_overflow|stop)$")],
     [(r"u_record_arbiter\.record_grant(_overflow)?_q$", 8), (r"u_record_fifo\.u_write\.stop_q$", 1),
      (r"u_part\d/u_record_queue\.(grant|grant_overflow|stop)_q$", 12)]),
    ("link", "link registers to the south pins, and link_ready in",
     [("port", r"link_(valid|ready|data\[)")],
     [(r"u_record_fifo\.u_read\.link_(data|valid)_q$", 65)]),
]

# An input that enters logic before any register is followed through this many gates
LOGIC_DEPTH = 3

# A chain's last flop may sit on a bus, and its path to the scan output is no part of the bus.
SCAN_PORT = "scan_out["


class PlanError(Exception):
    pass


# Layout

class Layout:
    """Placement, pins and routed wire per layer of a DEF, with escapes taken out of names."""

    def __init__(self, path, nets=True):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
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
                self.connections[(unescape(instance), unescape(pin))] = net
            self.wires[net] = wire_lengths("ROUTED" + routing, self.dbu) if routing else {}

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        if not match:
            raise PlanError("no %s section" % name)
        return match.group(1)


def unescape(name):
    return name.replace("\\", "")


def wire_lengths(routing, dbu):
    lengths = defaultdict(float)
    for segment in re.split(r"\b(?:ROUTED|NEW)\s+", routing)[1:]:
        layer = segment.split()[0]
        points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
        if "RECT" in segment or len(points) < 2:
            continue
        x, y = points[0]
        for next_x, next_y in points[1:]:
            next_x = x if next_x == "*" else next_x
            next_y = y if next_y == "*" else next_y
            lengths[layer] += (abs(int(next_x) - int(x)) + abs(int(next_y) - int(y))) / dbu
            x, y = next_x, next_y
    return lengths


# Netlist tracing

def register_name(name):
    name = re.sub(r"\$_[A-Z0-9]+_[A-Z0-9_]*$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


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
        elif kind == "flop":
            for instance in self.instances:
                if instance.cell.kind == "flop" and re.match(pattern, instance.name):
                    for pin in instance.cell.outputs():
                        if pin in instance.pins:
                            nets.add(instance.pins[pin])
        return nets

    def backward(self, net, repeaters, wires):
        while True:
            wires.add(net)
            drivers = self.design.drivers.get(net, [])
            if len(drivers) != 1:
                return ("undriven" if not drivers else "several drivers", None)
            number, pin = drivers[0]
            if number is None:
                return ("port", pin)
            instance = self.instances[number]
            if instance.cell.kind in ("buffer", "inverter"):
                repeaters.add(number)
                net = instance.pins[instance.cell.inputs()[0]]
                continue
            if instance.cell.kind == "flop":
                return ("flop", instance.name)
            return ("logic", instance.name)

    def forward(self, net, repeaters, wires):
        """Registers and ports at the far end, through repeaters alone or, where there is none, through
        up to LOGIC_DEPTH gates."""
        ends = self.reach(net, repeaters, wires, 0)
        if not ends:
            ends = [("logic", end) for kind, end in self.reach(net, set(), set(), LOGIC_DEPTH) if kind == "flop"]
        return ends

    def reach(self, net, repeaters, wires, depth):
        ends = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, level = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            wires.add(net)
            for number, pin in self.design.loads.get(net, []):
                if number is None:
                    if not pin.startswith(SCAN_PORT):
                        ends.append(("port", pin))
                    continue
                instance = self.instances[number]
                outputs = [instance.pins[out] for out in instance.cell.outputs() if out in instance.pins]
                if instance.cell.kind in ("buffer", "inverter"):
                    repeaters.add(number)
                    pending.extend((out, level) for out in outputs)
                elif instance.cell.kind == "flop":
                    if pin in instance.cell.data_pins:
                        ends.append(("flop", instance.name))
                elif instance.cell.kind == "logic" and level < depth:
                    pending.extend((out, level + 1) for out in outputs)
        return ends


# Slack and places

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


def place_of(name, top, partition):
    if "/" not in name:
        if name in top.components:
            return top.components[name][1:3]
        if name in top.pins:
            return top.pins[name]
        raise PlanError("%s is not in the top's layout" % name)
    copy, local = name.split("/", 1)
    if copy not in top.components:
        raise PlanError("partition copy %s is not in the top's layout" % copy)
    master, x, y, orient = top.components[copy]
    if orient != "N":
        raise PlanError("%s is placed %s; only R0 copies are mapped" % (copy, orient))
    if local not in partition.components:
        raise PlanError("%s is not in the partition's layout" % local)
    return (x + partition.components[local][1], y + partition.components[local][2])


# Plan

def trace_bus(tracer, name, anchors, failures):
    design = tracer.design
    sets = [tracer.anchors(kind, pattern) for kind, pattern in anchors]
    for (kind, pattern), nets in zip(anchors, sets):
        if not nets:
            failures.append("%s: no %s matches %s" % (name, kind, pattern))
    repeaters = set()
    wires = set()
    stations = defaultdict(set)

    def add(kind, member):
        key = re.sub(r"\[\d+\]$", "", member) if kind == "port" else register_name(member)
        stations[(kind, key)].add(member)

    sources = set()
    for number, nets in enumerate(sets):
        for net in sorted(nets):
            source = tracer.backward(net, repeaters, wires)
            if number == 0:
                sources.add(source)
            ends = tracer.forward(net, repeaters, wires)
            if source[0] in ("port", "flop"):
                add(*source)
            else:
                failures.append("%s: net %s has no register or port behind it (%s %s)" % (
                    name, design.net_name(net), source[0], source[1]))
            if not ends:
                failures.append("%s: net %s reaches no register or port" % (name, design.net_name(net)))
            for end in ends:
                add(*end)

    # A register reached both directly and through logic is listed once, as reached directly
    direct = set().union(*[members for (kind, _), members in stations.items() if kind == "flop"])
    for key in [key for key in stations if key[0] == "logic"]:
        stations[key] -= direct
        if not stations[key]:
            del stations[key]
    return len(sources), stations, repeaters, wires


def fmt(value):
    if value is None:
        return "-"
    if value == float("inf"):
        return "unconstrained"
    return "%.3f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default=os.path.join(ROOT, "build/flat"), help="folder of the flat timing run")
    parser.add_argument("--top-def", help="the top's routed DEF; default: the one flat timing read")
    parser.add_argument("--partition-def", help="the partition's routed DEF; default: the one flat timing read")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="a level's netlist; default: the one flat timing read")
    parser.add_argument("--out", default=os.path.join(ROOT, "doc/bus_plan.rst"))
    parser.add_argument("--command", default="make bus-plan")
    args = parser.parse_args()
    failures = []

    summary_path = os.path.join(args.flat, "summary.json")
    if not os.path.isfile(summary_path):
        print("bus_plan: no flat timing summary %s" % summary_path)
        return 1
    summary = json.load(open(summary_path))
    top_def = args.top_def or summary["layouts"][TOP]
    partition_def = args.partition_def or summary["layouts"][PARTITION]
    corner = next(iter(summary["runs"])).split(":")[1]
    given = dict(item.split("=", 1) for item in args.netlist)
    netlists = [given.get(level) or summary["inputs"]["%s:%s" % (level, corner)]["netlist"] for level in (TOP, PARTITION)]
    for path in [top_def, partition_def] + netlists:
        if not path or not os.path.isfile(path):
            print("bus_plan: no file %s" % path)
            return 1
    for level, path in ((TOP, top_def), (PARTITION, partition_def)):
        if path == summary["layouts"][level] and os.path.getmtime(path) != summary["layout_times"][level]:
            print("bus_plan: %s changed after the flat timing run: run it again" % path)
            return 1

    root = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    liberty = [root + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    liberty += [root + "/sg13g2_sram/lib/%s_typ_1p20V_25C.lib" % macro for macro in MACROS]
    try:
        design = gate_netlist.load(netlists, TOP, liberty)
        top = Layout(top_def)
        partition = Layout(partition_def, nets=False)
        setup, hold, runs = read_slacks(args.flat, summary)
    except (gate_netlist.NetlistError, PlanError, OSError, ValueError) as error:
        print("bus_plan: %s" % error)
        return 1
    tracer = Tracer(design)

    # The top's DEF net of each traced net, found through a top-level pin on it
    def_net = {}
    for (instance, pin), net in top.connections.items():
        def_net[(instance, pin)] = net

    def wire_layers(nets):
        lengths = defaultdict(float)
        for net in nets:
            names = set()
            for number, pin in design.drivers.get(net, []) + design.loads.get(net, []):
                if number is None:
                    names.add(def_net.get(("PIN", pin)))
                elif "/" not in tracer.instances[number].name:
                    names.add(def_net.get((tracer.instances[number].name, pin)))
            names.discard(None)
            for name in names:
                for layer, length in top.wires.get(name, {}).items():
                    lengths[layer] += length
        return lengths

    rows = []
    details = []
    for name, description, anchors, expected in BUSES:
        width, stations, repeaters, wires = trace_bus(tracer, name, anchors, failures)
        if width == 0:
            failures.append("bus %s is missing" % name)
            continue
        for pattern, bits in expected:
            found = sum(len(members) for (kind, key), members in stations.items()
                        if kind == "flop" and re.match(pattern, key))
            if found != bits:
                failures.append("%s: station %s holds %d bits of the bus, not %d" % (
                    name, re.sub(r"[\\^$]", "", pattern), found, bits))
        lengths = wire_layers(wires)
        total = sum(lengths.values())
        shares = [(layer, 100 * lengths[layer] / total) for layer in LAYERS if total and lengths.get(layer)]
        layers = ", ".join("%s %s" % (layer, "%d%%" % round(share) if share >= 0.5 else "under 1%")
                           for layer, share in shares) or "none"
        top_repeaters = [number for number in repeaters if "/" not in tracer.instances[number].name]
        delay_cells = [number for number in top_repeaters if "dlygate" in tracer.instances[number].cell.name]
        inner = len(repeaters) - len(top_repeaters)
        station_rows = []
        for (kind, key), members in sorted(stations.items(), key=lambda item: item[0][1]):
            places = []
            setups = []
            holds = []
            for member in members:
                try:
                    places.append(place_of(member, top, partition))
                except PlanError as error:
                    failures.append("%s: %s" % (name, error))
                if member not in setup:
                    failures.append("%s: station %s has no flat slack" % (name, member))
                    continue
                setups.append(setup[member])
                holds.append(hold[member])
            x = sum(p[0] for p in places) / len(places) if places else None
            y = sum(p[1] for p in places) / len(places) if places else None
            label = {"port": " (pins)", "logic": " (through logic)"}.get(kind, "")
            station_rows.append((key + label, len(members),
                                 "%.0f, %.0f" % (x, y) if places else "-",
                                 min(setups) if setups else None, min(holds) if holds else None, kind))
        flops = [row for row in station_rows if row[5] in ("flop", "logic")]
        if not flops:
            failures.append("bus %s has no station" % name)
        worst_setup = min((row[3] for row in station_rows if row[3] is not None), default=None)
        worst_hold = min((row[4] for row in station_rows if row[4] is not None), default=None)
        rows.append((name, width, layers, len(flops), len(top_repeaters), len(delay_cells), inner,
                     worst_setup, worst_hold, total / max(width, 1)))
        details.append((name, description, width, station_rows))

    write_plan(args, summary, top_def, partition_def, runs, rows, details, failures)
    for message in failures:
        print("FAIL: " + message)
    print("bus_plan: %d buses, %s" % (len(rows), "%d findings" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


def stamp(path):
    return "``%s`` (%s)" % (os.path.relpath(path, ROOT), time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path))))


def table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(w) for w in widths), ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines += ["     - " + str(cell) for cell in row[1:]]
    return lines + [""]


def write_plan(args, summary, top_def, partition_def, runs, rows, details, failures):
    lines = ["Bus plan", "========", ""]
    lines += [
        "The top-level buses of Ornans-RLE as routed, each with its width, the layers of its wires, its",
        "stations and repeaters, and the flat slack at every station. Slack is the worst over the flat",
        "timing runs at the registers' data inputs and at the ports, in modes %s at %s." % (
            " and ".join(sorted({run.split(":")[0] for run in runs})),
            " and ".join(sorted({run.split(":")[1] for run in runs}, reverse=True))),
        "",
        "This file is generated by ``%s`` (``scripts/bus_plan.py``) from the flat timing run in" % args.command,
        "``%s`` and the routed layouts %s and %s. It is not edited by hand." % (
            os.path.relpath(args.flat, ROOT), stamp(top_def), stamp(partition_def)),
        "",
        "Summary",
        "-------",
        "",
        "Layers are shares of the bus's routed wire length at the top. Stations counts the register",
        "groups that the bus meets at either level. Repeaters counts the top's buffers, inverters and",
        "delay cells on the bus, and the next column how many of them are delay cells. Buffers inside",
        "the partitions are counted apart.",
        "",
    ]
    lines += table(["Bus", "Width", "Layers", "Stations", "Repeaters", "Delay cells", "In partitions",
                    "Setup slack (ns)", "Hold slack (ns)", "Wire per bit (um)"],
                   [14, 7, 24, 8, 9, 8, 9, 9, 9, 9],
                   [[r[0], r[1], r[2], r[3], r[4], r[5], r[6], fmt(r[7]), fmt(r[8]), "%.0f" % r[9]] for r in rows])
    lines += ["Stations", "--------", "",
              "Each register group and each group of pins at the bus's ends, with the mean place of its",
              "bits on the die (um) and the worst flat slack at them. A group marked as reached through",
              "logic is met only through gates, from an input that is used before it is registered.", ""]
    for name, description, width, station_rows in details:
        title = "%s, %d bits" % (name[0].upper() + name[1:], width)
        lines += [title, "~" * len(title), "", description[0].upper() + description[1:] + ".", ""]
        lines += table(["Station", "Bits", "Place (x, y)", "Setup slack (ns)", "Hold slack (ns)"],
                       [40, 8, 16, 14, 14],
                       [["``%s``" % row[0], row[1], row[2], fmt(row[3]), fmt(row[4])] for row in station_rows])
    if failures:
        lines += ["Findings", "--------", "", "The plan was written with these findings:", ""]
        lines += ["- %s" % message for message in failures] + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
