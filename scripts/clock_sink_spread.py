#!/usr/bin/env python3
"""Where the clock sinks of placed layouts lie, by unit and by clock gate, from clock_tree_walk.tcl."""

import argparse
import csv
import statistics
import sys
from collections import defaultdict
from pathlib import Path


def read_table(path):
    if not path.exists():
        sys.exit(f"clock_sink_spread: {path} is missing")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"clock_sink_spread: {path} is empty")
    return rows


def half_perimeter(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def spread(folder):
    sinks = read_table(Path(folder) / "sinks.tsv")
    read_table(Path(folder) / "stages.tsv")
    units = defaultdict(list)
    drivers = defaultdict(list)
    for sink in sinks:
        point = (float(sink["x"]), float(sink["y"]))
        unit = sink["instance"].split(".")[0]
        units[unit if "." in sink["instance"] else "(top)"].append(point)
        drivers[sink["parent"]].append(point)
    return units, drivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", help="NAME=FOLDER, a walk of a placed database before the tree")
    parser.add_argument("--clock", default="clk", help="clock port, the parent of ungated sinks")
    args = parser.parse_args()
    names = []
    tables = []
    for item in args.layouts:
        if "=" not in item:
            sys.exit(f"clock_sink_spread: {item} is not NAME=FOLDER")
        name, folder = item.split("=", 1)
        names.append(name)
        tables.append(spread(folder))

    print("Sinks by unit: count, centroid and box (um)")
    for unit in sorted(tables[0][0]):
        cells = [unit, str(len(tables[0][0][unit]))]
        for units, _ in tables:
            points = units.get(unit, [])
            if not points:
                cells.append("-")
                continue
            xs = [x for x, _ in points]
            ys = [y for _, y in points]
            cells.append(f"({statistics.fmean(xs):.0f}, {statistics.fmean(ys):.0f}) "
                         f"{max(xs) - min(xs):.0f} x {max(ys) - min(ys):.0f}")
        print("  ".join(cells))

    print("\nSinks by driver before the tree")
    for name, (_, drivers) in zip(names, tables):
        gated = {driver: points for driver, points in drivers.items() if driver != args.clock}
        spans = [half_perimeter(points) for points in gated.values()]
        ungated = len(drivers.get(args.clock, []))
        print(f"{name}: {len(gated)} gates, {ungated} ungated sinks; half perimeter of a gate's sinks "
              f"mean {statistics.fmean(spans):.0f} um, median {statistics.median(spans):.0f}, "
              f"largest {max(spans):.0f}")


if __name__ == "__main__":
    main()
