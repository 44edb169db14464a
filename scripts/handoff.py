#!/usr/bin/env python3
"""Hand-off views of both levels: constraints by mode, the views gathered into one folder per level,
and a manifest of their sources and checksums."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

from flat_timing import MACROS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")

TOP = "ornans_rle"
PARTITION = "rle_part"
LEVELS = (PARTITION, TOP)
MODES = ("func", "shift")


# Corners: the flow's short name, the SRAMs' view, and the RC corner of the parasitics. The SRAMs
# have no view at -40 C, and their -55 C view stands in at the fast corner.
CORNERS = {
    "slow_1p08V_125C": {"short": "slow", "sram": "slow_1p08V_125C", "rc": "max"},
    "typ_1p20V_25C": {"short": "typ", "sram": "typ_1p20V_25C", "rc": "nom"},
    "fast_1p32V_m40C": {"short": "fast", "sram": "fast_1p32V_m55C", "rc": "min"},
}

def views(level, variant="base"):
    """A level's views: name in the hand-off folder, the file it is copied from, what it is, and
    how it is known to be fresh: "run" for files that the hand-off's own steps write every time,
    "layout" for the SPEFs, which make extracts again only when the final DEF is newer, and None
    for the flow's final GDS."""
    results = flow_results(level, variant)
    found = [
        ("%s.gds" % level, os.path.join(results, "6_final.gds"), "GDS", None),
        ("%s.lef" % level, os.path.join(results, level + ".lef"), "LEF", "run"),
        ("%s.v" % level, os.path.join(results, "6_final_routed.v"), "netlist without physical cells", "run"),
        ("%s_physical.v" % level, os.path.join(results, "6_final_physical.v"),
         "netlist with physical cells and supply pins", "run"),
    ]
    for corner in CORNERS:
        found.append(("%s_%s.lib" % (level, corner), os.path.join(results, "%s_%s.lib" % (level, corner)),
                      "Liberty, %s" % corner, "run"))
    for corner, names in CORNERS.items():
        found.append(("%s_%s_rc.spef" % (level, names["rc"]), os.path.join(results, "6_final_%s.spef" % corner),
                      "SPEF, %s RC" % names["rc"], "layout"))
    for mode in MODES:
        found.append(("%s_%s.sdc" % (level, mode), None, "SDC, mode %s" % mode, "run"))
    return found


def flow_results(level, variant="base"):
    return os.path.join(ROOT, "build/flow", level, "results/ihp-sg13g2", level, variant)


# The partition is release 1.2's in every release, and the top's variant and sign-off folder
# are options.
def level_variant(args, level):
    return args.top_variant if level == TOP else "base"


def signoff_folder(args, level):
    return args.top_signoff if level == TOP else os.path.join("build/signoff", level)


def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
    return pdk, flow


def kit_liberty(level, corner):
    """The kit's Liberty that a level's netlist needs at one corner: cells and its own SRAMs."""
    pdk, flow = kit_paths()
    files = [flow + "/lib/sg13g2_stdcell_%s.lib" % corner]
    files += [pdk + "/sg13g2_sram/lib/%s_%s.lib" % (macro, CORNERS[corner]["sram"]) for macro in MACROS[level]]
    return files


def kit_lefs(level):
    pdk, flow = kit_paths()
    return ([flow + "/lef/sg13g2_tech.lef", flow + "/lef/sg13g2_stdcell.lef"]
            + [pdk + "/sg13g2_sram/lef/%s.lef" % macro for macro in MACROS[level]])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run(command, environment, log, timeout=1800):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return "timeout after %d s" % timeout


# Sign-off state of the layouts

def signoff_state(folder):
    """Verdict of a level's last whole sign-off in its folder, and the inputs it read that have
    changed since."""
    report = os.path.join(ROOT, folder, "report.json")
    if not os.path.isfile(report):
        return {"report": os.path.relpath(report, ROOT), "verdict": None, "changed": ["no sign-off report"]}
    record = json.load(open(report))
    changed = []
    for path, digest in sorted(record.get("inputs", {}).items()):
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            changed.append(path + " (missing)")
        elif sha256(full) != digest:
            changed.append(path)
    return {"report": os.path.relpath(report, ROOT), "verdict": record.get("verdict"),
            "partial": bool(record.get("not_run")), "changed": changed}


