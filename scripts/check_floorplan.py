#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from floorplan import read_outlines

# Utilization of the placed or routed partition at most: the floorplan's bound of 70% on the
# synthesized netlist with the 14 to 15% that layout adds to its cells (ties, port buffers,
# repair, spares and the clock tree)
UTILIZATION_MAX = 76.0

# Top level: channels between partitions and the die's shape
CHANNEL_MAX = 30.0
ASPECT_RANGE = (1.8, 2.4)

# Depth in front of an SRAM's pin edge that must stay free of other macros and inside the core
PIN_EDGE_CLEARANCE = 20.0

# Chains may differ in length by this share of the longest, and hold about 300 flops
CHAIN_BALANCE = 0.05
CHAIN_LENGTH_MAX = 330

# Instance names of the spare cells
SPARE_PREFIX = "spare_"

# Chain ports of each partition at the top, from scan_in[0] of the westernmost one up
PARTITION_CHAINS = 12

LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.directions = {}
        self.signal_pins = {}
        for path in paths:
            text = open(path).read()
            for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
                self.classes[name] = kind.group(1) if kind else ""
                pins = {}
                rects = []
                for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                    use = re.search(r"USE\s+(\w+)", pin_body)
                    pins[pin] = direction.group(1) if direction else ""
                    if use and use.group(1) in ("POWER", "GROUND"):
                        continue
                    for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                        rects.append(tuple(float(v) for v in rect))
                self.directions[name] = pins
                self.signal_pins[name] = rects


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, (int(x) + int(count) * int(step)) / self.dbu))

        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.search(
                r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                entry, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x) / self.dbu, int(y) / self.dbu, orient, status)
            elif re.search(r"-\s+\S+\s+\S+", entry):
                name = re.search(r"-\s+(\S+)", entry).group(1)
                self.components[name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None, "UNPLACED")

        self.pins = {}
        section = self.section(text, "PINS")
        for entry in section.split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            use = re.search(r"USE\s+(\w+)", entry)
            direction = re.search(r"DIRECTION\s+(\w+)", entry)
            self.pins[name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                int(place.group(2)) / self.dbu if place else None,
                int(place.group(3)) / self.dbu if place else None,
                use.group(1) if use else "SIGNAL",
                direction.group(1) if direction else "",
            )

        self.nets = {}
        section = self.section(text, "NETS")
        for entry in section.split(";"):
            name = re.search(r"^\s*-\s+(\S+)", entry)
            if not name:
                continue
            head = entry.split("+")[0]
            self.nets[name.group(1)] = [
                (instance, pin.replace("\\", "") if instance == "PIN" else pin)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            ]

        self.special_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", self.section(text, "SPECIALNETS")))

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


