#!/usr/bin/env python3
"""Flat timing of the top with its four partition copies, from the routed layouts of both levels."""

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

MACROS = {
    TOP: ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
    PARTITION: ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
                "RM_IHPSG13_2P_512x16_c2_bm_bist"],
}

# The platform's extraction rules are nominal. The kit's own max and min rule sets lie on average
# 19% above and below nominal in resistance and 9% in capacitance, so the nominal extraction is
# scaled by these factors: max RC at the slow corner, min RC at the fast one. The SRAMs have no
# view at -40 C, and their -55 C view stands in at the fast corner.
CORNERS = {
    "slow_1p08V_125C": {"cells": "slow_1p08V_125C", "sram": "slow_1p08V_125C", "rc": (1.19, 1.09)},
    "fast_1p32V_m40C": {"cells": "fast_1p32V_m40C", "sram": "fast_1p32V_m55C", "rc": (0.81, 0.91)},
}

SESSION_END = "flat_timing: reports in"
EXTRACT_END = "extract_rc: wrote"


class Failures(list):
    def add(self, message):
        print("FAIL: " + message)
        self.append(message)


def flow_results(level):
    return os.path.join(ROOT, "build/flow", level, "results/ihp-sg13g2", level, "base")


def newest(paths):
    present = [path for path in paths if os.path.isfile(path)]
    return max(present, key=os.path.getmtime) if present else None


def default_layout(level):
    """The newest final DEF of a level, the flow's or the one that sign-off exported."""
    return newest([os.path.join(flow_results(level), "6_final.def"),
                   os.path.join(ROOT, "build/signoff", level, "layout/final.def")])


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
    return pdk, flow


def liberty_files(corner):
    pdk, _ = kit_paths()
    names = CORNERS[corner]
    files = [pdk + "/sg13g2_stdcell/lib/sg13g2_stdcell_%s.lib" % names["cells"]]
    for level in LEVELS:
        files += [pdk + "/sg13g2_sram/lib/%s_%s.lib" % (macro, names["sram"]) for macro in MACROS[level]]
    return files


def layout_lefs(level, partition_lef):
    pdk, flow = kit_paths()
    files = [flow + "/lef/sg13g2_tech.lef", flow + "/lef/sg13g2_stdcell.lef"]
    files += [pdk + "/sg13g2_sram/lef/%s.lef" % macro for macro in MACROS[level]]
    if level == TOP:
        files.append(partition_lef)
    return files


def pairs(values, separator, what):
    found = {}
    for value in values or []:
        key, mark, path = value.partition("=")
        if not mark or not path:
            raise SystemExit("flat_timing: %s '%s' is not KEY=FILE" % (what, value))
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


# Parasitics

def extraction_jobs(args, layouts, times, failures):
    """Which SPEF and netlist each level and corner uses, and the extractions still to run."""
    spefs = pairs(args.spef, ":", "--spef")
    netlists = pairs(args.netlist, "=", "--netlist")
    partition_lef = args.partition_lef or os.path.join(flow_results(PARTITION), PARTITION + ".lef")
    _, flow = kit_paths()
    rules = args.rules or flow + "/rcx_patterns.rules"
    chosen = {}
    jobs = []
    for level in LEVELS:
        folder = os.path.join(args.out, level)
        os.makedirs(folder, exist_ok=True)
        layout = layouts[level]
        netlist = netlists.get(level, os.path.join(folder, level + ".v"))
        for corner in args.corners:
            given = spefs.get("%s:%s" % (level, corner))
            spef = given or os.path.join(folder, corner + ".spef")
            chosen[(level, corner)] = (spef, netlist)
            if given:
                continue
            stamp = os.path.join(folder, corner + ".source")
            source = "%s %s %s rc %s %s\n" % (layout, times[level], rules,
                                              *CORNERS[corner]["rc"])
            writes_netlist = level not in netlists and corner == args.corners[0]
            fresh = (os.path.isfile(spef) and os.path.isfile(stamp) and open(stamp).read() == source
                     and os.path.getmtime(spef) >= os.path.getmtime(os.path.join(SCRIPTS, "extract_rc.tcl"))
                     and (not writes_netlist or os.path.isfile(netlist)))
            if fresh:
                continue
            lefs = layout_lefs(level, partition_lef)
            missing = [path for path in lefs + [layout, rules] if not path or not os.path.isfile(path)]
            if missing:
                failures.add("extraction of %s at %s lacks %s" % (level, corner, ", ".join(map(str, missing))))
                continue
            environment = dict(os.environ, EXTRACT_LEFS=" ".join(lefs), EXTRACT_DEF=layout,
                               EXTRACT_RULES=rules, EXTRACT_SCALE="%s %s" % CORNERS[corner]["rc"],
                               EXTRACT_SPEF=spef, EXTRACT_NETLIST=netlist if writes_netlist else "")
            jobs.append((level, corner, environment, stamp, source, spef))
    return chosen, jobs


def extract(args, job):
    level, corner, environment, stamp, source, spef = job
    log = os.path.join(args.out, level, corner + ".extract.log")
    command = [args.openroad, "-no_init", "-threads", "1", "-exit", os.path.join(SCRIPTS, "extract_rc.tcl")]
    status, seconds = run(command, environment, log, args.timeout)
    text = open(log).read()
    if status != 0 or EXTRACT_END not in text:
        return "extraction of %s at %s failed (%s), see %s" % (level, corner, status, log)
    with open(stamp, "w") as handle:
        handle.write(source)
    print("extracted %s at %s in %.0f s: %s" % (level, corner, seconds, spef))
    return None


# Timing sessions

