#!/usr/bin/env python3
"""Flat setup and hold slack of every endpoint in functional mode, grouped by the class of its path."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402

ROOT = flat_timing.ROOT
SESSIONS = [("slow_1p08V_125C", "max"), ("fast_1p32V_m40C", "min")]
SESSION_END = "timing_classes: "

# Classes in the order of the table
CLASSES = [
    "macro output to flop",
    "flop to macro input",
    "partition: feed_in",
    "partition: band_store",
    "partition: transposer",
    "partition: run_engine",
    "partition: record_queue",
    "partition: between units",
    "partition ports, input side: feed and configuration",
    "partition ports, input side: grants and stop",
    "partition ports, input side: reset",
    "partition ports, input side: scan",
    "partition ports, output side: records and levels",
    "partition ports, output side: scan",
    "top: north feed (fail ports, ingress, feed stations)",
    "top: pass-through stations",
    "top: arbiter",
    "top: FIFO write",
    "top: FIFO read side and link (rec_clk)",
    "top: reset synchronizers and pointer crossings",
    "top: scan ports",
]

PARTITION_UNITS = {"u_feed_in": "feed_in", "u_band_store": "band_store", "u_transposer": "transposer",
                   "u_run_engine": "run_engine", "u_record_queue": "record_queue"}
COPY = re.compile(r"^(u_part\d)/(.*)$")


def where(name):
    """Partition copy (or None for the top) and the unit, the first name in the hierarchy."""
    match = COPY.match(name)
    copy, rest = (match.group(1), match.group(2)) if match else (None, name)
    unit = re.split(r"[./]", rest, 1)[0]
    return copy, unit


def classify(start, start_cell, end, end_cell, clock):
    start_copy, start_unit = where(start)
    end_copy, end_unit = where(end)
    macro_start = start_cell.startswith("RM_IHPSG13")
    macro_end = end_cell.startswith("RM_IHPSG13")

    # Ports of the top
    if start_cell == "port":
        if start.startswith("fail_"):
            return CLASSES[14]
        if start.startswith("exp_in"):
            return CLASSES[15]
        if start in ("rst_n", "rec_rst_n"):
            return CLASSES[19]
        if start.startswith(("scan_", "test_mode")):
            return CLASSES[20]
        if start.startswith("link_"):
            return CLASSES[18]
        return None
    if end_cell == "port":
        if end.startswith("exp_out"):
            return CLASSES[15]
        if end.startswith("link_"):
            return CLASSES[18]
        if end.startswith("scan_out"):
            return CLASSES[13] if start_copy else CLASSES[20]
        return None

    # The receive side of the FIFO and the link run on rec_clk
    if clock == "rec_clk":
        return CLASSES[18]

    # Across a partition's edge
    if start_copy != end_copy:
        if start_copy and end_copy:
            return None
        if end_copy:
            if end.endswith("/RESET_B"):
                return CLASSES[10]
            if end.endswith("/SCD") or start_unit.startswith("scan"):
                return CLASSES[11]
            if end_unit == "u_feed_in":
                return CLASSES[8]
            if end_unit == "u_record_queue":
                return CLASSES[9]
            return None
        return CLASSES[12]

    # Macros
    if macro_start:
        return CLASSES[0]
    if macro_end:
        return CLASSES[17] if start_copy is None and end_unit == "u_record_fifo" else CLASSES[1]

    # Inside a partition
    if start_copy:
        if start_unit == end_unit and start_unit in PARTITION_UNITS:
            return "partition: " + PARTITION_UNITS[start_unit]
        return CLASSES[7]

    # Inside the top
    if end.endswith("/RESET_B") or "u_sync" in end or "u_reset" in end:
        return CLASSES[19]
    if end_unit.startswith("u_exp_station") or start_unit.startswith("u_exp_station"):
        return CLASSES[15]
    if end_unit.startswith(("u_fail_ingress", "u_feed_station")):
        return CLASSES[14]
    if end_unit == "u_record_arbiter":
        return CLASSES[16]
    if end_unit == "u_record_fifo":
        return CLASSES[17]
    return None


def read_endpoints(path, failures):
    if not os.path.isfile(path):
        failures.add("no endpoint list %s" % path)
        return []
    rows = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append(fields[:5] + [float(fields[5])])
        except ValueError:
            failures.add("unparsed line %d of %s: %s" % (number, path, line.strip()))
    if not rows:
        failures.add("no endpoints in %s" % path)
    return rows


def session(args, inputs, corner, delay):
    out = os.path.join(args.out, "func_%s" % corner)
    os.makedirs(out, exist_ok=True)
    part_spef = inputs[flat_timing.PARTITION]["spef"][corner]
    spef_pairs = [".", inputs[flat_timing.TOP]["spef"][corner]]
    spef_pairs += [item for copy in flat_timing.COPIES for item in (copy, part_spef)]
    environment = dict(os.environ, SIGNOFF_MODE="func", SIGNOFF_CORNER=corner,
                       SIGNOFF_ROLE=flat_timing.CORNERS[corner]["role"], FLAT_OUT=out, FLAT_TOP=flat_timing.TOP,
                       FLAT_LIBERTY=" ".join(flat_timing.liberty_files(corner)),
                       FLAT_NETLISTS=" ".join(inputs[level]["netlist"] for level in flat_timing.LEVELS),
                       FLAT_SPEF=" ".join(spef_pairs), FLAT_SDC=args.sdc, CLASSES_DELAY=delay)
    log = os.path.join(out, "sta_%s.log" % delay)
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(flat_timing.SCRIPTS, "timing_classes.tcl")]
    status, seconds = flat_timing.run(command, environment, log, args.timeout)
    if status != 0 or SESSION_END not in open(log).read():
        return "%s %s: timing session failed (%s), see %s" % (corner, delay, status, log)
    print("timed %s paths at %s in %.0f s" % (delay, corner, seconds))
    return None


def summarize(args, failures):
    table = {name: {"endpoints": 0, "setup": None, "hold": None, "failing": 0, "worst_setup": None,
                    "worst_hold": None} for name in CLASSES}
    for corner, delay in SESSIONS:
        path = os.path.join(args.out, "func_%s" % corner, "endpoints_%s.tsv" % delay)
        key = "setup" if delay == "max" else "hold"
        for start, start_cell, end, end_cell, clock, slack in read_endpoints(path, failures):
            name = classify(start, start_cell, end, end_cell, clock)
            if name is None:
                failures.add("no class for %s -> %s (%s)" % (start, end, clock))
                continue
            row = table[name]
            if key == "setup":
                row["endpoints"] += 1
            if slack < 0:
                row["failing"] += 1
            if row[key] is None or slack < row[key]:
                row[key] = slack
                row["worst_" + key] = "%s -> %s" % (start, end)
    return table


def write_table(args, table):
    lines = ["%-56s %9s %8s %8s %7s" % ("class", "endpoints", "setup", "hold", "failing")]
    for name in CLASSES:
        row = table[name]
        if not row["endpoints"] and row["hold"] is None:
            continue
        lines.append("%-56s %9d %8s %8s %7d" % (
            name, row["endpoints"], "-" if row["setup"] is None else "%.3f" % row["setup"],
            "-" if row["hold"] is None else "%.3f" % row["hold"], row["failing"]))
    lines.append("")
    for name in CLASSES:
        row = table[name]
        for key in ("setup", "hold"):
            if row["worst_" + key]:
                lines.append("worst %s, %s: %s" % (key, name, row["worst_" + key]))
    text = "\n".join(lines) + "\n"
    open(os.path.join(args.out, "classes.txt"), "w").write(text)
    json.dump(table, open(os.path.join(args.out, "classes.json"), "w"), indent=1)
    print(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER",
                        help="a level's sign-off output folder; default: build/signoff/LEVEL")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/ornans_rle.sdc"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/timing_classes"))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reports-only", action="store_true", help="classify the endpoint lists of the last run")
    args = parser.parse_args()
    args.corners = [corner for corner, _ in SESSIONS]
    failures = flat_timing.Failures()
    period = os.environ.get("MAIN_PERIOD_NS", "8.000 (the constraints' default)")
    print("functional mode, clk period %s ns" % period)

    if not args.reports_only:
        inputs = flat_timing.signoff_inputs(args, failures)
        if failures:
            sys.exit(1)
        with ThreadPoolExecutor(max_workers=2) as pool:
            for problem in pool.map(lambda item: session(args, inputs, *item), SESSIONS):
                if problem:
                    failures.add(problem)
        if failures:
            sys.exit(1)

    table = summarize(args, failures)
    write_table(args, table)
    if failures:
        print("timing classes: %d problems" % len(failures))
        sys.exit(1)


if __name__ == "__main__":
    main()
