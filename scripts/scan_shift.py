#!/usr/bin/env python3
"""Scan shift check of a gate netlist: traces every chain, writes the bench's stimulus, and judges
the simulated response against the chain lengths."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from count_flops import kit_liberty  # noqa: E402

SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
PATTERN_EXTRA = 8


def read_report(path, offset=0):
    """Chain lengths from the flow's chain report, by port index."""
    lengths = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise ValueError("%s: cannot read '%s'" % (path, line.strip()[:80]))
        if len(fields) - 4 != int(fields[3]):
            raise ValueError("%s: chain %s lists %d flops and counts %s" % (path, fields[1], len(fields) - 4, fields[3]))
        lengths[int(fields[1]) + offset] = int(fields[3])
    if not lengths:
        raise ValueError("%s: no chains" % path)
    return lengths


def scan_loads(design, net):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found = []
    stack = [(net, 0)]
    seen = {net}
    while stack:
        net, inversions = stack.pop()
        for number, pin in design.loads.get(net, []):
            if number is None:
                if pin.startswith(SCAN_OUT + "["):
                    found.append((None, pin, inversions))
                continue
            instance = design.instances[number]
            cell = instance.cell
            if cell.kind == "flop" and pin in cell.scan_in_pins:
                found.append((number, pin, inversions))
            elif cell.kind in ("buffer", "inverter"):
                output = instance.pins.get(cell.outputs()[0])
                if output is not None and output not in seen:
                    seen.add(output)
                    stack.append((output, inversions + (cell.kind == "inverter")))
    return found


def trace_chain(design, index):
    """Flops from scan_in[index] to scan_out[index] along the scan inputs."""
    net = design.ports["%s[%d]" % (SCAN_IN, index)][1]
    flops = []
    inversions = 0
    seen = set()
    while True:
        loads = scan_loads(design, net)
        where = "net %s after %d flops" % (design.net_name(net), len(flops))
        if not loads:
            return flops, inversions, "the chain stops at %s" % where
        if len(loads) > 1:
            return flops, inversions, "the chain forks at %s into %s" % (where, ", ".join(
                pin if number is None else "%s.%s" % (design.instances[number].name, pin)
                for number, pin, _ in loads[:4]))
        number, pin, flipped = loads[0]
        inversions += flipped
        if number is None:
            if pin != "%s[%d]" % (SCAN_OUT, index):
                return flops, inversions, "the chain leaves at %s" % pin
            return flops, inversions, None
        if number in seen:
            return flops, inversions, "the chain runs in a loop at %s" % design.instances[number].name
        seen.add(number)
        instance = design.instances[number]
        cell = instance.cell
        flops.append(instance.name)
        output = next((output for output in cell.outputs()
                       if output in instance.pins and output not in cell.inverted_outputs), None)
        if output is None:
            return flops, inversions, "%s has no output net" % instance.name
        net = instance.pins[output]


