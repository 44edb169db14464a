#!/usr/bin/env python3
"""Holds every path across the partition boundary in the flat run to the partition's port budgets."""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ["func_slow_1p08V_125C", "func_fast_1p32V_m40C", "shift_slow_1p08V_125C", "shift_fast_1p32V_m40C"]
MODES = ["func", "shift"]
CLOCK = "clk"
TABLE = "Partition port budgets"
HEADER = ["Interface", "Ports", "Dir", "Top side (ns)", "Partition side (ns)", "Outside max, func at PERIOD",
          "Setup margins (ns)", "Outside max, shift at PERIOD", "Outside min (ns)", "Hold margins (ns)"]
TOLERANCE = 0.0005

ARRIVAL_LINE = re.compile(r"^(\S+) (\S+) \{([^}]*)\}\s+(\S+)\s+(\S+)$")
NUMBER = r"-?\d+\.\d+"
PORTS_CELL = re.compile(r"^``[A-Za-z_][A-Za-z0-9_*]*``(, ``[A-Za-z_][A-Za-z0-9_*]*``)*$")
SHARE_CELL = re.compile(r"^(\d+)% \((\d+\.\d+) ns\)$")
PERIOD_CELL = re.compile(r"^Outside max, (func|shift) at (\d+(?:\.\d+)?) ns$")
PAIR_CELL = re.compile(r"^(%s), (%s)$" % (NUMBER, NUMBER))
RECORD_KEYS = ["copy", "port", "direction", "check", "startpoint", "endpoint", "clock", "period_ns",
               "clock_pin_ns", "arrival_ns", "required_ns", "slack_ns"]


class CheckError(Exception):
    pass


class Failures(list):
    def add(self, message):
        print("FAIL: " + message)
        self.append(message)


def base_name(port):
    return port.split("[")[0]


# Budget table

