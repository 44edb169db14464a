#!/usr/bin/env python3
"""Counts the flops on each pass-through bit and around the stop loop of the flat gate netlist."""

import argparse
import os
import re
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

TOP = "ornans_rle"
MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
          "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

PASS_IN = "exp_in"
PASS_OUT = "exp_out"
PASS_FLOPS = 2
SCAN_OUT = "scan_out"

# Registers of the stop loop, in the order a record's effect travels, back to the level register
STOP_LOOP_LIMIT = 7
STOP_LOOP = [
    ("level", r"^u_record_fifo\.u_write\.level_q\["),
    ("stop", r"^u_record_fifo\.u_write\.stop_q\b"),
    ("arbiter grant", r"^u_record_arbiter\.record_grant(_overflow)?_q\["),
    ("partition grant input", r"^u_part\d+/u_record_queue\.grant(_overflow)?_q\b"),
    ("partition output", r"^u_part\d+/u_record_queue\.record_(valid|data)\b"),
    ("landing", r"^u_record_arbiter\.landing_"),
    ("FIFO write", r"^u_record_fifo\.(u_write\.write_(pointer|gray)_q|u_sram_\w+\.write_)"),
]

# A pass-through path longer than this is reported, not followed
PATH_FLOPS_MAX = 4
# Flops that the diagnosis of a broken hop may search through
SEARCH_FLOPS_MAX = 20000