def pattern(index, length):
    """A sequence that starts with 1 and differs from chain to chain, so that swaps show."""
    state = (0x5A5A + 7919 * index) & 0xFFFF or 1
    bits = [1]
    while len(bits) < length:
        bit = ((state >> 0) ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


def prepare(args):
    design = gate_netlist.load(args.netlists, args.top, args.liberty or kit_liberty())
    chains = sorted(int(re.search(r"\[(\d+)\]", name).group(1)) for name in design.ports
                    if re.fullmatch(SCAN_IN + r"\[\d+\]", name))
    if not chains:
        raise ValueError("%s has no %s ports" % (args.top, SCAN_IN))
    reported = {}
    for item in args.report:
        path, _, offsets = item.partition("@")
        for offset in (offsets.split(",") if offsets else ["0"]):
            for index, length in read_report(path, int(offset)).items():
                if index in reported:
                    raise ValueError("chain %d is in two reports" % index)
                reported[index] = length

    rows = []
    for index in chains:
        flops, inversions, problem = trace_chain(design, index)
        if problem is None and inversions % 2:
            problem = "the chain inverts"
        rows.append({"chain": index, "report": reported.get(index), "traced": len(flops),
                     "first": flops[0] if flops else "", "last": flops[-1] if flops else "", "problem": problem})
    for index in sorted(set(reported) - set(chains)):
        rows.append({"chain": index, "report": reported[index], "traced": 0, "first": "", "last": "",
                     "problem": "the report names a chain with no port"})

    # zeros through every chain, then each chain's pattern, then zeros until the longest has left
    longest = max(max(row["traced"], row["report"] or 0) for row in rows)
    start = longest + PATTERN_EXTRA
    patterns = {}
    for row in rows:
        length = row["report"] if row["report"] is not None else row["traced"]
        row["expected"] = length
        patterns[row["chain"]] = pattern(row["chain"], length + PATTERN_EXTRA)
    cycles = start + 2 * (longest + PATTERN_EXTRA) + 1
    width = max(chains) + 1
    with open(os.path.join(args.out, "stimulus.txt"), "w") as stimulus:
        for cycle in range(cycles):
            bits = ["0"] * width
            for index in chains:
                offset = cycle - start
                if 0 <= offset < len(patterns[index]):
                    bits[width - 1 - index] = str(patterns[index][offset])
            stimulus.write("".join(bits) + "\n")
    json.dump({"netlists": args.netlists, "width": width, "start": start, "cycles": cycles, "chains": rows,
               "patterns": {str(index): "".join(map(str, bits)) for index, bits in patterns.items()}},
              open(os.path.join(args.out, "chains.json"), "w"), indent=1)
    open(os.path.join(args.out, "cycles"), "w").write("%d\n" % cycles)
    print("scan_shift: %d chains traced, %d cycles of stimulus in %s" % (len(rows), cycles, args.out))
    return 0


def check(args):
    plan = json.load(open(os.path.join(args.out, "chains.json")))
    lines = [line.strip() for line in open(os.path.join(args.out, "response.txt")) if line.strip()]
    width, start = plan["width"], plan["start"]
    if len(lines) != plan["cycles"]:
        print("scan_shift: the response has %d cycles of %d" % (len(lines), plan["cycles"]))
        return 1
    if any(len(line) != width for line in lines):
        print("scan_shift: a response line is not %d bits wide" % width)
        return 1

    failures = 0
    print("Scan shift with scan_en = 1: each chain's pattern (length + %d bits) from scan_in[k] to scan_out[k]" % PATTERN_EXTRA)
    print("%-6s %-7s %-7s %-10s %-8s %s" % ("chain", "report", "traced", "simulated", "result", "first and last flop, or the fault"))
    for row in sorted(plan["chains"], key=lambda row: row["chain"]):
        index = row["chain"]
        expected = row["expected"]
        bits = plan["patterns"][str(index)]
        column = [line[width - 1 - index] for line in lines] if index < width else []
        simulated = next((cycle - start for cycle in range(start, len(column)) if column[cycle] == "1"), None)
        misses = []
        if row["problem"]:
            misses.append(row["problem"])
        if row["report"] is not None and row["traced"] != row["report"]:
            misses.append("%d flops traced, %d reported" % (row["traced"], row["report"]))
        wrong = 0
        first_wrong = None
        for cycle in range(expected, len(column)):
            offset = cycle - start - expected
            want = bits[offset] if 0 <= offset < len(bits) else "0"
            if column[cycle] != want:
                wrong += 1
                if first_wrong is None:
                    first_wrong = (cycle, column[cycle], want)
        if not column:
            misses.append("no scan_out column")
        elif wrong:
            cycle, got, want = first_wrong
            misses.append("%d of %d cycles wrong, first at cycle %d (%s for %s)" % (
                wrong, len(column) - expected, cycle, got, want))
        if simulated != expected:
            misses.append("pattern out after %s shifts" % ("no" if simulated is None else simulated))
        failures += bool(misses)
        print("%-6d %-7s %-7d %-10s %-8s %s" % (
            index, "-" if row["report"] is None else row["report"], row["traced"],
            "-" if simulated is None else simulated, "miss" if misses else "ok",
            "; ".join(misses) if misses else "%s .. %s" % (row["first"], row["last"])))
    print("scan_shift: %d of %d chains shift their pattern through exactly their length" % (
        len(plan["chains"]) - failures, len(plan["chains"])))
    print("scan_shift: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare", help="trace the chains and write the stimulus")
    first.add_argument("netlists", nargs="+")
    first.add_argument("--top", required=True)
    first.add_argument("--report", action="append", default=[],
                       help="the flow's chain report, as PATH or PATH@OFFSET,OFFSET for a partition's chains at the top")
    first.add_argument("--liberty", action="append")
    first.add_argument("--out", required=True)
    second = commands.add_parser("check", help="judge the simulated response")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else check(args)
    except (gate_netlist.NetlistError, OSError, ValueError) as error:
        print("scan_shift: %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