def table_rows(path):
    """The cells of each row of the list-table titled TABLE, header first."""
    if not os.path.isfile(path):
        raise CheckError("no specification %s" % path)
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.strip() == ".. list-table:: " + TABLE]
    if len(starts) != 1:
        raise CheckError("%s has %d tables titled '%s', not one" % (path, len(starts), TABLE))
    rows = []
    index = starts[0] + 1
    while index < len(lines) and lines[index].strip().startswith(":"):
        index += 1
    for line in lines[index:]:
        if not line.strip():
            continue
        if not line.startswith("   "):
            break
        row = re.match(r"^   \* - (.*)$", line)
        cell = re.match(r"^     - (.*)$", line)
        more = re.match(r"^       (\S.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif more and rows:
            rows[-1][-1] = (rows[-1][-1] + " " + more.group(1).strip()).strip()
        else:
            raise CheckError("unparsed line in table '%s' of %s: %s" % (TABLE, path, line.strip()))
    return rows


def share(cell, period, where):
    match = SHARE_CELL.match(cell)
    if not match:
        raise CheckError("%s: '%s' is not 'PCT%% (NS ns)'" % (where, cell))
    percent = int(match.group(1))
    delay = percent * period / 100.0
    if abs(float(match.group(2)) - delay) > TOLERANCE:
        raise CheckError("%s: %s ns is not %d%% of %.3f ns (%.4f ns)" % (where, match.group(2), percent, period, delay))
    if not 0 < percent < 100:
        raise CheckError("%s: %d%% leaves no share to one side" % (where, percent))
    return percent


def table_periods(path, header):
    """The periods at which the table gives each mode's outside max in ns, from its header."""
    periods = {}
    names = []
    for cell in header:
        match = PERIOD_CELL.match(cell)
        if match:
            periods[match.group(1)] = float(match.group(2))
            cell = "Outside max, %s at PERIOD" % match.group(1)
        names.append(cell)
    if names != HEADER:
        raise CheckError("table '%s' of %s: the header is not %s, with each PERIOD as 'NS ns'"
                         % (TABLE, path, " | ".join(HEADER)))
    return periods


def read_budgets(path):
    """The budget table's rows. Its figures in ns are those of the periods in its header, and only
    its percentages count as budgets, at whatever period the check runs."""
    rows = table_rows(path)
    if not rows:
        raise CheckError("table '%s' of %s is empty" % (TABLE, path))
    periods = table_periods(path, rows[0])
    groups = []
    for row in rows[1:]:
        where = "table '%s', row '%s'" % (TABLE, row[0])
        if len(row) != len(HEADER):
            raise CheckError("%s has %d cells, not %d" % (where, len(row), len(HEADER)))
        name, ports, direction, top, partition, func, setup_margins, shift, minimum, hold_margins = row
        if not name:
            raise CheckError("%s has no name" % where)
        if not PORTS_CELL.match(ports):
            raise CheckError("%s: ports '%s' are not a list of ``NAME``" % (where, ports))
        if direction not in ("in", "out"):
            raise CheckError("%s: direction '%s' is neither in nor out" % (where, direction))
        for cell, pattern in ((top, NUMBER), (partition, NUMBER), (setup_margins, PAIR_CELL.pattern),
                              (hold_margins, PAIR_CELL.pattern), (minimum, NUMBER)):
            if not re.fullmatch(pattern.strip("^$"), cell):
                raise CheckError("%s: '%s' is not a figure" % (where, cell))
        groups.append({
            "name": name,
            "patterns": re.findall(r"``([^`]+)``", ports),
            "direction": direction,
            "pct": {"func": share(func, periods["func"], where), "shift": share(shift, periods["shift"], where)},
            "min_ns": float(minimum),
        })
    if not groups:
        raise CheckError("table '%s' of %s has no rows" % (TABLE, path))
    return groups


def group_of(groups, port, failures, seen):
    found = [group for group in groups if any(fnmatch.fnmatchcase(base_name(port), p) for p in group["patterns"])]
    if len(found) != 1 and base_name(port) not in seen:
        seen.add(base_name(port))
        failures.add("port %s is in %s of the budget table" % (
            base_name(port), "no row" if not found else "the rows " + ", ".join(g["name"] for g in found)))
    return found[0] if len(found) == 1 else None


# Clocks from the locked limits

def clock_limits(path):
    if not os.path.isfile(path):
        raise CheckError("no limits %s" % path)
    data = tomllib.load(open(path, "rb"))
    found = {}
    for mode in MODES:
        for entry in data.get("timing", {}).get("clock", []):
            if mode in entry.get("modes", MODES) and entry.get("name") in (CLOCK, "*"):
                hold, setup = entry["uncertainty_ns"]
                found[mode] = {"period": float(entry["period_ns"]), "setup": float(setup), "hold": float(hold)}
                break
        if mode not in found:
            raise CheckError("%s gives no clock %s in mode %s" % (path, CLOCK, mode))
    return found


def main_period(args, limits):
    """The main clock's period in mode func: the one given, else the one the flat run was timed at. It
    may not be longer than the limits' period."""
    if args.period is not None:
        period = args.period
    else:
        found = set()
        for run in args.runs:
            if run.split("_")[0] != "func":
                continue
            records = read_records(os.path.join(args.flat, run, "boundary.json"))
            found |= {record.get("period_ns") for record in records
                      if record.get("clock") == CLOCK and record.get("period_ns") is not None}
        if len(found) != 1:
            raise CheckError("the flat run in %s times %s at %s in mode func, not at one period" % (
                args.flat, CLOCK, ", ".join("%s ns" % value for value in sorted(found)) or "no period"))
        period = found.pop()
    if period > limits + TOLERANCE:
        raise CheckError("%s's period of %.3f ns is longer than the limits' %.3f ns" % (CLOCK, period, limits))
    return period


# Flat run

def mean_arrivals(path):
    """Each copy's mean clock arrival over its flops, midway between early and late, as the partition's
    own constraints count it; macros and clock gates are left out."""
    if not os.path.isfile(path):
        raise CheckError("no clock arrivals %s" % path)
    sums = defaultdict(lambda: [0.0, 0])
    for line in open(path):
        match = ARRIVAL_LINE.match(line.strip())
        if not match:
            raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
        pin, cell, clocks, early, late = match.groups()
        if "/" not in pin or not pin.startswith("u_part") or CLOCK not in clocks.split():
            continue
        if cell.startswith("RM_") or "lgcp" in cell:
            continue
        copy = pin.split("/")[0]
        sums[copy][0] += (float(early) + float(late)) / 2
        sums[copy][1] += 1
    return {copy: total / count for copy, (total, count) in sums.items()}


def read_records(path):
    if not os.path.isfile(path):
        raise CheckError("no boundary report %s" % path)
    try:
        records = json.load(open(path))
    except ValueError as error:
        raise CheckError("%s is no JSON: %s" % (path, error))
    if not isinstance(records, list) or not records:
        raise CheckError("%s holds no records" % path)
    for record in records:
        missing = [key for key in RECORD_KEYS if key not in record]
        if record.get("slack_ns") is None:
            missing = [key for key in ("copy", "port", "direction", "check", "reason") if key not in record]
        if missing or record.get("check") not in ("setup", "hold") or record.get("direction") not in ("in", "out"):
            raise CheckError("record in %s lacks %s or is malformed: %s" % (path, ", ".join(missing) or "a field",
                                                                            json.dumps(record)[:200]))
    return records


def sides(record, mean, budget, clock):
    """The two sides of one path at the partition pin, counted from the copy's mean clock arrival, and
    their shares. Setup figures are delays; hold figures are times at the pin, the top's earliest change
    and the latest that the far end still needs."""
    arrival = record["arrival_ns"] - mean
    required = record["required_ns"] - mean
    period = record["period_ns"]
    if record["check"] == "setup":
        outside = budget["pct"][record["mode"]] * period / 100.0
        inside = period - clock["setup"] - outside
        if record["direction"] == "in":
            return {"top": arrival, "partition": period - clock["setup"] - required,
                    "top_share": outside, "partition_share": inside}
        return {"partition": arrival, "top": period - clock["setup"] - required,
                "partition_share": inside, "top_share": outside}
    # Hold: the partition's own constraints count the hold uncertainty at its pin, so the split point
    # of an output lies that much later.
    if record["direction"] == "in":
        split = budget["min_ns"]
        return {"top": arrival, "partition": required, "split": split,
                "top_margin": arrival - split, "partition_margin": split - required}
    split = clock["hold"] - budget["min_ns"]
    return {"partition": arrival, "top": required, "split": split,
            "partition_margin": arrival - split, "top_margin": split - required}


def top_bounds(path, period):
    """Top-level pins whose paths the top's constraints bound with set_max_delay in each mode."""
    return {mode: {pattern for kind, _, _, patterns in sdc_delays(path, mode, period) if kind == "bound"
                   for pattern in patterns}
            for mode in MODES}


def judge_runs(args, groups, clocks, bounds, failures):
    worst = {}
    ports = set()
    counts = defaultdict(int)
    misses = defaultdict(list)
    seen = set()
    for run in args.runs:
        mode = run.split("_")[0]
        if mode not in clocks:
            raise CheckError("run %s has no mode of %s" % (run, ", ".join(MODES)))
        folder = os.path.join(args.flat, run)
        records = read_records(os.path.join(folder, "boundary.json"))
        means = mean_arrivals(os.path.join(folder, "clock_arrival.txt"))
        covered = defaultdict(set)
        for record in records:
            record = dict(record, mode=mode)
            port = record["port"]
            if port == CLOCK:
                continue
            ports.add((port, record["direction"]))
            covered[(record["copy"], port)].add(record["check"])
            group = group_of(groups, port, failures, seen)
            if group is None:
                continue
            if group["direction"] != record["direction"]:
                failures.add("%s %s is an %s port, but its row '%s' says %s" % (
                    record["copy"], port, record["direction"], group["name"], group["direction"]))
                continue
            if record.get("slack_ns") is None:
                counts[(group["name"], "unconstrained")] += 1
                continue
            # A path from a top-level pin that the top bounds with set_max_delay (a reset in mode shift)
            # is not timed against the clock, so it has no sides to split.
            if "/" not in record["startpoint"] and any(fnmatch.fnmatchcase(record["startpoint"], pattern)
                                                       for pattern in bounds[mode]):
                counts[(group["name"], "bounded")] += 1
                continue
            if record["copy"] not in means:
                raise CheckError("%s: no clock arrivals of %s's flops" % (folder, record["copy"]))
            if record["clock"] != CLOCK or abs(record["period_ns"] - clocks[mode]["period"]) > TOLERANCE:
                failures.add("%s %s %s in %s: clock %s at %s ns, not %s at %s ns" % (
                    record["copy"], port, record["check"], run, record["clock"], record["period_ns"], CLOCK,
                    clocks[mode]["period"]))
                continue
            figures = sides(record, means[record["copy"]], group, clocks[mode])
            where = "%s: %s at %s, %s %s" % (group["name"], record["check"], run.replace("_", " ", 1),
                                            record["copy"], port)
            counts[(group["name"], record["check"])] += 1
            for side in ("top", "partition"):
                if record["check"] == "setup":
                    margin = figures[side + "_share"] - figures[side]
                    message = "%s: %s side %.3f ns exceeds its share %.3f ns (outside %d%% of %.3f ns)" % (
                        where, side, figures[side], figures[side + "_share"], group["pct"][mode], record["period_ns"])
                else:
                    margin = figures[side + "_margin"]
                    message = "%s: %s side misses the outside min %.3f ns by %.3f ns (top %.3f ns, partition " \
                        "%.3f ns at the pin from the mean clock)" % (
                            where, side, group["min_ns"], -margin, figures["top"], figures["partition"])
                if margin < -1e-9:
                    misses[(group["name"], record["check"], side, run)].append((margin, message))
                key = (group["name"], record["check"], side)
                if key not in worst or margin < worst[key]["margin"]:
                    worst[key] = {"margin": margin, "delay": figures[side], "where": where}
        for (copy, port), checks in sorted(covered.items()):
            if checks != {"setup", "hold"}:
                failures.add("%s: %s %s has no %s record" % (run, copy, port, " or ".join({"setup", "hold"} - checks)))
        for copy in sorted(set(means) - {copy for copy, _ in covered}):
            failures.add("%s: %s has flops in the clock arrivals but no boundary records" % (run, copy))
    for key in sorted(misses):
        found = sorted(misses[key])
        more = " and %d more paths" % (len(found) - 1) if len(found) > 1 else ""
        failures.add(found[0][1] + more)
    for group in groups:
        if not any(key[0] == group["name"] for key in counts):
            failures.add("row '%s' of the budget table matches no port of the flat run" % group["name"])
    return worst, ports, counts


# Constraints and sign-off configuration

SDC_HARNESS = r"""
proc unknown {args} { return "" }
proc get_ports {args} { return [lindex $args end] }
proc get_clocks {args} { return [lindex $args end] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
rename source ::tcl_source
proc source {path} {
    if {[string match /opt/signoff/* $path]} { return }
    uplevel 1 [list ::tcl_source $path]
}
proc record {kind words} {
    set side ""
    set value ""
    set ports ""
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
            -max - -min { set side $word }
            -clock - -reference_pin { incr index }
            -clock_fall - -add_delay - -network_latency_included - -source_latency_included {}
            default {
                if {$value eq ""} { set value $word } else { set ports $word }
            }
        }
    }
    puts [join [list $kind $side $value [join $ports ,]] "\t"]
}
proc set_input_delay {args} { record input $args }
proc set_output_delay {args} { record output $args }
proc set_max_delay {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} { puts [join [list bound -max 0 [join [lindex $args $from+1] ,]] "\t"] }
}
"""


def sdc_delays(path, mode, period):
    """The input and output delays that the constraints set in one mode with the main clock at the
    given period, as (kind, side, ns, patterns)."""
    if not os.path.isfile(path):
        raise CheckError("no constraints %s" % path)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(SDC_HARNESS + "\nsource {%s}\n" % os.path.abspath(path))
    environment = dict(os.environ)
    environment.pop("SIGNOFF_MODE", None)
    environment["MAIN_PERIOD_NS"] = "%.4f" % period
    if mode != "flow":
        environment["SIGNOFF_MODE"] = mode
    try:
        result = subprocess.run(["tclsh", handle.name], capture_output=True, text=True, env=environment,
                                cwd=ROOT, timeout=60)
    finally:
        os.remove(handle.name)
    if result.returncode != 0:
        raise CheckError("%s in mode %s: %s" % (path, mode, (result.stderr or result.stdout).strip()[:300]))
    delays = []
    for line in result.stdout.splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise CheckError("%s in mode %s: unparsed delay %s" % (path, mode, line))
        kind, side, value, patterns = fields
        patterns = [pattern for pattern in patterns.split(",") if pattern]
        try:
            value = float(value)
        except ValueError:
            raise CheckError("%s in mode %s: delay '%s' on %s is no number" % (path, mode, value, ",".join(patterns)))
        for both in ("-max", "-min") if not side else (side,):
            delays.append((kind, both, value, patterns))
    return delays


def expected(group, mode, periods, side):
    if side == "-min":
        return group["min_ns"]
    return group["pct"]["func" if mode == "flow" else mode] * periods["func" if mode == "flow" else mode] / 100.0


def report_mismatches(mismatches, failures):
    for (message, _), names in mismatches.items():
        failures.add(message % ", ".join(sorted(set(names))))


def check_sdc(path, groups, ports, periods, failures):
    seen = set()
    mismatches = defaultdict(list)
    for mode in ["flow"] + MODES:
        delays = sdc_delays(path, mode, periods["func"])
        for port, direction in sorted(ports):
            group = group_of(groups, port, failures, seen)
            if group is None:
                continue
            kind = "input" if direction == "in" else "output"
            for side in ("-max", "-min"):
                found = [value for k, s, value, patterns in delays if k == kind and s == side
                         and any(fnmatch.fnmatchcase(port, p) or fnmatch.fnmatchcase(base_name(port), p)
                                 for p in patterns)]
                want = expected(group, mode, periods, side)
                if len(found) != 1:
                    key = "%s, mode %s: %%s %s %d %s %s delays, not one" % (
                        path, mode, "have", len(found), kind, side)
                    mismatches[(key, None)].append(base_name(port))
                elif abs(found[0] - want) > TOLERANCE:
                    key = "%s, mode %s: %%s %s %s %s %.4f ns, but the budget table's row '%s' gives %.4f ns" % (
                        path, mode, "have", kind, side, found[0], group["name"], want)
                    mismatches[(key, None)].append(base_name(port))
    report_mismatches(mismatches, failures)


def entry_names(entry):
    names = entry.get("name", [])
    return [names] if isinstance(names, str) else names


def entry_window(entry, key, period):
    """The -min ceiling and -max floor in ns that an entry sets for inputs or outputs, or None."""
    if key + "_pct" in entry:
        return tuple(value * period / 100.0 for value in entry[key + "_pct"])
    if key + "_ns" in entry:
        return tuple(entry[key + "_ns"])
    return None


def check_toml(path, groups, ports, periods, longest, failures):
    """Sign-off binds the first [[timing.port]] entry that matches a port, so each interface's entry
    must stand before '*', and be at least as tight."""
    if not os.path.isfile(path):
        raise CheckError("no sign-off configuration %s" % path)
    entries = tomllib.load(open(path, "rb")).get("timing", {}).get("port", [])
    seen = set()
    mismatches = defaultdict(list)
    for mode in MODES:
        period = periods[mode]
        matching = [entry for entry in entries if mode in entry.get("modes", MODES)]
        default = [entry for entry in matching if entry_names(entry) == ["*"]]
        if not default:
            failures.add("%s: no [[timing.port]] '*' in mode %s" % (path, mode))
            continue
        for entry in matching:
            names = entry_names(entry)
            if names == ["*"]:
                continue
            if not any(fnmatch.fnmatchcase(port, name) for name in names for port, _ in ports):
                failures.add("%s: [[timing.port]] %s of mode %s matches no port" % (path, names, mode))
            for key in ("input", "output"):
                window, base = entry_window(entry, key, period), entry_window(default[0], key, period)
                if window and base and (window[0] > base[0] + 1e-9 or window[1] < base[1] - 1e-9):
                    failures.add("%s: [[timing.port]] %s of mode %s is looser than '*' for %ss" % (
                        path, names, mode, key))
        for port, direction in sorted(ports):
            group = group_of(groups, port, failures, seen)
            if group is None:
                continue
            key = "input" if direction == "in" else "output"
            entry = next((entry for entry in matching if entry_window(entry, key, period)
                          and any(fnmatch.fnmatchcase(port, name) for name in entry_names(entry))), None)
            window = entry_window(entry, key, period) if entry else None
            want_max = expected(group, mode, periods, "-max")
            want_min = expected(group, mode, periods, "-min")
            # A min in percent moves with the period, while the table's is in ns. Sign-off holds the
            # SDC's min at or below the entry's at every grade, so the entry's share is the table's
            # min at the longest period that the limits allow, and is compared as such.
            if entry and key + "_pct" in entry:
                want_min *= period / longest[mode]
            if window is None or abs(window[1] - want_max) > TOLERANCE or abs(window[0] - want_min) > TOLERANCE:
                message = "%s, mode %s: %%s %s budget %s, but the budget table's row '%s' gives -max %.4f ns " \
                    "and -min %.4f ns" % (path, mode, key,
                                          "missing" if window is None else "-max %.4f ns, -min %.4f ns" % (
                                              window[1], window[0]),
                                          group["name"], want_max, want_min)
                mismatches[(message, None)].append(base_name(port))
    report_mismatches(mismatches, failures)


# Report

def report(groups, worst, counts, failures, out):
    lines = ["%-36s %-9s %9s %9s %9s %9s  %s" % ("interface", "check", "top", "margin", "partition", "margin",
                                              "paths")]
    lines.append("-" * len(lines[0]))
    for group in groups:
        for check in ("setup", "hold"):
            top = worst.get((group["name"], check, "top"))
            partition = worst.get((group["name"], check, "partition"))
            if not top or not partition:
                lines.append("%-36s %-9s %s" % (group["name"], check, "no timed path"))
                continue
            lines.append("%-36s %-9s %9.3f %9.3f %9.3f %9.3f  %d" % (
                group["name"], check, top["delay"], top["margin"], partition["delay"], partition["margin"],
                counts[(group["name"], check)]))
    unconstrained = sum(value for (name, kind), value in counts.items() if kind == "unconstrained")
    bounded = sum(value for (name, kind), value in counts.items() if kind == "bounded")
    lines.append("")
    lines.append("Setup figures are delays from the mean clock arrival of each copy's flops, hold figures the times")
    lines.append("at the pin. Margins are to each side's share; the worst over copies, modes and corners.")
    if unconstrained:
        lines.append("%d records have no path (scan_en in func and such), and are not judged." % unconstrained)
    if bounded:
        lines.append("%d paths start at a top-level pin that the top bounds with set_max_delay, and are not split." % bounded)
    lines.append("")
    lines.append("Result: %s" % ("FAIL, %d findings" % len(failures) if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
        with open(out, "w") as handle:
            json.dump({"worst": {" ".join(key): value for key, value in worst.items()},
                       "failures": list(failures)}, handle, indent=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default=os.path.join(ROOT, "build/flat"),
                        help="flat run with MODE_CORNER/boundary.json and clock_arrival.txt")
    parser.add_argument("--runs", nargs="+", default=RUNS)
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc/spec.rst"))
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/rle_part.sdc"))
    parser.add_argument("--top-sdc", default=os.path.join(ROOT, "constraints/ornans_rle.sdc"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/rle_part.toml"))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/rle_part.limits.toml"),
                        help="the clocks' uncertainties, the shift period and the longest main period")
    parser.add_argument("--period", type=float,
                        help="the main clock's period in ns in mode func; default: the flat run's")
    parser.add_argument("--out", help="JSON of the worst figures")
    args = parser.parse_args()
    failures = Failures()
    try:
        clocks = clock_limits(args.limits)
        longest = {mode: clocks[mode]["period"] for mode in MODES}
        clocks["func"]["period"] = main_period(args, longest["func"])
        periods = {mode: clocks[mode]["period"] for mode in MODES}
        print("%s at %.3f ns in mode func and %.3f ns in mode shift" % (CLOCK, periods["func"], periods["shift"]))
        groups = read_budgets(args.spec)
        bounds = top_bounds(args.top_sdc, periods["func"])
        worst, ports, counts = judge_runs(args, groups, clocks, bounds, failures)
        check_sdc(args.sdc, groups, ports, periods, failures)
        check_toml(args.config, groups, ports, periods, longest, failures)
    except CheckError as error:
        failures.add(str(error))
        print("Result: FAIL, the check could not run")
        return 1
    report(groups, worst, counts, failures, args.out)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