def kit_liberty():
    root = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    files = [root + "/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
    files += [root + "/sg13g2_sram/lib/%s_typ_1p20V_25C.lib" % macro for macro in MACROS]
    return files


def register_name(name):
    return re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", name)


def bit_index(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# Pass-through bits

def trace_forward(design, start):
    """Every path from a net through buffers, inverters and flop data pins to the ports."""
    arrivals = []
    misses = []
    stack = [(start, 0, 0, ())]
    seen = set()
    while stack:
        net, count, inversions, path = stack.pop()
        if (net, count, inversions) in seen:
            continue
        seen.add((net, count, inversions))
        for number, pin in design.loads.get(net, []):
            if number is None:
                if not pin.startswith(SCAN_OUT + "["):
                    arrivals.append((pin, count, inversions, path))
                continue
            instance = design.instances[number]
            cell = instance.cell
            if cell.kind == "sink":
                continue
            if cell.kind in ("buffer", "inverter"):
                output = cell.outputs()[0]
                if output in instance.pins:
                    flipped = inversions + (cell.kind == "inverter")
                    stack.append((instance.pins[output], count, flipped, path + (number,)))
                else:
                    misses.append("%s (%s) has no output net" % (instance.name, cell.name))
                continue
            if cell.kind == "flop" and pin in cell.scan_pins:
                continue
            if cell.kind == "flop" and pin in cell.data_pins:
                if count + 1 > PATH_FLOPS_MAX:
                    misses.append("more than %d flops at %s" % (PATH_FLOPS_MAX, instance.name))
                    continue
                for output in cell.outputs():
                    if output in instance.pins:
                        flipped = inversions + (output in cell.inverted_outputs)
                        stack.append((instance.pins[output], count + 1, flipped, path + (number,)))
                continue
            misses.append("reaches pin %s of %s (%s)" % (pin, instance.name, cell.name))
    return arrivals, misses


def trace_backward(design, start):
    """The single driver chain behind an output: its source, flop count and inversions."""
    net = start
    count = 0
    inversions = 0
    for _ in range(10000):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None, count, inversions, "net %s has %d drivers" % (design.net_name(net), len(drivers))
        number, pin = drivers[0]
        if number is None:
            return pin, count, inversions, None
        instance = design.instances[number]
        cell = instance.cell
        if cell.kind in ("buffer", "inverter"):
            inversions += cell.kind == "inverter"
            source = cell.inputs()[0]
        elif cell.kind == "flop":
            count += 1
            inversions += pin in cell.inverted_outputs
            if len(cell.data_pins) != 1:
                return None, count, inversions, "%s (%s) has %d data pins" % (instance.name, cell.name, len(cell.data_pins))
            source = next(iter(cell.data_pins))
        else:
            return None, count, inversions, "driven by %s (%s)" % (instance.name, cell.name)
        if source not in instance.pins:
            return None, count, inversions, "pin %s of %s is open" % (source, instance.name)
        net = instance.pins[source]
    return None, count, inversions, "no source after 10000 cells"


def check_pass_through(design):
    bits = sorted((bit_index(name), name) for name in design.ports if re.fullmatch(PASS_IN + r"\[\d+\]", name))
    outputs = [name for name in design.ports if re.fullmatch(PASS_OUT + r"\[\d+\]", name)]
    if not bits or len(bits) != len(outputs):
        print("pass-through: %d %s bits and %d %s bits" % (len(bits), PASS_IN, len(outputs), PASS_OUT))
        return 1, []
    rows = []
    failures = 0
    for index, name in bits:
        target = "%s[%d]" % (PASS_OUT, index)
        arrivals, misses = trace_forward(design, design.ports[name][1])
        counts = sorted({count for port, count, _, _ in arrivals})
        for port, count, inversions, path in arrivals:
            if port != target:
                misses.append("reaches %s" % port)
            elif count != PASS_FLOPS:
                misses.append("%d flops on a path to %s" % (count, port))
            elif inversions % 2:
                misses.append("inverted at %s" % port)
        if not any(port == target for port, _, _, _ in arrivals):
            misses.append("does not reach %s" % target)
        source, back_count, back_inversions, problem = trace_backward(design, design.ports[target][1])
        if problem:
            misses.append("%s: %s" % (target, problem))
        elif source != name or back_count != PASS_FLOPS or back_inversions % 2:
            misses.append("%s comes from %s through %d flops" % (target, source, back_count))
        cells = {number for _, _, _, path in arrivals for number in path}
        flops = sorted(design.instances[number].name for number in cells if design.instances[number].cell.kind == "flop")
        buffers = max((sum(design.instances[number].cell.kind != "flop" for number in path)
                       for port, _, _, path in arrivals if port == target), default=0)
        rows.append((index, ",".join(str(count) for count in counts) or "-", buffers,
                     " ".join(register_name(flop) for flop in flops), misses))
        failures += bool(misses)

    print("Pass-through bits, %s[i] to %s[i] (data pins only, scan inputs and scan outputs left out)" % (PASS_IN, PASS_OUT))
    print("%-5s %-6s %-8s %-58s %s" % ("bit", "flops", "buffers", "flops on the paths to the ports", "result"))
    for index, counts, buffer_count, flops, misses in rows:
        print("%-5d %-6s %-8d %-58s %s" % (index, counts, buffer_count, flops, "; ".join(misses) if misses else "ok"))
    print("pass-through: %d of %d bits with exactly %d flops, %d misses" % (len(rows) - failures, len(rows), PASS_FLOPS, failures))
    print()
    return failures, rows


# Stop loop

class FlopGraph:
    """Flop to flop edges through logic into data pins, and through a clock gate's enable into the
    clock pins of the flops behind the gate, since the enable decides whether they load in the
    next edge as a hold multiplexer would."""

    def __init__(self, design):
        self.design = design
        self.cache = {}

    def successors(self, flop):
        if flop in self.cache:
            return self.cache[flop]
        design = self.design
        instance = design.instances[flop]
        found = set()
        stack = [(instance.pins[pin], False) for pin in instance.cell.outputs() if pin in instance.pins]
        seen = set(stack)
        while stack:
            net, gated = stack.pop()
            for number, pin in design.loads.get(net, []):
                if number is None:
                    continue
                load = design.instances[number]
                cell = load.cell
                if cell.kind == "flop":
                    if pin in cell.data_pins or (gated and pin in cell.clock_pins):
                        found.add(number)
                    continue
                if cell.kind in ("macro", "sink"):
                    continue
                for output in cell.outputs():
                    next_net = load.pins.get(output)
                    step = (next_net, gated or cell.kind == "latch")
                    if next_net is not None and step not in seen:
                        seen.add(step)
                        stack.append(step)
        self.cache[flop] = found
        return found


def check_stop_loop(design):
    graph = FlopGraph(design)
    patterns = [(name, re.compile(pattern)) for name, pattern in STOP_LOOP]
    stage_of = {}
    members = [[] for _ in patterns]
    for number in design.flops():
        name = design.instances[number].name
        for stage, (_, pattern) in enumerate(patterns):
            if pattern.search(name):
                stage_of[number] = stage
                members[stage].append(number)
                break
    failures = 0
    print("Stop loop, from the level register back to it (flops with a data path between them)")
    print("%-24s %-6s %s" % ("register", "flops", "pattern"))
    for (stage_name, pattern), found in zip(STOP_LOOP, members):
        print("%-24s %-6d %s" % (stage_name, len(found), pattern))
        if not found:
            failures += 1
    if failures:
        print("stop loop: %d registers not found in the netlist" % failures)
        return failures, None

    # One loop for each arbiter grant flop, through the named registers alone
    grant_stage = 2
    names = design.instances
    rows = []
    lengths = []
    for grant in sorted(members[grant_stage], key=lambda n: names[n].name):
        reached, before = reach_named(graph, stage_of, members[0], grant_stage, grant)
        if reached[-1]:
            loop = [min(reached[-1], key=lambda n: names[n].name)]
            for stage in range(len(STOP_LOOP), 0, -1):
                loop.append(min(before[stage][loop[-1]], key=lambda n: names[n].name))
            loop.reverse()
            length = len(loop) - 1
            problem = None if length <= STOP_LOOP_LIMIT else "more than %d flops" % STOP_LOOP_LIMIT
            rows.append((names[grant].name, length, problem, [names[n].name for n in loop]))
            lengths.append(length)
            failures += problem is not None
            continue
        broken = next(stage for stage in range(len(reached)) if not reached[stage])
        source, target = STOP_LOOP[broken - 1][0], STOP_LOOP[broken % len(STOP_LOOP)][0]
        detour = shortest_detour(graph, stage_of, reached[broken - 1], broken % len(STOP_LOOP))
        if detour is not None:
            problem = "%s to %s passes %d other flops (%s)" % (
                source, target, len(detour), ", ".join(register_name(names[n].name) for n in detour))
            length = len(STOP_LOOP) + len(detour)
            lengths.append(length)
        else:
            problem = "no data path from %s to %s" % (source, target)
            length = None
        rows.append((names[grant].name, length, problem, []))
        failures += 1

    print()
    print("%-44s %-6s %s" % ("loop through grant", "flops", "registers on the loop"))
    for grant, length, problem, loop in rows:
        registers = " > ".join(register_name(name) for name in loop)
        print("%-44s %-6s %s" % (register_name(grant), "-" if length is None else length, problem or registers))
    closed = sum(1 for row in rows if row[2] is None)
    if lengths:
        print("stop loop: %d of %d grant flops close the loop through the named registers, shortest %d, "
              "longest %d flops (at most %d)" % (closed, len(rows), min(lengths), max(lengths), STOP_LOOP_LIMIT))
    else:
        print("stop loop: no loop found")
        failures += 1
    print()
    return failures, lengths


def reach_named(graph, stage_of, starts, grant_stage, grant):
    """Flops reached at each stage, stepping only from one named register to the next."""
    stages = len(STOP_LOOP)
    reached = [set(starts)] + [set() for _ in range(stages)]
    before = [None] + [{} for _ in range(stages)]
    for stage in range(1, stages + 1):
        target = stage % stages
        for flop in reached[stage - 1]:
            for successor in graph.successors(flop):
                if stage_of.get(successor) == target and (stage != grant_stage or successor == grant):
                    reached[stage].add(successor)
                    before[stage].setdefault(successor, set()).add(flop)
    return reached, before


def shortest_detour(graph, stage_of, starts, target):
    """Fewest other flops between a register and the next one on the loop, for the report."""
    queue = deque((flop, ()) for flop in starts)
    seen = set(starts)
    while queue and len(seen) < SEARCH_FLOPS_MAX:
        flop, chain = queue.popleft()
        for successor in graph.successors(flop):
            if stage_of.get(successor) == target:
                return chain
            if successor in seen or successor in stage_of:
                continue
            seen.add(successor)
            queue.append((successor, chain + (successor,)))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the top's netlist and the partition's netlist")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--liberty", action="append", help="Liberty files of the cells and macros (default: the kit's typical ones)")
    args = parser.parse_args()

    for path in args.netlists:
        print("netlist %s" % path)
    try:
        design = gate_netlist.load(args.netlists, args.top, args.liberty or kit_liberty())
    except (gate_netlist.NetlistError, OSError) as error:
        print("count_flops: %s" % error)
        return 2
    partitions = sorted({instance.name.split("/")[0] for instance in design.instances if "/" in instance.name})
    print("flat design %s: %d cells, %d flops, partitions %s" % (
        args.top, len(design.instances), len(design.flops()), " ".join(partitions) or "none"))
    print()

    pass_failures, _ = check_pass_through(design)
    loop_failures, _ = check_stop_loop(design)
    if pass_failures or loop_failures:
        print("count_flops: FAIL (%d pass-through bits, %d stop-loop misses)" % (pass_failures, loop_failures))
        return 1
    print("count_flops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