def read_plan(path):
    text = open(path).read()
    plan = {}
    plan["level"] = re.search(r"floorplan_level\s+(\S+)", text).group(1)
    plan["halo"] = [float(v) for v in re.search(r"floorplan_halo\s+\{([^}]*)\}", text).group(1).split()]
    macros = re.search(r"floorplan_macros\s+\{(.*?)\n\}", text, re.S).group(1)
    plan["macros"] = [line.strip().strip("{}").split() for line in macros.strip().splitlines()]
    pins = re.search(r"floorplan_pins\s+\{(.*?)\n\}", text, re.S).group(1)
    plan["pins"] = []
    for line in pins.strip().splitlines():
        match = re.match(r"\s*\{(\w+)\s+(\w+)\s+([-\d.e]+)\s+([-\d.e]+)\s+\{([^}]*)\}\}", line)
        edge, layer, begin, end, ports = match.groups()
        plan["pins"].append((edge, layer, float(begin), float(end), ports.split()))
    return plan


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def placed_box(lef, component):
    master, x, y, orient, _ = component
    width, height = lef.sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(lef, component):
    """Edge of the placed macro that holds its signal pins."""
    master, x, y, orient, _ = component
    width, height = lef.sizes[master]
    rects = lef.signal_pins[master]
    if not rects:
        return None
    low = min(r[1] for r in rects)
    high = max(r[3] for r in rects)
    left = min(r[0] for r in rects)
    right = max(r[2] for r in rects)
    if high < 1.0:
        edge = "bottom"
    elif low > height - 1.0:
        edge = "top"
    elif right < 1.0:
        edge = "left"
    elif left > width - 1.0:
        edge = "right"
    else:
        return "mixed"
    turn = {
        "N": {}, "FS": {"bottom": "top", "top": "bottom"},
        "FN": {"left": "right", "right": "left"},
        "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    }
    if orient not in turn:
        return "turned"
    return turn[orient].get(edge, edge)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--spec", required=True, help="the specification, whose RTL freeze section fixes the outlines")
    parser.add_argument("--chains")
    parser.add_argument("--sdc", help="the stage's constraints, for the inputs timed against a clock")
    parser.add_argument("--legal", action="store_true", help="the placement is legalized: cells are held to the halos too")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    failures = []
    legal = args.legal
    lef = Lef(args.lef)
    layout = Def(args.def_path)
    plan = read_plan(args.plan)
    config = read_config(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    outline = read_outlines(args.spec)[plan["level"]]

    def fail(message):
        failures.append(message)

    # Outline fixed at RTL freeze, and utilization
    fixed = (0.0, 0.0) + outline
    print("die %.2f x %.2f um, fixed outline %.2f x %.2f um" % (layout.die[2] - layout.die[0], layout.die[3] - layout.die[1],
                                                              outline[0], outline[1]))
    if any(abs(a - b) > 0.001 for a, b in zip(fixed, layout.die)):
        fail("die %s differs from the outline fixed at RTL freeze %s" % (layout.die, fixed))
    die = tuple(float(v) for v in re.search(r"DIE_AREA\s*=\s*(.*)", open(args.plan.replace(".tcl", ".mk")).read())
                .group(1).split())
    if any(abs(a - b) > 0.001 for a, b in zip(die, layout.die)):
        fail("die %s differs from the plan's %s" % (layout.die, die))
    core = tuple(float(v) for v in re.search(r"CORE_AREA\s*=\s*(.*)", open(args.plan.replace(".tcl", ".mk")).read())
                 .group(1).split())
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    macros = {}
    cell_area = macro_area = 0.0
    for name, component in layout.components.items():
        master = component[0]
        if master not in lef.sizes:
            fail("component %s has master %s with no LEF" % (name, master))
            continue
        if component[4] == "UNPLACED":
            fail("component %s is not placed" % name)
            continue
        width, height = lef.sizes[master]
        if lef.classes[master] == "BLOCK":
            macros[name] = component
            macro_area += width * height
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cell_area += width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print("utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)"
          % (utilization, cell_area, macro_area, core_area))
    if plan["level"] == "rle_part" and utilization > UTILIZATION_MAX:
        fail("utilization %.1f%% is over %.0f%%" % (utilization, UTILIZATION_MAX))
    if plan["level"] == "ornans_rle":
        aspect = (layout.die[2] - layout.die[0]) / (layout.die[3] - layout.die[1])
        print("aspect %.2f" % aspect)
        if not ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1]:
            fail("die aspect %.2f outside %.1f to %.1f" % (aspect, ASPECT_RANGE[0], ASPECT_RANGE[1]))
        partitions = sorted((placed_box(lef, component), name) for name, component in layout.components.items()
                            if component[0] == "rle_part")
        if len(partitions) != 4:
            fail("%d partitions, not 4" % len(partitions))
        for (west, west_name), (east, east_name) in zip(partitions, partitions[1:]):
            gap = east[0] - west[2]
            print("channel %s to %s: %.2f um" % (west_name, east_name, gap))
            if gap > CHANNEL_MAX + 0.001 or gap < 0:
                fail("channel of %.2f um between %s and %s" % (gap, west_name, east_name))
            if abs(east[1] - west[1]) > 0.001:
                fail("partitions %s and %s are not in a row" % (west_name, east_name))

    # Macros: place and orientation of the plan, pin edges clear
    by_master = {}
    for name, component in macros.items():
        by_master.setdefault(component[0], []).append(name)
    planned = set()
    orient_names = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
    for master, index, x, y, orient in plan["macros"]:
        names = sorted(by_master.get(master, []))
        index = int(index)
        if index >= len(names):
            fail("plan places %s number %d, the layout has %d" % (master, index, len(names)))
            continue
        name = names[index]
        planned.add(name)
        _, placed_x, placed_y, placed_orient, status = macros[name]
        box = placed_box(lef, macros[name])
        if abs(box[0] - float(x)) > 0.001 or abs(box[1] - float(y)) > 0.001:
            fail("macro %s at (%.3f %.3f), plan (%s %s)" % (name, box[0], box[1], x, y))
        if placed_orient != orient_names[orient]:
            fail("macro %s in orientation %s, plan %s" % (name, placed_orient, orient))
        if status not in ("FIXED", "FIRM"):
            fail("macro %s is %s, not fixed" % (name, status))
    for name in macros:
        if name not in planned:
            fail("macro %s is not in the plan" % name)

    for name, component in macros.items():
        box = placed_box(lef, component)
        if box[0] < core[0] - 0.001 or box[1] < core[1] - 0.001 or box[2] > core[2] + 0.001 or box[3] > core[3] + 0.001:
            fail("macro %s lies outside the core" % name)
        for other, other_component in macros.items():
            if other <= name:
                continue
            other_box = placed_box(lef, other_component)
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                fail("macros %s and %s overlap" % (name, other))
        edge = pin_edge(lef, component)
        if edge in (None, "mixed", "turned"):
            continue
        depth = PIN_EDGE_CLEARANCE
        front = {
            "bottom": (box[0], box[1] - depth, box[2], box[1]),
            "top": (box[0], box[3], box[2], box[3] + depth),
            "left": (box[0] - depth, box[1], box[0], box[3]),
            "right": (box[2], box[1], box[2] + depth, box[3]),
        }[edge]
        if front[0] < core[0] - 0.001 or front[1] < core[1] - 0.001 or front[2] > core[2] + 0.001 or front[3] > core[3] + 0.001:
            fail("macro %s faces the die edge with its pins (%s)" % (name, edge))
        for other, other_component in macros.items():
            if other == name:
                continue
            other_box = placed_box(lef, other_component)
            if front[0] < other_box[2] and other_box[0] < front[2] and front[1] < other_box[3] and other_box[1] < front[3]:
                fail("macro %s faces macro %s with its pins (%s)" % (name, other, edge))

    # Keep-outs: no row inside a macro's halo, and once legalized no cell
    halo_x, halo_y = plan["halo"]
    row_height = min(size[1] for master, size in lef.sizes.items() if lef.classes[master] == "CORE")
    keep_outs = []
    for name, component in macros.items():
        box = placed_box(lef, component)
        keep_outs.append((name, (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    if not layout.rows:
        fail("the layout has no rows")
    for row_x0, row_y, row_x1 in layout.rows:
        for macro, keep_out in keep_outs:
            if row_x0 < keep_out[2] - 0.001 and keep_out[0] + 0.001 < row_x1 and \
               row_y < keep_out[3] - 0.001 and keep_out[1] + 0.001 < row_y + row_height:
                fail("row at (%.2f %.2f) reaches into the halo of %s" % (row_x0, row_y, macro))
    intruders = 0
    for name, component in layout.components.items():
        if not legal or name in macros or component[4] == "UNPLACED" or component[0] not in lef.sizes:
            continue
        box = placed_box(lef, component)
        for macro, keep_out in keep_outs:
            if box[0] < keep_out[2] - 0.001 and keep_out[0] + 0.001 < box[2] and \
               box[1] < keep_out[3] - 0.001 and keep_out[1] + 0.001 < box[3]:
                intruders += 1
                if intruders <= 5:
                    fail("cell %s inside the halo of %s" % (name, macro))
    if intruders > 5:
        fail("%d cells inside macro halos in all" % intruders)

    # Pins on their edges, stretches and layers
    def port_bits(port):
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
        if bus:
            base, low, high = bus.group(1), int(bus.group(2)), int(bus.group(3))
        else:
            base, low, high = port, None, None
        bits = []
        for name in layout.pins:
            bit = re.match(r"^%s\[(\d+)\]$" % re.escape(base), name)
            if name == base or (bit and (low is None or low <= int(bit.group(1)) <= high)):
                bits.append(name)
        return bits

    for edge, layer, begin, end, ports in plan["pins"]:
        for port in ports:
            bits = port_bits(port)
            if not bits:
                fail("port %s of the plan is not in the layout" % port)
            for bit in bits:
                pin_layer, x, y, _, _ = layout.pins[bit]
                if x is None:
                    fail("pin %s is not placed" % bit)
                    continue
                where = {"north": abs(y - layout.die[3]), "south": abs(y - layout.die[1]),
                         "west": abs(x - layout.die[0]), "east": abs(x - layout.die[2])}[edge]
                along = x if edge in ("north", "south") else y
                if where > 1.0:
                    fail("pin %s is not on the %s edge" % (bit, edge))
                elif not begin - 1.0 <= along <= end + 1.0:
                    fail("pin %s at %.2f, outside %.2f..%.2f of the %s edge" % (bit, along, begin, end, edge))
                if pin_layer != layer:
                    fail("pin %s on %s, plan %s" % (bit, pin_layer, layer))
    signal_pins = [name for name, pin in layout.pins.items() if pin[3] not in ("POWER", "GROUND")]
    in_plan = set()
    for _, _, _, _, ports in plan["pins"]:
        for port in ports:
            in_plan.update(port_bits(port))
    for name in signal_pins:
        if name not in in_plan:
            fail("pin %s has no place in the plan" % name)

    # Routing layers
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    if config.get("MIN_ROUTING_LAYER") != "Metal2":
        fail("MIN_ROUTING_LAYER is %s, not Metal2" % config.get("MIN_ROUTING_LAYER"))
    if config.get("MAX_ROUTING_LAYER") != top_layer:
        fail("MAX_ROUTING_LAYER is %s, the limit is %s" % (config.get("MAX_ROUTING_LAYER"), top_layer))
    for name in signal_pins:
        pin_layer = layout.pins[name][0]
        if pin_layer and LAYER_ORDER.index(pin_layer) > LAYER_ORDER.index(top_layer):
            fail("pin %s on %s, above %s" % (name, pin_layer, top_layer))
    for layer in layout.special_layers:
        if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_supply):
            fail("supply wires on %s, above %s" % (layer, top_supply))
    supply_pins = {pin[0] for pin in layout.pins.values() if pin[3] in ("POWER", "GROUND")}
    if supply_pins and supply_pins != {top_supply}:
        fail("supply pins on %s, expected %s" % (sorted(supply_pins), top_supply))

    # Scan chains
    if "SCAN_CHAINS" in config:
        sdc = open(args.sdc).read().replace("\\\n", " ")
        clocked_inputs = set()
        for ports in re.findall(r"set_input_delay[^\n]*\[get_ports \{([^}]*)\}\]", sdc):
            clocked_inputs.update(ports.split())
        check_chains(layout, lef, config["SCAN_CHAINS"].split(), args.chains, clocked_inputs, fail)

    for message in failures:
        print("FAIL: %s" % message)
    print("check_floorplan: %d failures" % len(failures))
    return 1 if failures else 0


def check_chains(layout, lef, chain_setting, chains_file, clocked_inputs, fail):
    domains = {}
    for domain, ports in zip(chain_setting[0::2], chain_setting[1::2]):
        first, _, last = ports.partition("-")
        domains[domain] = list(range(int(first), int(last or first) + 1))

    # Drivers and loads of each net
    driver = {}
    loads = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            if instance == "PIN":
                if layout.pins.get(pin, (None,) * 5)[4] == "OUTPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                else:
                    driver[net] = ("PIN", pin)
                continue
            master = layout.components.get(instance, ("",))[0]
            direction = lef.directions.get(master, {}).get(pin, "")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    net_of = {}
    for net, terms in layout.nets.items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net

    def clock_root(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(32):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = layout.components[source][0]
            if "slgcp" in master or "lgcp" in master:
                net = net_of.get((source, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def scan_flop(instance):
        return "SCD" in lef.directions.get(layout.components[instance][0], {})

    def first_stage(instance, domain):
        net = net_of.get((instance, "D"))
        for _ in range(8):
            if net is None or net not in driver:
                return False
            source, pin = driver[net]
            if source == "PIN":
                return pin not in clocked_inputs
            master = layout.components[source][0]
            if "tie" in master:
                return True
            if scan_flop(source):
                return clock_root(source) != domain
            if not re.match(r"sg13g2_(buf|inv)", master):
                return False
            net = net_of.get((source, "A"))
        return False

    def port_reaches(net, port):
        """A partition's chain port net joins the top's port of that name, through buffers."""
        for _ in range(16):
            if net is None:
                return False
            terms = layout.nets.get(net, [])
            if ("PIN", port) in terms:
                return True
            if port.startswith("scan_in"):
                if net not in driver or driver[net][0] == "PIN":
                    return False
                source = driver[net][0]
                if not re.match(r"sg13g2_buf_", layout.components[source][0]):
                    return False
                net = net_of.get((source, "A"))
            else:
                following = [net_of.get((instance, "X")) for instance, pin in loads.get(net, [])
                             if instance != "PIN" and re.match(r"sg13g2_buf_", layout.components[instance][0])]
                if len(following) != 1:
                    return False
                net = following[0]
        return False

    def chain_loads(net, index):
        """Scan inputs and the scan output behind a net, through the buffers that repair added."""
        scan_loads, out_loads = [], []
        pending = [net]
        for _ in range(64):
            if not pending:
                break
            current = pending.pop()
            for instance, pin in loads.get(current, []):
                if instance == "PIN":
                    if pin == "scan_out[%d]" % index:
                        out_loads.append(pin)
                elif pin == "SCD":
                    scan_loads.append(instance)
                elif re.match(r"sg13g2_buf_", layout.components[instance][0]) and (instance, "X") in net_of:
                    pending.append(net_of[(instance, "X")])
        return scan_loads, out_loads

    # Every chain port is either one of this level's chains or a partition's, in partition order
    def port_index(name, base):
        bit = re.match(r"^%s\[(\d+)\]$" % base, name)
        return int(bit.group(1)) if bit else None

    own = {index for indexes in domains.values() for index in indexes}
    partitions = sorted((component[1], name) for name, component in layout.components.items()
                        if lef.classes.get(component[0]) == "BLOCK" and "scan_in[0]" in lef.directions[component[0]])
    partition_ports = {}
    for rank, (_, partition) in enumerate(partitions):
        for net, terms in layout.nets.items():
            for instance, pin in terms:
                if instance != partition:
                    continue
                for base in ("scan_in", "scan_out"):
                    bit = port_index(pin.replace("\\", ""), base)
                    if bit is not None:
                        partition_ports[(base, PARTITION_CHAINS * rank + bit)] = (partition, net)
    for base in ("scan_in", "scan_out"):
        indexes = sorted(index for index in (port_index(name, base) for name in layout.pins) if index is not None)
        for index in indexes:
            if index in own:
                continue
            if (base, index) not in partition_ports:
                fail("%s[%d] is on no chain of SCAN_CHAINS and reaches no partition's port" % (base, index))
                continue
            partition, net = partition_ports[(base, index)]
            if not port_reaches(net, "%s[%d]" % (base, index)):
                fail("%s[%d] does not reach %s's port %s[%d]"
                     % (base, index, partition, base, index % PARTITION_CHAINS))
        for index in own:
            if index not in indexes:
                fail("SCAN_CHAINS names chain %d, which has no %s port" % (index, base))

    # Spare flops stay off the chains until a change takes them
    flops = [name for name, component in layout.components.items()
             if component[0] in lef.directions and scan_flop(name) and not name.startswith(SPARE_PREFIX)]
    if not flops:
        fail("no scan flops in the layout")
        return
    seen = set()
    for domain, indexes in domains.items():
        lengths = []
        for index in indexes:
            port_in = "scan_in[%d]" % index
            net = net_of.get(("PIN", port_in))
            chain = []
            while net is not None:
                scan_loads, out_loads = chain_loads(net, index)
                if out_loads:
                    break
                if len(scan_loads) != 1:
                    fail("chain %d breaks after %d flops (%d scan inputs behind net %s)"
                         % (index, len(chain), len(scan_loads), net))
                    chain = None
                    break
                flop = scan_loads[0]
                if flop in seen:
                    fail("chain %d runs through %s twice" % (index, flop))
                    chain = None
                    break
                seen.add(flop)
                chain.append(flop)
                net = net_of.get((flop, "Q"))
            if chain is None:
                continue
            if net is None:
                fail("chain %d does not reach scan_out[%d]" % (index, index))
                continue
            if not chain:
                fail("chain %d is empty" % index)
                continue
            strays = [flop for flop in chain if clock_root(flop) != domain]
            if strays:
                fail("chain %d of %s holds %d flops of other domains (%s)" % (index, domain, len(strays), strays[0]))
            if first_stage(chain[-1], domain):
                fail("chain %d ends on a synchronizer's first stage %s" % (index, chain[-1]))
            lengths.append(len(chain))
            print("chain %d (%s): %d flops" % (index, domain, len(chain)))
        if lengths and max(lengths) > CHAIN_LENGTH_MAX:
            fail("a chain of %s holds %d flops, over %d" % (domain, max(lengths), CHAIN_LENGTH_MAX))
        if lengths and min(lengths) < (1 - CHAIN_BALANCE) * max(lengths) - 1:
            fail("chain lengths of %s, %d to %d, are not balanced" % (domain, min(lengths), max(lengths)))
    missing = [flop for flop in flops if flop not in seen]
    if missing:
        fail("%d scan flops on no chain (%s)" % (len(missing), missing[0]))
    if chains_file:
        listed = sum(int(line.split()[3]) for line in open(chains_file) if line.startswith("chain "))
        if listed != len(seen):
            fail("the stitcher listed %d flops, the layout chains %d" % (listed, len(seen)))


if __name__ == "__main__":
    sys.exit(main())
