#!/usr/bin/env python3
"""Breaks a sign-off power table (power/instances.tsv) down by SRAM, clock network and unit."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
PHYSICAL = re.compile(r"sg13g2_(antenna|decap|fill|tiehi|tielo|tielh|tapcell)")
# fill and decap cells are not written to the routed netlist
CLOCK_NAME = re.compile(r"^(clkbuf_|clkload)")


def fail(message):
    sys.exit("power_breakdown: " + message)


def standard(cell):
    return cell.startswith("sg13g2_")


# Inputs

def read_table(path):
    try:
        with open(path) as f:
            reader = csv.DictReader(f, delimiter="\t")
            missing = [c for c in COLUMNS if c not in (reader.fieldnames or [])]
            if missing:
                fail("%s lacks column(s) %s" % (path, ", ".join(missing)))
            rows = []
            for line, row in enumerate(reader, start=2):
                try:
                    for c in COLUMNS[2:]:
                        row[c] = float(row[c])
                except (TypeError, ValueError):
                    fail("%s line %d: power is not a number" % (path, line))
                rows.append(row)
    except OSError as error:
        fail(str(error))
    if not rows:
        fail("%s holds no instances" % path)
    return rows


def read_liberty_pins(paths):
    """Cell -> {pin: direction}, and the set of sequential cells."""
    pins, sequential = defaultdict(dict), set()
    for path in paths:
        cell = pin = None
        with open(path) as f:
            for line in f:
                m = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if m:
                    cell, pin = m.group(1), None
                    continue
                m = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
                if m:
                    pin = re.sub(r"\[.*", "", m.group(1))
                    continue
                m = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if m and cell and pin:
                    pins[cell][pin] = m.group(1)
                if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                    sequential.add(cell)
    return dict(pins), sequential


def read_netlist(path):
    """Instance -> (cell, {pin: net}) and aliases from assign statements."""
    with open(path) as f:
        text = f.read()
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")
    instances, aliases = {}, []
    name = r"(\\\S+|[\w$]+)"
    for statement in statements:
        s = statement.strip()
        m = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", s, re.S)
        if m:
            aliases.append((m.group(1).replace(" ", ""), m.group(2).replace(" ", "")))
            continue
        m = re.match(name + r"\s+" + name + r"\s*\((.*)\)$", s, re.S)
        if not m or m.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", m.group(3)):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\").replace(" ", "")
        instances[m.group(2).lstrip("\\")] = (m.group(1), connections)
    return instances, aliases


def read_activity(path):
    """Pin or port -> (toggles per second, probability high)."""
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(path) as f:
        for line in f:
            m = pattern.match(line)
            if m:
                activity[m.group(1).replace("\\", "")] = (float(m.group(2)), float(m.group(3)))
    return activity


def read_sram_clock_energy(path):
    """Cell name and, per clock pin, the list of (when, rise energy in pJ) of the Liberty file."""
    cell, energy, pin, when = None, defaultdict(list), None, None
    with open(path) as f:
        lines = f.read().splitlines()
    for k, line in enumerate(lines):
        m = re.match(r"\s*cell\s*\((\w+)\)", line)
        if m:
            cell = m.group(1)
        m = re.match(r"\s*(pin|bus)\s*\(([^)]+)\)", line)
        if m:
            pin = m.group(2).strip()
        if "internal_power" in line:
            when = None
        m = re.match(r'\s*when\s*:\s*"([^"]+)"', line)
        if m:
            when = m.group(1)
        if pin in ("A_CLK", "B_CLK") and "rise_power" in line and when:
            value = re.search(r"values\s*\(\s*\"?([\d.eE+-]+)", lines[k + 1])
            energy[pin].append((when, float(value.group(1))))
    return cell, energy


# Attribution

def unit_of(name, units):
    head = name.split(".")[0]
    return head if head in units else None


def split_combinational(instances, aliases, pins, sequential, units, cells):
    """Splits each combinational cell over the units as its loads are split. A register or SRAM
    input counts for its own unit, a combinational load passes on its own split, and an output
    port counts as 'ports'."""
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for a, b in aliases:
        root[find(a)] = find(b)

    loads, drivers = defaultdict(list), {}
    for inst, (cell, connections) in instances.items():
        directions = pins.get(cell, {})
        for pin, net in connections.items():
            net = find(net)
            if directions.get(pin) == "output":
                drivers.setdefault(inst, []).append(net)
            else:
                loads[net].append(inst)

    split = {}

    def share(inst, stack):
        if inst in split:
            return split[inst]
        if cells[inst] in sequential or not standard(cells[inst]):
            return {unit_of(inst, units) or "other": 1.0}
        if inst in stack:
            return {}
        stack.add(inst)
        total, weight = defaultdict(float), 0
        for net in drivers.get(inst, []):
            sinks = loads.get(net, [])
            if not sinks:
                total["ports"] += 1
                weight += 1
            for sink in sinks:
                for unit, part in share(sink, stack).items():
                    total[unit] += part
                weight += 1
        stack.discard(inst)
        result = {u: v / weight for u, v in total.items()} if weight else {"unloaded": 1.0}
        split[inst] = result
        return result

    sys.setrecursionlimit(200000)
    return lambda inst: share(inst, set())


def clock_network(instances, aliases, pins, sequential, roots):
    """Cells on the clock paths: from the clock ports through buffers, inverters, delay cells and
    clock gates up to the register and macro clock pins."""
    loads = defaultdict(list)
    for inst, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if pins.get(cell, {}).get(pin) != "output":
                loads[net].append((inst, pin))
    alias = defaultdict(list)
    for a, b in aliases:
        alias[b].append(a)
        alias[a].append(b)
    found, nets, seen = set(), list(roots), set(roots)
    gated_nets = set()
    while nets:
        net = nets.pop()
        for other in alias.get(net, []):
            if other not in seen:
                seen.add(other)
                nets.append(other)
        for inst, pin in loads.get(net, []):
            cell, connections = instances[inst]
            gate = "lgcp" in cell
            if inst in found or not standard(cell) or (cell in sequential and not gate):
                continue
            if gate and pin != "CLK":
                continue
            found.add(inst)
            for out_pin, out_net in connections.items():
                if pins[cell].get(out_pin) == "output" and out_net not in seen:
                    seen.add(out_net)
                    nets.append(out_net)
                    if gate or net in gated_nets:
                        gated_nets.add(out_net)
    return found, gated_nets


# SRAM ports

def sram_ports(inst, cell, energy, activity, clock_hz):
    """Per port: probability of MEN, WEN, REN, and power under independent pins (as the sign-off
    power run evaluates the when conditions) and under the wrappers' own drive (MEN = REN | WEN,
    never both on one port, or MEN alone with REN or WEN tied high), both at the typical corner."""
    out = []
    for clk_pin, table in sorted(energy.items()):
        port = clk_pin[0]
        p = {}
        for signal in ("MEN", "WEN", "REN"):
            key = "%s.%s_%s" % (inst, port, signal)
            if key not in activity:
                fail("no activity for %s" % key)
            p[signal] = activity[key][1]
        edges = activity.get("%s.%s" % (inst, clk_pin), (2 * clock_hz, 0.5))[0] / 2

        def probability_independent(when):
            value = 1.0
            for term in when.split("&"):
                term = term.strip()
                negated = term.startswith("!")
                signal = term.lstrip("!").split("_")[-1]
                value *= (1 - p[signal]) if negated else p[signal]
            return value

        independent = sum(probability_independent(w) * e for w, e in table) * edges
        energy_of = {}
        for when, e in table:
            bits = tuple(not t.strip().startswith("!") for t in when.split("&"))
            energy_of[bits] = e
        # A port whose read or write enable is tied high accesses in every cycle with MEN
        tied = [signal for signal in ("REN", "WEN") if p[signal] > 0.999]
        if len(tied) == 2:
            fail("%s port %s: REN and WEN both tied high" % (inst, port))
        if tied:
            other = "WEN" if tied[0] == "REN" else "REN"
            if p[other] > 0.001:
                fail("%s port %s: %s tied high beside an active %s" % (inst, port, tied[0], other))
            overlap = 0.0
            read = p["MEN"] if tied[0] == "REN" else 0.0
            write = p["MEN"] if tied[0] == "WEN" else 0.0
        else:
            overlap = max(0.0, p["REN"] + p["WEN"] - p["MEN"])
            read = p["REN"] - overlap
            write = p["WEN"] - overlap
        if read < -0.01 or write < -0.01:
            fail("%s port %s: REN or WEN high beyond MEN" % (inst, port))
        read_pj = energy_of[(True, False, True)]
        write_pj = energy_of[(True, True, False)]
        both_pj = energy_of[(True, True, True)]
        driven = (read * read_pj + write * write_pj + overlap * both_pj) * edges
        out.append(dict(port=port, men=p["MEN"], wen=p["WEN"], ren=p["REN"], read=read,
                        write=write, read_pj=read_pj, write_pj=write_pj,
                        independent_w=independent * 1e-12, driven_w=driven * 1e-12,
                        read_w=read * read_pj * edges * 1e-12,
                        write_w=(write * write_pj + overlap * both_pj) * edges * 1e-12))
    return out


# Report

def mw(watts):
    return "%8.3f" % (watts * 1e3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the routed netlist the table was made on")
    parser.add_argument("--activity", required=True, help="activity.tcl of the same run")
    parser.add_argument("--liberty", nargs="+", required=True,
                        help="standard cell Liberty and the SRAM Liberty files")
    parser.add_argument("--units", nargs="+", required=True, help="unit instance names")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clock ports")
    parser.add_argument("--clock-hz", type=float, default=115e6)
    args = parser.parse_args()

    for path in [args.netlist, args.activity] + args.liberty:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    rows = read_table(args.table)
    instances, aliases = read_netlist(args.netlist)
    pins, sequential = read_liberty_pins(args.liberty)
    activity = read_activity(args.activity)
    units = set(args.units)
    cells = {inst: cell for inst, (cell, _) in instances.items()}
    absent = [r["instance"] for r in rows
              if r["instance"] not in instances and not PHYSICAL.match(r["cell"])]
    if len(absent) > 0.01 * len(rows):
        fail("%d of %d table instances are not in %s (wrong netlist?)" % (
            len(absent), len(rows), args.netlist))
    split = split_combinational(instances, aliases, pins, sequential, units, cells)
    clock_cells, gated_nets = clock_network(instances, aliases, pins, sequential, args.clocks)
    if not clock_cells:
        fail("no cell found on the clock paths from %s" % " ".join(args.clocks))
    sram_energy = {}
    for path in args.liberty:
        cell, energy = read_sram_clock_energy(path)
        if cell and cell.startswith("RM_IHPSG13") and energy:
            sram_energy[cell] = energy

    total = sum(r["total_w"] for r in rows)
    srams, clock, registers, logic = [], defaultdict(float), defaultdict(float), defaultdict(float)
    counts = defaultdict(int)
    physical = 0.0
    for r in rows:
        inst, cell, power = r["instance"], r["cell"], r["total_w"]
        if cell.startswith("RM_IHPSG13"):
            srams.append(r)
        elif PHYSICAL.match(cell):
            physical += power
        elif inst in clock_cells:
            if "lgcp" in cell:
                kind = "clock gates"
            elif CLOCK_NAME.match(inst):
                kind = "clock tree buffers and inverters"
            else:
                kind = "other cells on clock paths (%s)" % re.sub(r"\d+$", "", inst).rstrip("_")
            clock[kind] += power
            counts["clock"] += 1
        elif not standard(cell):
            logic["hard blocks (own tables)"] += power
        elif inst.startswith("spare_"):
            logic["spare cells"] += power
        elif cell in sequential:
            unit = unit_of(inst, units) or "other"
            registers[unit] += power
            counts["reg " + unit] += 1
            if instances.get(inst, ("", {}))[1].get("CLK") in gated_nets:
                registers["gated " + unit] += power
                counts["gated " + unit] += 1
        elif inst in instances:
            for unit, part in split(inst).items():
                logic[unit] += power * part
        else:
            logic["not in netlist"] += power

    print("Power of %s: %s mW over %d instances" % (args.table, mw(total).strip(), len(rows)))
    print()
    print("SRAM macros (sign-off figure, then a split by port from the typical SRAM Liberty)")
    for r in sorted(srams, key=lambda r: r["instance"]):
        print("  %-48s %s mW  (leakage %s mW)" % (r["instance"], mw(r["total_w"]), mw(r["leakage_w"]).strip()))
        if r["cell"] not in sram_energy:
            print("    no Liberty given for %s" % r["cell"])
            continue
        for p in sram_ports(r["instance"], r["cell"], sram_energy[r["cell"]], activity, args.clock_hz):
            print("    port %s  MEN %.3f WEN %.3f REN %.3f  read %.3f x %.2f pJ, write %.3f x %.2f pJ" % (
                p["port"], p["men"], p["wen"], p["ren"], p["read"], p["read_pj"], p["write"], p["write_pj"]))
            print("           clock-edge power: independent pins %s mW (est.), as driven %s mW (est.: read %s, write %s)" % (
                mw(p["independent_w"]).strip(), mw(p["driven_w"]).strip(),
                mw(p["read_w"]).strip(), mw(p["write_w"]).strip()))
    sram_total = sum(r["total_w"] for r in srams)
    print("  %-48s %s mW" % ("all SRAM", mw(sram_total)))
    print()
    print("Clock network (%d cells)" % counts["clock"])
    for k, v in sorted(clock.items()):
        print("  %-48s %s mW" % (k, mw(v)))
    print("  %-48s %s mW" % ("all clock", mw(sum(clock.values()))))
    print()
    print("Registers and combinational logic per unit")
    print("  %-22s %6s %10s %14s %10s   %s" % ("unit", "flops", "registers", "combinational", "sum",
                                            "gated flops, their mW"))
    names = sorted((set(registers) | set(logic)) - {u for u in registers if u.startswith("gated ")},
                   key=lambda u: -(registers[u] + logic[u]))
    for u in names:
        print("  %-22s %6d %10.3f %14.3f %10.3f   %5d %7.3f" % (
            u, counts["reg " + u], registers[u] * 1e3, logic[u] * 1e3, (registers[u] + logic[u]) * 1e3,
            counts["gated " + u], registers["gated " + u] * 1e3))
    print("  %-22s %6s %10.3f %14.3f %10.3f" % (
        "all", "", sum(v for u, v in registers.items() if not u.startswith("gated ")) * 1e3, sum(logic.values()) * 1e3,
        (sum(v for u, v in registers.items() if not u.startswith("gated ")) + sum(logic.values())) * 1e3))
    print()
    print("  %-48s %s mW" % ("antenna, decap, fill, tie", mw(physical)))
    rest = total - sram_total - sum(clock.values()) - sum(v for u, v in registers.items() if not u.startswith("gated ")) - sum(logic.values()) - physical
    if abs(rest) > 1e-9:
        fail("categories miss %.6f mW" % (rest * 1e3))


if __name__ == "__main__":
    main()