def signed_off(state):
    return state["verdict"] == "PASS" and not state["partial"] and not state["changed"]


def layout_run(level, variant):
    """The last layout run of a level at its variant's stage, from the table of runs: final for
    the flow's own layout, eco for an ECO on it."""
    stage = "final" if variant == "base" else "eco"
    last = None
    with open(os.path.join(ROOT, "runs/runs.csv")) as handle:
        for row in csv.DictReader(handle):
            if row["level"] == level and row["stage"] == stage:
                last = row["run"]
    return last


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                             capture_output=True, text=True).stdout.strip()
    return head, bool(changes)


def command_signed(args):
    status = 0
    for level in args.levels:
        state = signoff_state(signoff_folder(args, level))
        if signed_off(state):
            print("%s: signed off (%s says PASS, no input changed since)" % (level, state["report"]))
            continue
        print("%s: NOT signed off as it stands: %s says %s%s" % (
            level, state["report"], state["verdict"], ", partial" if state.get("partial") else ""))
        for path in state["changed"]:
            print("  changed since: %s" % path)
        status = 1
    if status and args.unsigned:
        print("going on without sign-off (HANDOFF_UNSIGNED): the manifest records it")
        status = 0
    return status


# Constraints by mode

def command_sdc(args):
    status = 0
    for level in args.levels:
        out = os.path.join(args.out, level)
        logs = os.path.join(args.out, "logs", level)
        os.makedirs(out, exist_ok=True)
        os.makedirs(logs, exist_ok=True)
        liberty = kit_liberty(level, "slow_1p08V_125C")
        if level == TOP:
            liberty.append(os.path.join(flow_results(PARTITION), "%s_slow_1p08V_125C.lib" % PARTITION))
        results = flow_results(level, level_variant(args, level))
        inputs = liberty + [os.path.join(results, "6_final_routed.v"),
                            os.path.join(results, "6_final_slow_1p08V_125C.spef"),
                            os.path.join(ROOT, "constraints/%s.sdc" % level)]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            print("FAIL: %s constraints: no file %s" % (level, ", ".join(missing)))
            status = 1
            continue
        for mode in MODES:
            sdc = os.path.join(out, "%s_%s.sdc" % (level, mode))
            environment = dict(os.environ, HANDOFF_LIBERTY=" ".join(liberty), HANDOFF_NETLIST=inputs[-3],
                               HANDOFF_TOP=level, HANDOFF_SPEF=inputs[-2], HANDOFF_CONSTRAINTS=inputs[-1],
                               HANDOFF_SDC=sdc, SIGNOFF_MODE=mode, MAIN_PERIOD_NS=args.period)
            environment.pop("PORT_DRIVERS", None)
            log = os.path.join(logs, "sdc_%s.log" % mode)
            result = run([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit",
                          os.path.join(SCRIPTS, "handoff_sdc.tcl")], environment, log)
            if result != 0 or "handoff_sdc: wrote" not in open(log).read() or not os.path.isfile(sdc):
                print("FAIL: %s constraints of mode %s (%s), see %s" % (level, mode, result, log))
                status = 1
                continue
            print("%s: constraints of mode %s in %s" % (level, mode, os.path.relpath(sdc, ROOT)))
    return status


# Views and manifest

