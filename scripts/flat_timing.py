#!/usr/bin/env python3
"""Flat timing of the top with its four partition copies, on each level's sign-off netlist and parasitics."""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")

TOP = "ornans_rle"
PARTITION = "rle_part"
LEVELS = (TOP, PARTITION)
COPIES = ["u_part0", "u_part1", "u_part2", "u_part3"]
MODES = ["func", "shift"]
MAIN_CLOCK = "clk"

MACROS = {
    TOP: ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
    PARTITION: ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
                "RM_IHPSG13_2P_512x16_c2_bm_bist"],
}

# Inputs of each level, all written by that level's sign-off run (build/signoff/LEVEL):
#   layout/final.v             the netlist exported from the routed layout, antenna diodes included
#   layout/final.def           the same layout, for the checks that read this run after it
#   parasitics/CORNER.spef     the extraction that sign-off times, max RC at the slow corner and
#                              min RC at the fast one
# At each corner the libraries are those that sign-off's timing sessions load: the platform's
# standard cells and the kit's SRAM views. The SRAMs have no view at -40 C, and their -55 C view
# stands in at the fast corner. The partition is read as its netlist, not as its Liberty view.
CORNERS = {
    "slow_1p08V_125C": {"cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "role": "slow"},
    "fast_1p32V_m40C": {"cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "role": "fast"},
}

SESSION_END = "flat_timing: reports in"


class Failures(list):
    def add(self, message):
        print("FAIL: " + message)
        self.append(message)


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
    return pdk, flow


def liberty_files(corner):
    pdk, flow = kit_paths()
    names = CORNERS[corner]
    files = [flow + "/lib/sg13g2_stdcell_%s.lib" % names["cells"]]
    for level in LEVELS:
        files += [pdk + "/sg13g2_sram/lib/%s_%s.lib" % (macro, names["sram"]) for macro in MACROS[level]]
    return files


def pairs(values, what):
    found = {}
    for value in values or []:
        key, mark, path = value.partition("=")
        if not mark or not path:
            raise SystemExit("flat_timing: %s '%s' is not KEY=FOLDER" % (what, value))
        found[key] = path
    return found


def run(command, environment, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            status = "timeout after %d s" % timeout
        except OSError as error:
            status = str(error)
    return status, time.time() - started


# Sign-off outputs

def signoff_inputs(args, failures):
    """Netlist, layout and parasitics of each level, as its sign-off run left them."""
    folders = pairs(args.signoff, "--signoff")
    unknown = sorted(set(folders) - set(LEVELS))
    if unknown:
        raise SystemExit("flat_timing: --signoff names no level: %s" % ", ".join(unknown))
    inputs = {}
    for level in LEVELS:
        folder = os.path.abspath(folders.get(level, os.path.join(ROOT, "build/signoff", level)))
        found = {"folder": folder, "netlist": os.path.join(folder, "layout/final.v"),
                 "layout": os.path.join(folder, "layout/final.def"),
                 "spef": {corner: os.path.join(folder, "parasitics/%s.spef" % corner) for corner in args.corners}}
        for path in [found["netlist"], found["layout"]] + [found["spef"][corner] for corner in args.corners]:
            if not os.path.isfile(path):
                failures.add("no file %s: the sign-off output of %s is missing, run its sign-off first" % (path, level))
        # Sign-off exports the layout that the flow finished, so a flow layout newer than the
        # export has not been signed off yet.
        routed = os.path.join(ROOT, "build/flow", level, "results/ihp-sg13g2", level, "base/6_final.def")
        if (os.path.isfile(routed) and os.path.isfile(found["layout"])
                and os.path.getmtime(routed) > os.path.getmtime(found["layout"])):
            failures.add("%s is newer than the sign-off output %s: run the sign-off of %s again"
                         % (routed, found["layout"], level))
        inputs[level] = found
    return inputs


# Timing sessions

def session(args, mode, corner, inputs):
    out = os.path.join(args.out, "%s_%s" % (mode, corner))
    os.makedirs(out, exist_ok=True)
    part_spef = inputs[PARTITION]["spef"][corner]
    spef_pairs = [".", inputs[TOP]["spef"][corner]] + [item for copy in COPIES for item in (copy, part_spef)]
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=CORNERS[corner]["role"],
                       FLAT_OUT=out, FLAT_TOP=TOP, FLAT_COPIES=" ".join(COPIES),
                       FLAT_LIBERTY=" ".join(liberty_files(corner)),
                       FLAT_NETLISTS=" ".join(inputs[level]["netlist"] for level in LEVELS),
                       FLAT_SPEF=" ".join(spef_pairs), FLAT_SDC=args.sdc)
    if args.period:
        environment["MAIN_PERIOD_NS"] = args.period
    for path in environment["FLAT_LIBERTY"].split() + [args.sdc]:
        if not os.path.isfile(path):
            return "%s %s: no file %s" % (mode, corner, path)
    log = os.path.join(out, "sta.log")
    for name in os.listdir(out):
        os.remove(os.path.join(out, name))
    command = [args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "flat_timing.tcl")]
    status, seconds = run(command, environment, log, args.timeout)
    text = open(log).read()
    if status != 0 or SESSION_END not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error")][:3]
        return "%s %s: timing session failed (%s) %s, see %s" % (mode, corner, status, " ".join(errors), log)
    print("timed %s at %s in %.0f s" % (mode, corner, seconds))
    return None


# Reports

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
END_LINE = re.compile(r"^(\S+) \(([^)]*)\)\s+" + NUMBER + r"\s+" + NUMBER + r"\s+" + NUMBER + r" \((MET|VIOLATED)\)$")


def read_totals(path, failures):
    text = open(path).read()
    figures = {}
    for key, label in (("setup_wns", "worst slack max"), ("setup_tns", "tns max"),
                       ("hold_wns", "worst slack min"), ("hold_tns", "tns min")):
        match = re.search(r"^%s %s$" % (label, NUMBER), text, re.M)
        if not match:
            failures.add("no '%s' line in %s" % (label, path))
            continue
        figures[key] = float(match.group(1))
    return figures


def read_ends(path, failures, lines=None):
    """Endpoint lines of a report in the 'end' format, as (endpoint, cell, slack)."""
    ends = []
    for line in open(path) if lines is None else lines:
        line = line.strip()
        if not line or line.startswith(("Warning", "Required", "Endpoint", "---", "No paths")):
            continue
        if re.match(r"^(max_delay/setup|min_delay/hold) group \S", line):
            continue
        match = END_LINE.match(line)
        if not match:
            failures.add("unparsed line in %s: %s" % (path, line))
            continue
        ends.append((match.group(1), match.group(2), float(match.group(5))))
    return ends


def read_crossing(path, failures):
    sections = {}
    current = None
    body = []
    lines = open(path).read().splitlines() + ["crossing end"]
    for line in lines:
        if line.startswith("crossing "):
            if current:
                sections[current] = body
            current = line[len("crossing "):]
            body = []
        else:
            body.append(line)
    found = {}
    for key, text in sections.items():
        if key == "end":
            continue
        ends = read_ends(path, failures, text)
        ends.sort(key=lambda end: end[2])
        found[key] = {"worst": ends[0][2] if ends else None, "paths": len(ends),
                      "negative": sum(1 for end in ends if end[2] < 0), "ends": ends[:3]}
    expected = ["%s %s %s" % (copy, direction, delay) for copy in COPIES
                for direction in ("input", "output") for delay in ("max", "min")]
    for key in expected:
        if key not in found:
            failures.add("no section '%s' in %s" % (key, path))
    return found


PORT_FIELDS = ["copy", "port", "direction", "check", "startpoint", "endpoint", "clock", "period_ns",
               "clock_pin_ns", "arrival_ns", "required_ns", "slack_ns", "reason"]
PORT_GROUPS = [("feed", ("feed_", "cfg_")), ("record return", ("record_", "stop")), ("scan", ("scan_",)),
               ("reset", ("rst_n",)), ("clock", ("clk",))]


def port_group(port):
    for group, prefixes in PORT_GROUPS:
        if port.startswith(prefixes):
            return group
    return "other"


def read_boundaries(path, failures):
    """Worst setup and hold slack of each boundary of the top: {group: {check: (slack, start, end)}}."""
    found = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or fields[1] not in ("max", "min"):
            failures.add("unparsed line in %s: %s" % (path, line.strip()))
            continue
        group, delay, slack, start, end = fields
        check = "setup" if delay == "max" else "hold"
        try:
            found.setdefault(group, {})[check] = (None if slack == "-" else float(slack), start, end)
        except ValueError:
            failures.add("unparsed slack in %s: %s" % (path, line.strip()))
    if not found:
        failures.add("no boundary in %s" % path)
    return found


def read_ports(path, failures):
    """The records of every partition port, written as the boundary.json contract beside them."""
    records = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(PORT_FIELDS):
            failures.add("unparsed line in %s: %s" % (path, line.strip()))
            continue
        record = {}
        for key, value in zip(PORT_FIELDS, fields):
            if value == "-":
                value = None
            elif key.endswith("_ns"):
                value = round(float(value), 4)
            record[key] = value
        record["direction"] = {"input": "in", "output": "out"}.get(record["direction"], record["direction"])
        if record["slack_ns"] is None:
            if not record["reason"]:
                failures.add("%s/%s has no %s path and no reason in %s" % (record["copy"], record["port"],
                                                                          record["check"], path))
        else:
            del record["reason"]
        records.append(record)
    ports = {(record["copy"], record["port"]) for record in records}
    if not records or len(records) != 2 * len(ports):
        failures.add("%s does not hold one setup and one hold record for each port" % path)
    with open(os.path.join(os.path.dirname(path), "boundary.json"), "w") as handle:
        json.dump(records, handle, indent=1)
    groups = {}
    for record in records:
        key = (record["copy"], port_group(record["port"]), record["check"])
        slack = record["slack_ns"]
        if slack is not None and (groups.get(key) is None or slack < groups[key][0]):
            groups[key] = (slack, record["port"])
        else:
            groups.setdefault(key, None)
    return {"ports": len(ports), "paths": sum(1 for record in records if record["slack_ns"] is not None),
            "groups": {"%s:%s:%s" % key: value for key, value in sorted(groups.items())}}


def read_clocks(path, failures):
    clocks = {}
    for line in open(path):
        fields = line.split()
        try:
            clocks[fields[0]] = round(float(fields[1]), 4)
        except (IndexError, ValueError):
            failures.add("unparsed line in %s: %s" % (path, line.strip()))
    if not clocks:
        failures.add("no clock in %s" % path)
    return clocks


def read_run(out, failures):
    figures = {}
    for name in ("totals.rpt", "unannotated.txt", "annotation.rpt", "setup_ends.rpt", "hold_ends.rpt",
                 "setup_paths.rpt", "hold_paths.rpt", "crossing.rpt", "slacks.txt", "clock_arrival.txt",
                 "boundaries.txt", "boundary_ports.txt", "clocks.txt"):
        if not os.path.isfile(os.path.join(out, name)):
            failures.add("no report %s in %s" % (name, out))
            return None
    figures["clocks"] = read_clocks(os.path.join(out, "clocks.txt"), failures)
    figures.update(read_totals(os.path.join(out, "totals.rpt"), failures))
    annotation = open(os.path.join(out, "annotation.rpt")).read()
    if not re.search(r"^Found \d+ unannotated drivers\.$", annotation, re.M):
        failures.add("unparsed annotation report in %s" % out)
    unannotated = [line.split()[0] for line in open(os.path.join(out, "unannotated.txt")) if line.strip()]
    figures["unannotated"] = len(unannotated)
    figures["unannotated_first"] = unannotated[:5]
    for kind in ("setup", "hold"):
        ends = read_ends(os.path.join(out, kind + "_ends.rpt"), failures)
        figures[kind + "_ends"] = sorted(ends, key=lambda end: end[2])[:10]
    for name in ("setup_paths.rpt", "hold_paths.rpt"):
        text = open(os.path.join(out, name)).read()
        if "slack" not in text:
            failures.add("no path with a slack in %s/%s" % (out, name))
    figures["crossing"] = read_crossing(os.path.join(out, "crossing.rpt"), failures)
    lines = [line.split() for line in open(os.path.join(out, "slacks.txt"))]
    if not lines or any(len(fields) != 3 for fields in lines):
        failures.add("slacks.txt in %s is empty or unparsed" % out)
    lines = [line for line in open(os.path.join(out, "clock_arrival.txt"))]
    if not lines:
        failures.add("clock_arrival.txt in %s is empty" % out)
    figures["boundaries"] = read_boundaries(os.path.join(out, "boundaries.txt"), failures)
    figures["partition_ports"] = read_ports(os.path.join(out, "boundary_ports.txt"), failures)
    return figures


def judge(args, runs, failures):
    for (mode, corner), figures in sorted(runs.items()):
        if figures is None:
            continue
        # A constraints file that ignores MAIN_PERIOD_NS would time another grade than the one asked for.
        timed = figures.get("clocks", {}).get(MAIN_CLOCK)
        if mode == "func" and args.period and (timed is None or abs(timed - float(args.period)) > 0.0005):
            failures.add("%s %s: %s timed at %s, not at the given %.3f ns" % (
                mode, corner, MAIN_CLOCK, "no period" if timed is None else "%.3f ns" % timed, float(args.period)))
        for key, what in (("setup_wns", "setup"), ("hold_wns", "hold")):
            if key in figures and figures[key] < 0:
                failures.add("%s %s: %s WNS %.3f ns" % (mode, corner, what, figures[key]))
        if figures.get("unannotated"):
            failures.add("%s %s: %d loaded nets without parasitics (%s)" % (
                mode, corner, figures["unannotated"], ", ".join(figures["unannotated_first"])))


def worst_crossing(figures, delay):
    values = [section["worst"] for key, section in figures["crossing"].items()
              if key.endswith(" " + delay) and section["worst"] is not None]
    return min(values) if values else None


def slack_text(value):
    return "%.3f" % value if value is not None else "-"


def boundary_tables(args, runs):
    lines = []
    for mode in args.modes:
        present = [corner for corner in args.corners if runs.get((mode, corner)) and "boundaries" in runs[(mode, corner)]]
        if not present:
            continue
        columns = ["%s %s" % (corner.split("_")[0], check) for corner in present for check in ("setup", "hold")]
        header = "%-24s" % ("Boundaries, " + mode) + "".join("%13s" % column for column in columns)
        lines += [header, "-" * len(header)]
        groups = list(runs[(mode, present[0])]["boundaries"])
        for group in groups:
            cells = []
            for corner in present:
                found = runs[(mode, corner)]["boundaries"].get(group, {})
                cells += [slack_text(found.get(check, (None,))[0]) for check in ("setup", "hold")]
            lines.append("%-24s" % group + "".join("%13s" % cell for cell in cells))
        lines.append("")
        header = "%-24s" % ("Partition ports, " + mode) + "".join("%13s" % column for column in columns)
        lines += [header, "-" * len(header)]
        keys = sorted({key.rsplit(":", 1)[0] for corner in present
                       for key in runs[(mode, corner)]["partition_ports"]["groups"]})
        for key in keys:
            cells = []
            for corner in present:
                found = runs[(mode, corner)]["partition_ports"]["groups"]
                for check in ("setup", "hold"):
                    value = found.get("%s:%s" % (key, check))
                    cells.append(slack_text(value[0]) if value else "-")
            if any(cell != "-" for cell in cells):
                lines.append("%-24s" % key.replace(":", " ") + "".join("%13s" % cell for cell in cells))
        lines.append("")
    return lines


def write_summary(args, inputs, times, runs, failures):
    lines = ["Flat timing of %s with %s bound to %s" % (TOP, ", ".join(COPIES), PARTITION), ""]
    lines.append("Inputs, from each level's sign-off run")
    for level in LEVELS:
        lines.append("  %s netlist %s" % (level, inputs[level]["netlist"]))
        lines.append("  %s layout %s" % (level, inputs[level]["layout"]))
        for corner in args.corners:
            lines.append("  %s %s parasitics %s" % (level, corner, inputs[level]["spef"][corner]))
    lines.append("  constraints %s, SIGNOFF_MODE %s, MAIN_PERIOD_NS %s" % (
        args.sdc, " and ".join(args.modes), args.period or "unset"))
    for mode in args.modes:
        clocks = next((runs[(mode, corner)]["clocks"] for corner in args.corners
                       if runs.get((mode, corner)) and "clocks" in runs[(mode, corner)]), None)
        if clocks:
            lines.append("  clocks in mode %s: %s" % (mode, ", ".join(
                "%s %.3f ns" % (name, period) for name, period in sorted(clocks.items()))))
    lines.append("")
    header = "%-6s %-16s %9s %10s %9s %10s %13s %13s %11s" % (
        "mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "crossing setup", "crossing hold",
        "unannotated")
    lines += [header, "-" * len(header)]
    for mode in args.modes:
        for corner in args.corners:
            figures = runs.get((mode, corner))
            if not figures or "hold_tns" not in figures:
                lines.append("%-6s %-16s %s" % (mode, corner, "no result"))
                continue
            crossing = [worst_crossing(figures, delay) for delay in ("max", "min")]
            lines.append("%-6s %-16s %9.3f %10.3f %9.3f %10.3f %13s %13s %11d" % (
                mode, corner, figures["setup_wns"], figures["setup_tns"], figures["hold_wns"], figures["hold_tns"],
                slack_text(crossing[0]), slack_text(crossing[1]), figures["unannotated"]))
    lines.append("")
    lines += boundary_tables(args, runs)
    for mode in args.modes:
        for corner in args.corners:
            figures = runs.get((mode, corner))
            if not figures or "setup_ends" not in figures:
                continue
            lines.append("Worst ends, %s at %s" % (mode, corner))
            for kind in ("setup", "hold"):
                for endpoint, cell, slack in figures[kind + "_ends"][:3]:
                    lines.append("  %-5s %8.3f  %s (%s)" % (kind, slack, endpoint, cell))
            for key in sorted(figures["crossing"]):
                section = figures["crossing"][key]
                if section["worst"] is None:
                    continue
                endpoint = section["ends"][0][0] if section["ends"] else "-"
                lines.append("  crossing %-22s %8.3f  %s" % (key, section["worst"], endpoint))
            lines.append("")
    lines.append("Result: %s" % ("FAIL, %d findings" % len(failures) if failures else "PASS"))
    lines += ["  " + message for message in failures]
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(text)
    record = {
        "signoff": {level: inputs[level]["folder"] for level in LEVELS},
        "layouts": {level: inputs[level]["layout"] for level in LEVELS},
        "layout_times": times,
        "inputs": {"%s:%s" % (level, corner): {"spef": inputs[level]["spef"][corner],
                                               "netlist": inputs[level]["netlist"]}
                   for level in LEVELS for corner in args.corners},
        "sdc": args.sdc,
        "main_period_ns": float(args.period) if args.period else None,
        "runs": {"%s:%s" % key: value for key, value in runs.items()},
        "failures": list(failures),
    }
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", action="append", metavar="LEVEL=FOLDER",
                        help="a level's sign-off output folder; default: build/signoff/LEVEL")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/ornans_rle.sdc"))
    parser.add_argument("--period", default=os.environ.get("MAIN_PERIOD_NS"),
                        help="the main clock's period in ns, given to the constraints as MAIN_PERIOD_NS; default: "
                        "MAIN_PERIOD_NS of the environment, else the constraints' own")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flat"))
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each (at most 4)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--reports-only", action="store_true", help="judge the reports of the last run again")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))
    if args.period and not re.fullmatch(r"\d+(\.\d+)?", args.period):
        parser.error("--period '%s' is no period in ns" % args.period)
    args.out = os.path.abspath(args.out)
    args.sdc = os.path.abspath(args.sdc)
    os.makedirs(args.out, exist_ok=True)
    failures = Failures()

    inputs = signoff_inputs(args, failures)
    # The layouts' times are taken before anything reads them, so that a layout rebuilt during the
    # run shows as newer than the run in the checks that read its reports.
    times = {level: os.path.getmtime(inputs[level]["layout"]) if os.path.isfile(inputs[level]["layout"]) else None
             for level in LEVELS}
    if args.reports_only:
        # The reports belong to the inputs of the run that made them.
        times = json.load(open(os.path.join(args.out, "summary.json")))["layout_times"]
    print("sign-off outputs: %s" % ", ".join("%s %s" % (level, inputs[level]["folder"]) for level in LEVELS))

    tasks = [(mode, corner) for mode in args.modes for corner in args.corners]
    timed = {task: args.reports_only for task in tasks}
    if not args.reports_only and not failures:
        with ThreadPoolExecutor(args.jobs) as pool:
            for task, message in zip(tasks, pool.map(lambda task: session(args, task[0], task[1], inputs), tasks)):
                if message:
                    failures.add(message)
                timed[task] = message is None
    runs = {}
    for task in tasks:
        if timed[task]:
            runs[task] = read_run(os.path.join(args.out, "%s_%s" % task), failures)
    judge(args, runs, failures)
    write_summary(args, inputs, times, runs, failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
