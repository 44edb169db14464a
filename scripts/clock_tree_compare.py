#!/usr/bin/env python3
"""Where two clock trees differ, from the tables of scripts/clock_tree_walk.tcl."""

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path


def read_table(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def number(text):
    return float(text) if text not in ("", "-") else None


class Tree:
    def __init__(self, folder, name):
        self.name = name
        stages_path = Path(folder) / "stages.tsv"
        sinks_path = Path(folder) / "sinks.tsv"
        if not stages_path.exists() or not sinks_path.exists():
            sys.exit(f"clock_tree_compare: {folder} lacks stages.tsv or sinks.tsv")
        self.stages = {row["instance"]: row for row in read_table(stages_path)}
        self.sinks = read_table(sinks_path)
        if not self.stages or not self.sinks:
            sys.exit(f"clock_tree_compare: {folder} holds an empty tree")
        self.paths = {sink["instance"]: self.path_to(sink["parent"]) for sink in self.sinks}
        self.trunk_length = len(self.trunk())
        self.parts = [self.split(sink) for sink in self.sinks]

    def path_to(self, name):
        path = []
        while name in self.stages:
            path.append(self.stages[name])
            name = self.stages[name]["parent"]
        return path[::-1]

    def trunk(self):
        """Stages from the port to the first branch."""
        trunk = []
        level = [row for row in self.stages.values() if row["level"] == "1"]
        while len(level) == 1:
            trunk.append(level[0])
            if level[0]["fanout"] != "1":
                break
            level = [row for row in self.stages.values() if row["parent"] == level[0]["instance"]]
        return trunk

    def split(self, sink):
        """Arrival of one sink in parts: trunk, to the gate, gate, behind it, last wire."""
        path = self.paths[sink["instance"]]
        trunk_out = number(path[self.trunk_length - 1]["arrival_out"])
        gates = [index for index, row in enumerate(path) if row["kind"] == "gate"]
        arrival = number(sink["arrival"])
        leaf_out = number(path[-1]["arrival_out"])
        if gates:
            gate = path[gates[-1]]
            gate_in = number(gate["arrival_in"])
            gate_delay = number(gate["cell_delay"])
            before = gate_in - trunk_out
            behind = leaf_out - number(gate["arrival_out"])
            after_count = len(path) - gates[-1] - 1
        else:
            gate_delay = 0.0
            before = leaf_out - trunk_out
            behind = 0.0
            after_count = 0
        weak = [row for row in path if row["kind"] != "gate" and row["master"].endswith(("_1", "_2"))]
        return {
            "trunk": trunk_out,
            "before": before,
            "gate": gate_delay,
            "behind": behind,
            "last_wire": arrival - leaf_out,
            "arrival": arrival,
            "depth": len(path),
            "after_count": after_count,
            "gated": bool(gates),
            "weak_count": len(weak),
            "weak_delay": sum(number(row["cell_delay"]) for row in weak),
            "cell_sum": sum(number(row["cell_delay"]) for row in path),
            "wire_sum": sum(number(row["wire_delay"]) for row in path) + arrival - leaf_out,
        }


def mean(values):
    values = list(values)
    return statistics.fmean(values) if values else float("nan")


def summary(trees):
    print("Sinks and arrivals (ns)")
    header = ["figure"] + [tree.name for tree in trees]
    rows = []
    for label, kind in (("all", None), ("gated", True), ("ungated", False)):
        parts = [[part for part in tree.parts if kind is None or part["gated"] == kind] for tree in trees]
        rows.append([f"{label}: sinks"] + [str(len(p)) for p in parts])
        for key in ("arrival", "trunk", "before", "gate", "behind", "last_wire", "cell_sum",
                    "wire_sum", "depth", "after_count", "weak_count", "weak_delay"):
            rows.append([f"{label}: mean {key}"] + [f"{mean(x[key] for x in p):.4f}" for p in parts])
        rows.append([f"{label}: min arrival"] + [f"{min(x['arrival'] for x in p):.4f}" for p in parts])
        rows.append([f"{label}: max arrival"] + [f"{max(x['arrival'] for x in p):.4f}" for p in parts])
    print_table(header, rows)


def trunks(trees):
    print("\nTrunk, port to first branch")
    for tree in trees:
        print(tree.name)
        rows = [[row["level"], row["instance"], row["master"], row["fanout"], row["farthest_load"],
                 row["cell_delay"], row["wire_delay"], row["slew_out"], row["load_pf"], row["arrival_out"]]
                for row in tree.trunk()]
        print_table(["level", "instance", "master", "fanout", "reach_um", "cell_ns", "wire_ns", "slew_out",
                     "load_pf", "arrival_out"], rows)


def levels(trees):
    print("\nStages by level: count, mean cell delay (ns), mean fanout, mean reach (um), masters")
    rows = []
    depth = max(int(row["level"]) for tree in trees for row in tree.stages.values())
    for level in range(1, depth + 1):
        row = [str(level)]
        for tree in trees:
            at = [r for r in tree.stages.values() if int(r["level"]) == level]
            masters = Counter(r["master"].replace("sg13g2_", "") for r in at)
            row += [str(len(at)), f"{mean(number(r['cell_delay']) for r in at):.4f}",
                    f"{mean(int(r['fanout']) for r in at):.2f}",
                    f"{mean(number(r['farthest_load']) for r in at):.1f}",
                    " ".join(f"{m}:{n}" for m, n in masters.most_common(4))]
        rows.append(row)
    header = ["level"]
    for tree in trees:
        header += [f"{tree.name} n", "cell", "fanout", "reach", "masters"]
    print_table(header, rows)


def masters(trees):
    print("\nTree cells by master")
    counts = [Counter(r["master"] for r in tree.stages.values()) for tree in trees]
    names = sorted(set().union(*counts))
    print_table(["master"] + [tree.name for tree in trees],
                [[name] + [str(count[name]) for count in counts] for name in names])


def path_masters(trees):
    print("\nStages on the way to a register, by master: share of all such stages, mean delay (ns)")
    tables = []
    for tree in trees:
        delays = defaultdict(list)
        for path in tree.paths.values():
            for row in path:
                delays[row["master"]].append(number(row["cell_delay"]))
        total = sum(len(values) for values in delays.values())
        tables.append({name: (100 * len(values) / total, mean(values)) for name, values in delays.items()})
    names = sorted(set().union(*tables))
    rows = []
    for name in names:
        row = [name]
        for table in tables:
            share, delay = table.get(name, (0.0, float("nan")))
            row += [f"{share:.1f}%", f"{delay:.4f}"]
        rows.append(row)
    header = ["master"]
    for tree in trees:
        header += [f"{tree.name} share", "delay"]
    print_table(header, rows)


def gates(trees):
    print("\nClock gates: arrival at the gate's clock pin, its level, sinks behind it, place (um)")
    tables = []
    for tree in trees:
        behind = defaultdict(int)
        for sink in tree.sinks:
            for row in tree.paths[sink["instance"]]:
                if row["kind"] == "gate":
                    behind[row["instance"]] += 1
        tables.append({row["instance"]: (row, behind[row["instance"]])
                       for row in tree.stages.values() if row["kind"] == "gate"})
    names = sorted(set().union(*tables), key=lambda n: -number(tables[-1].get(n, ({"arrival_in": "0"}, 0))[0]["arrival_in"]))
    rows = []
    for name in names:
        row = [name]
        for table in tables:
            if name in table:
                stage, count = table[name]
                row += [stage["arrival_in"], stage["level"], str(count), f"{stage['x']},{stage['y']}"]
            else:
                row += ["-", "-", "-", "-"]
        rows.append(row)
    header = ["gate"]
    for tree in trees:
        header += [f"{tree.name} in", "level", "sinks", "place"]
    print_table(header, rows)


def print_table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("trees", nargs="+", help="NAME=FOLDER of clock_tree_walk.tcl")
    parser.add_argument("--gates", action="store_true", help="also list every clock gate")
    args = parser.parse_args()
    trees = []
    for item in args.trees:
        if "=" not in item:
            sys.exit(f"clock_tree_compare: {item} is not NAME=FOLDER")
        name, folder = item.split("=", 1)
        trees.append(Tree(folder, name))
    summary(trees)
    trunks(trees)
    levels(trees)
    masters(trees)
    path_masters(trees)
    if args.gates:
        gates(trees)


if __name__ == "__main__":
    main()
