#!/usr/bin/env python3
"""Builds a level's bench in Verilator as sign-off builds it and runs it on chosen cases."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DESCRIPTIONS = {
    "ornans_rle": "design.json",
    "rle_part": "designs/rle_part.json",
}

KIT_SRAMS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CELL_MODELS = ["tests/models/clock_gate_cell.sv"]

VERILATOR_OPTIONS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
    "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--x-initial", "unique", "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
]

FAILURE = re.compile(r"%Error|CHECK FAILED|BENCH FAIL|access check")
RUN_WALL_S = 600


def sram_models(description):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_SRAMS)
    macros = [m for m in description["macros"] if m.startswith("RM_IHPSG13_")]
    return [os.path.join(kit, m + ".v") for m in macros] + [os.path.join(kit, core) for core in SRAM_CORES]


def copy_rtl(out, patches):
    """The RTL under OUT/rtl, with each patch applied there as patch -p1 would in the checkout."""
    shutil.rmtree(os.path.join(out, "rtl"), ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(out, "rtl"))
    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-i", os.path.abspath(patch)],
                                cwd=out, capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            sys.exit("own_bench: %s does not apply: %s" % (patch, result.stderr.strip()))
    return os.path.join(out, "rtl")


def build(description, out, rtl, extra, threads, directed):
    bench = description["bench"]
    if directed:
        bench = {"top": os.path.splitext(os.path.basename(directed))[0], "files": [directed]}
    obj = os.path.join(out, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    os.makedirs(obj)
    rtl_files = [os.path.join(rtl, os.path.basename(f)) for f in description["files"]]
    command = (["verilator"] + VERILATOR_OPTIONS
               + ["--Mdir", obj, "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", bench["top"],
                  "-o", "bench", "-I" + rtl]
               + sram_models(description) + CELL_MODELS + rtl_files + bench["files"] + extra)
    compile_command = ["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(threads),
                       "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    start = time.time()
    for step, argv in (("build", command), ("compile", compile_command)):
        log = os.path.join(out, step + ".log")
        with open(log, "w") as f:
            f.write(" ".join(argv) + "\n")
            f.flush()
            status = subprocess.run(argv, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT).returncode
        if status != 0:
            with open(log) as f:
                print("".join(f.readlines()[-20:]))
            sys.exit("own_bench: %s of %s failed, see %s" % (step, bench["top"], log))
    print("built %s in %.0f s" % (os.path.relpath(os.path.join(obj, "bench"), ROOT), time.time() - start))
    return os.path.join(obj, "bench")


def run_name(plusargs):
    fields = dict(arg[1:].split("=", 1) for arg in plusargs.split() if "=" in arg)
    return fields.get("test", "run") + ("_%s" % fields["seed"] if "seed" in fields else "")


def run(binary, plusargs, period_ns, out):
    name = run_name(plusargs)
    log = os.path.join(out, name + ".log")
    argv = [binary, "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%g" % period_ns]
    start = time.time()
    with open(log, "w") as f:
        f.write(" ".join(argv) + "\n")
        f.flush()
        try:
            status = subprocess.run(argv, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT,
                                    timeout=RUN_WALL_S).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - start
    with open(log) as f:
        text = f.read()
    passed = status == 0 and re.search(r"^BENCH PASS", text, re.M) is not None and "%Error" not in text
    failures = [line for line in text.splitlines()[1:] if FAILURE.search(line)]
    first = failures[0].strip() if failures else "exit %s, no verdict" % status
    return name, passed, seconds, first, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(DESCRIPTIONS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--with", dest="extra", action="append", default=[], help="more sources, such as checkers")
    parser.add_argument("--patch", action="append", default=[], help="patch for a copy of the RTL")
    parser.add_argument("--run", action="append", default=[], help="a run's plusargs, such as '+test=dr1'")
    parser.add_argument("--design-runs", action="store_true", help="the runs of the level's design description")
    parser.add_argument("--bench", metavar="FILE", help="a directed bench in place of the level's own, "
                        "whose module is named after the file")
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="pass only if a run fails and every failing run's log matches REGEX")
    parser.add_argument("--each-fails", action="store_true", help="with --expect-fail, every run must fail")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("FLOW_THREADS", "4")))
    args = parser.parse_args()

    with open(os.path.join(ROOT, DESCRIPTIONS[args.level])) as f:
        description = json.load(f)
    period_ns = next(c["period_ns"] for c in description["clocks"] if c["port"] == "clk")
    runs = (description["bench"]["plusargs"] if args.design_runs else []) + args.run
    if not runs:
        sys.exit("own_bench: no run given")

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    rtl = copy_rtl(out, args.patch) if args.patch else os.path.join(ROOT, "rtl")
    binary = build(description, out, rtl, args.extra, args.threads, args.bench)

    with concurrent.futures.ThreadPoolExecutor(args.threads) as pool:
        results = list(pool.map(lambda plusargs: run(binary, plusargs, period_ns, out), runs))

    for name, passed, seconds, first, log in results:
        print("%-4s %-20s %6.1f s  %s" % ("PASS" if passed else "FAIL", name, seconds, "" if passed else first))
    failing = [r for r in results if not r[1]]
    print("runs: %d of %d pass at clk %g ns (%s)" % (len(results) - len(failing), len(results), period_ns,
                                                     os.path.relpath(out, ROOT)))

    if args.expect_fail is None:
        sys.exit(1 if failing else 0)
    expected = re.compile(args.expect_fail)
    unexpected = [r for r in failing if not any(expected.search(line) for line in open(r[4]))]
    if not failing:
        sys.exit("own_bench: every run passed, but this copy must fail")
    if args.each_fails and len(failing) < len(results):
        sys.exit("own_bench: %s passed, but every run must fail on this copy"
                 % ", ".join(r[0] for r in results if r[1]))
    if unexpected:
        sys.exit("own_bench: %s failed without '%s'" % (", ".join(r[0] for r in unexpected), args.expect_fail))
    print("own_bench: the copy fails as it must, in %s" % ", ".join(r[0] for r in failing))


if __name__ == "__main__":
    main()
