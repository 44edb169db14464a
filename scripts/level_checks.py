#!/usr/bin/env python3
"""Holds the routed levels together to the floorplan: partition utilization, channels, and the clock
arrival at the registers and macros of both levels as the flat timing run saw it."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHANNEL_MAX, UTILIZATION_MAX, Def, Lef, placed_box  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "ornans_rle"
PARTITION = "rle_part"
COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]

ARRIVAL_LINE = re.compile(r"^(\S+) (\S+) \{([^}]*)\}\s+(\S+)\s+(\S+)$")


class CheckError(Exception):
    pass


def core_area(plan):
    if not os.path.isfile(plan):
        raise CheckError("no floorplan plan %s" % plan)
    match = re.search(r"CORE_AREA\s*=\s*(.*)", open(plan).read())
    if not match:
        raise CheckError("no CORE_AREA in %s" % plan)
    x0, y0, x1, y1 = (float(value) for value in match.group(1).split())
    return (x1 - x0) * (y1 - y0)


def utilization(layout, lef, plan, failures):
    cells = macros = 0.0
    for name, (master, _, _, _, status) in layout.components.items():
        if master not in lef.sizes:
            raise CheckError("component %s has master %s with no LEF" % (name, master))
        if status == "UNPLACED":
            failures.append("partition component %s is not placed" % name)
        width, height = lef.sizes[master]
        if lef.classes[master] == "BLOCK":
            macros += width * height
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cells += width * height
    core = core_area(plan)
    percent = 100.0 * (cells + macros) / core
    print("partition utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), at most %.0f%%"
          % (percent, cells, macros, core, UTILIZATION_MAX))
    if percent > UTILIZATION_MAX:
        failures.append("partition utilization %.1f%% is over %.0f%%" % (percent, UTILIZATION_MAX))
    return percent


def channels(layout, lef, failures):
    boxes = sorted((placed_box(lef, component), name) for name, component in layout.components.items()
                   if component[0] == PARTITION)
    if [name for _, name in boxes] != COPIES:
        failures.append("partition copies west to east are %s, not %s"
                        % (", ".join(name for _, name in boxes) or "none", ", ".join(COPIES)))
    widths = []
    for (west, west_name), (east, east_name) in zip(boxes, boxes[1:]):
        gap = east[0] - west[2]
        widths.append(gap)
        print("channel %s to %s: %.2f um (at most %.0f)" % (west_name, east_name, gap, CHANNEL_MAX))
        if gap < 0 or gap > CHANNEL_MAX + 0.001:
            failures.append("channel of %.2f um between %s and %s" % (gap, west_name, east_name))
    return widths


def group_of(pin, cell):
    """Level and kind of a clock pin: top or a partition copy, flop or macro."""
    parts = pin.split("/")
    level = parts[0] if len(parts) > 2 and parts[0] in COPIES else "top"
    return level, "macro" if cell.startswith("RM_") else "flop"


def clock_arrivals(path):
    groups = defaultdict(list)
    for line in open(path):
        match = ARRIVAL_LINE.match(line.strip())
        if not match:
            raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
        pin, cell, clocks, early, late = match.groups()
        clocks = clocks.split()
        if len(clocks) != 1:
            raise CheckError("%s has %s clocks in %s" % (pin, len(clocks) or "no", path))
        level, kind = group_of(pin, cell)
        # The pin's latency is taken midway between early and late, as the port budgets take it.
        groups[(clocks[0], level, kind)].append(((float(early) + float(late)) / 2, pin))
    if not groups:
        raise CheckError("no clock pins in %s" % path)
    return groups


def clocks(flat, summary, periods, limits, failures):
    runs = sorted(key for key, value in summary["runs"].items() if value and key.startswith("func:"))
    if not runs:
        raise CheckError("the flat timing summary has no run in mode func")
    figures = {}
    for run in runs:
        corner = run.split(":")[1]
        timed = summary["runs"][run].get("clocks")
        if not timed:
            raise CheckError("the flat run %s records no clock periods: run it again" % run)
        for clock, period in sorted(periods.items()):
            if clock in timed and abs(timed[clock] - period) > 0.0005:
                raise CheckError("the flat run %s timed %s at %.3f ns, not at the given %.3f ns"
                                 % (run, clock, timed[clock], period))
        groups = clock_arrivals(os.path.join(flat, run.replace(":", "_"), "clock_arrival.txt"))
        for clock in sorted({key[0] for key in groups}):
            if clock not in periods:
                raise CheckError("clock %s has no period here" % clock)
            flops = [value for key, values in groups.items() if key[0] == clock and key[2] == "flop" for value in values]
            if not flops:
                failures.append("%s %s: clock %s reaches no flop" % ("func", corner, clock))
                continue
            mean = sum(time for time, _ in flops) / len(flops)
            skew = max(time for time, _ in flops) - min(time for time, _ in flops)
            print("\nclock %s at %s: mean insertion delay %.3f ns, skew across both levels %.3f ns over %d flops"
                  % (clock, corner, mean, skew, len(flops)))
            print("  %-8s %-6s %6s %8s %8s %8s %10s %8s" % ("level", "kind", "pins", "min", "mean", "max",
                                                          "off mean", "limit"))
            for key in sorted(key for key in groups if key[0] == clock):
                values = groups[key]
                kind = key[2]
                limit = max(limits[kind][0] * periods[clock], limits[kind][1])
                times = [time for time, _ in values]
                worst_time, worst_pin = max(values, key=lambda value: abs(value[0] - mean))
                off = worst_time - mean
                print("  %-8s %-6s %6d %8.3f %8.3f %8.3f %+10.3f %8.3f" % (
                    key[1], kind, len(values), min(times), sum(times) / len(times), max(times), off, limit))
                figures["%s:%s:%s:%s" % (corner, clock, key[1], kind)] = {
                    "pins": len(values), "min": min(times), "mean": sum(times) / len(times), "max": max(times),
                    "off_mean": off}
                if abs(off) > limit:
                    failures.append("%s at %s: %s of %s arrives %.3f ns off the mean of %.3f (limit %.3f), at %s"
                                    % (clock, corner, kind, key[1], off, mean, limit, worst_pin))
            figures["%s:%s:skew" % (corner, clock)] = skew
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default=os.path.join(ROOT, "build/flat"), help="folder of the flat timing run")
    parser.add_argument("--top-def", help="the top's routed DEF; default: the one flat timing read")
    parser.add_argument("--partition-def", help="the partition's routed DEF; default: the one flat timing read")
    parser.add_argument("--partition-plan", default=os.path.join(ROOT, "build/flow/rle_part/plan/floorplan.mk"),
                        help="the partition's floorplan settings, for its core")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of every master")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="period of a clock in mode func")
    parser.add_argument("--flop-limit", nargs=2, type=float, metavar=("SHARE", "NS"), required=True,
                        help="a flop's clock may arrive this share of the period or these ns off the mean")
    parser.add_argument("--macro-limit", nargs=2, type=float, metavar=("SHARE", "NS"), required=True,
                        help="the same for a macro's clock pins")
    parser.add_argument("--out", help="figures as JSON")
    args = parser.parse_args()
    failures = []
    periods = {}
    for item in args.period:
        clock, _, value = item.partition("=")
        periods[clock] = float(value)
    limits = {"flop": args.flop_limit, "macro": args.macro_limit}

    try:
        summary_path = os.path.join(args.flat, "summary.json")
        if not os.path.isfile(summary_path):
            raise CheckError("no flat timing summary %s" % summary_path)
        summary = json.load(open(summary_path))
        top_def = args.top_def or summary["layouts"][TOP]
        partition_def = args.partition_def or summary["layouts"][PARTITION]
        for path in [top_def, partition_def] + args.lef:
            if not path or not os.path.isfile(path):
                raise CheckError("no file %s" % path)
        for level, path in ((TOP, top_def), (PARTITION, partition_def)):
            if path == summary["layouts"][level] and os.path.getmtime(path) != summary["layout_times"][level]:
                raise CheckError("%s changed after the flat timing run: run it again" % path)
        lef = Lef(args.lef)
        print("partition %s" % partition_def)
        percent = utilization(Def(partition_def), lef, args.partition_plan, failures)
        print("top %s" % top_def)
        widths = channels(Def(top_def), lef, failures)
        figures = clocks(args.flat, summary, periods, limits, failures)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print("level_checks: %s" % error)
        return 1

    if args.out:
        with open(args.out, "w") as handle:
            json.dump({"utilization_pct": percent, "channels_um": widths, "clocks": figures,
                       "failures": failures}, handle, indent=1)
    print()
    for message in failures:
        print("FAIL: " + message)
    print("level_checks: %s" % ("FAIL, %d findings" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