def command_collect(args):
    head, dirty = commit()
    manifest = {
        "design": TOP,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC"),
        "commit": head + ("+changes" if dirty else ""),
        "main_period_ns": float(args.period),
        "levels": {},
        "files": [],
    }
    failures = []
    since = os.path.getmtime(args.since) if args.since else None
    for level in args.levels:
        variant = level_variant(args, level)
        results = flow_results(level, variant)
        state = signoff_state(signoff_folder(args, level))
        run_name = dict(pair.split("=", 1) for pair in args.run or []).get(level) or layout_run(level, variant)
        manifest["levels"][level] = {
            "run": run_name,
            "variant": variant,
            "signoff_report": state["report"],
            "signoff_verdict": state["verdict"],
            "signed_off": signed_off(state),
            "changed_since_signoff": state["changed"],
            "layout": os.path.relpath(os.path.join(results, "6_final.def"), ROOT),
        }
        out = os.path.join(args.out, level)
        os.makedirs(out, exist_ok=True)
        layout = os.path.join(results, "6_final.def")
        for name, source, what, fresh in views(level, variant):
            target = os.path.join(out, name)
            if source is not None:
                if not os.path.isfile(source):
                    failures.append("%s: no %s (%s)" % (level, what, os.path.relpath(source, ROOT)))
                    continue
                if fresh == "run" and since is not None and os.path.getmtime(source) < since:
                    failures.append("%s: %s (%s) was not written by this run"
                                    % (level, what, os.path.relpath(source, ROOT)))
                    continue
                if fresh == "layout" and (not os.path.isfile(layout)
                                          or os.path.getmtime(source) < os.path.getmtime(layout)):
                    failures.append("%s: %s (%s) is older than the layout %s"
                                    % (level, what, os.path.relpath(source, ROOT), os.path.relpath(layout, ROOT)))
                    continue
                shutil.copyfile(source, target)
                source = os.path.relpath(source, ROOT)
            else:
                source = "constraints/%s.sdc" % level
            if not os.path.isfile(target):
                failures.append("%s: no %s (%s)" % (level, what, os.path.relpath(target, ROOT)))
                continue
            manifest["files"].append({"file": "%s/%s" % (level, name), "level": level, "view": what,
                                      "source": source, "commit": manifest["commit"], "run": run_name,
                                      "bytes": os.path.getsize(target), "sha256": sha256(target)})
    with open(os.path.join(args.out, "manifest.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    for level, record in manifest["levels"].items():
        print("%s: run %s, sign-off %s%s" % (level, record["run"], record["signoff_verdict"],
                                             "" if record["signed_off"] else ", changed since: "
                                             + ", ".join(record["changed_since_signoff"])))
    print("%d files in %s" % (len(manifest["files"]), os.path.relpath(os.path.join(args.out, "manifest.json"), ROOT)))
    # make handoff writes the partition's views again after its first look at sign-off, and the
    # top's sign-off read them, so each level is judged again on the files as they stand.
    if not args.unsigned:
        failures += ["%s is not signed off as its views stand, changed since: %s"
                     % (level, ", ".join(record["changed_since_signoff"]))
                     for level, record in manifest["levels"].items() if not record["signed_off"]]
    for message in failures:
        print("FAIL: " + message)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=["signed", "sdc", "collect"])
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--out", default=os.path.join(ROOT, "build/handoff"))
    parser.add_argument("--run", action="append", metavar="LEVEL=RUN",
                        help="the layout run of a level; default: its last final run in runs/runs.csv")
    parser.add_argument("--since", help="collect: a file older than this one, the GDS aside, is stale")
    parser.add_argument("--unsigned", action="store_true", help="go on from layouts not signed off as they stand")
    parser.add_argument("--top-variant", default="base", help="the flow variant of the top's layout")
    parser.add_argument("--top-signoff", default="build/signoff/" + TOP,
                        help="the folder of the top's sign-off report, from the project's root")
    parser.add_argument("--period", help="sdc, collect: the main clock's period in ns, given to the constraints "
                        "as MAIN_PERIOD_NS and recorded in the manifest")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"))
    args = parser.parse_args()
    if args.command != "signed" and not re.fullmatch(r"\d+(\.\d+)?", args.period or ""):
        parser.error("%s needs --period NS" % args.command)
    args.out = os.path.abspath(args.out)
    return {"signed": command_signed, "sdc": command_sdc, "collect": command_collect}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