def session(args, mode, corner, chosen):
    out = os.path.join(args.out, "%s_%s" % (mode, corner))
    os.makedirs(out, exist_ok=True)
    top_spef, top_netlist = chosen[(TOP, corner)]
    part_spef, part_netlist = chosen[(PARTITION, corner)]
    spef_pairs = [".", top_spef] + [item for copy in COPIES for item in (copy, part_spef)]
    environment = dict(os.environ, SIGNOFF_MODE=mode, FLAT_OUT=out, FLAT_TOP=TOP,
                       FLAT_LIBERTY=" ".join(liberty_files(corner)),
                       FLAT_NETLISTS=" ".join([top_netlist, part_netlist]),
                       FLAT_SPEF=" ".join(spef_pairs), FLAT_SDC=args.sdc)
    for name in ("FLAT_LIBERTY", "FLAT_NETLISTS"):
        for path in environment[name].split():
            if not os.path.isfile(path):
                return "%s %s: no file %s" % (mode, corner, path)
    for path in spef_pairs[1::2] + [args.sdc]:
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


def read_run(out, failures):
    figures = {}
    for name in ("totals.rpt", "unannotated.txt", "annotation.rpt", "setup_ends.rpt", "hold_ends.rpt",
                 "setup_paths.rpt", "hold_paths.rpt", "crossing.rpt", "slacks.txt", "clock_arrival.txt"):
        if not os.path.isfile(os.path.join(out, name)):
            failures.add("no report %s in %s" % (name, out))
            return None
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
    return figures


def judge(runs, failures):
    for (mode, corner), figures in sorted(runs.items()):
        if figures is None:
            continue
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


def write_summary(args, layouts, times, chosen, runs, failures):
    lines = ["Flat timing of %s with %s bound to %s" % (TOP, ", ".join(COPIES), PARTITION), ""]
    lines.append("Inputs")
    for level in LEVELS:
        lines.append("  %s layout %s" % (level, layouts[level]))
        for corner in args.corners:
            spef, netlist = chosen[(level, corner)]
            lines.append("  %s %s parasitics %s" % (level, corner, spef))
        lines.append("  %s netlist %s" % (level, chosen[(level, args.corners[0])][1]))
    lines.append("  constraints %s, SIGNOFF_MODE %s" % (args.sdc, " and ".join(args.modes)))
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
                "%.3f" % crossing[0] if crossing[0] is not None else "-",
                "%.3f" % crossing[1] if crossing[1] is not None else "-", figures["unannotated"]))
    lines.append("")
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
        "layouts": layouts,
        "layout_times": times,
        "inputs": {"%s:%s" % key: {"spef": value[0], "netlist": value[1]} for key, value in chosen.items()},
        "sdc": args.sdc,
        "runs": {"%s:%s" % key: value for key, value in runs.items()},
        "failures": list(failures),
    }
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(record, handle, indent=1)
    print(text, end="")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", action="append", metavar="LEVEL=DEF",
                        help="a level's routed DEF; default: the newest final DEF of the flow or sign-off")
    parser.add_argument("--netlist", action="append", metavar="LEVEL=FILE",
                        help="a level's netlist; default: written from its layout with the parasitics")
    parser.add_argument("--spef", action="append", metavar="LEVEL:CORNER=FILE",
                        help="a level's parasitics at one corner; default: extracted from its layout")
    parser.add_argument("--partition-lef", help="the partition's abstract, for the top's extraction")
    parser.add_argument("--rules", help="extraction rules; default: the platform's")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/ornans_rle.sdc"))
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/flat"))
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each (at most 4)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--reports-only", action="store_true", help="judge the reports of the last run again")
    args = parser.parse_args()
    args.jobs = max(1, min(args.jobs, 4))
    args.out = os.path.abspath(args.out)
    args.sdc = os.path.abspath(args.sdc)
    os.makedirs(args.out, exist_ok=True)
    failures = Failures()

    given = pairs(args.layout, "=", "--layout")
    layouts = {level: given.get(level) or default_layout(level) for level in LEVELS}
    # The layouts' times are taken before anything reads them, so that a layout rebuilt during the
    # run shows as newer than the run in the checks that read its reports.
    times = {level: os.path.getmtime(path) if path and os.path.isfile(path) else None
             for level, path in layouts.items()}
    if args.reports_only:
        # The reports belong to the inputs of the run that made them.
        last = json.load(open(os.path.join(args.out, "summary.json")))
        layouts, times = last["layouts"], last["layout_times"]
    for level, layout in layouts.items():
        if not layout or not os.path.isfile(layout):
            failures.add("no routed layout of %s (%s)" % (level, layout))
            layouts[level] = layout or None
    print("layouts: %s" % ", ".join("%s %s" % item for item in layouts.items()))

    chosen, jobs = extraction_jobs(args, layouts, times, failures)
    tasks = [(mode, corner) for mode in args.modes for corner in args.corners]
    timed = {task: args.reports_only for task in tasks}
    if not args.reports_only and not failures:
        with ThreadPoolExecutor(args.jobs) as pool:
            for message in pool.map(lambda job: extract(args, job), jobs):
                if message:
                    failures.add(message)
    if not args.reports_only and not failures:
        with ThreadPoolExecutor(args.jobs) as pool:
            for task, message in zip(tasks, pool.map(lambda task: session(args, task[0], task[1], chosen), tasks)):
                if message:
                    failures.add(message)
                timed[task] = message is None
    runs = {}
    for task in tasks:
        if timed[task]:
            runs[task] = read_run(os.path.join(args.out, "%s_%s" % task), failures)
    judge(runs, failures)
    write_summary(args, layouts, times, chosen, runs, failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
