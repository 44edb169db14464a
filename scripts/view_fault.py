#!/usr/bin/env python3
"""Damaged copies of hand-off views, for the runs of the hand-off check that must fail."""

import argparse
import os
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def scale_arc(lines, pin, factor):
    """Scales the delay tables (cell_rise and cell_fall) of every timing group of one pin."""
    start = 'pin("%s")' % pin
    out = []
    depth = None
    in_table = False
    scaled = 0
    for line in lines:
        if depth is None and line.strip().startswith(start):
            depth = 0
        if depth is not None:
            if re.match(r"\s*cell_(rise|fall)\s*\(", line):
                in_table = True
            if in_table and "values" in line or in_table and line.lstrip().startswith('"'):
                head, mark, rest = line.partition('"')
                line = head + mark + NUMBER.sub(lambda match: "%.5f" % (float(match.group()) * factor), rest)
                scaled += 1
            if in_table and "}" in line:
                in_table = False
            depth += line.count("{") - line.count("}")
            if depth <= 0 and "}" in line:
                depth = None
        out.append(line)
    if not scaled:
        raise SystemExit("view_fault: no delay table of pin %s" % pin)
    return out


def remove_net(lines, net):
    """Removes the parasitics of one net, found by its name or through the name map."""
    names = {net}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and fields[1] == net:
            names.add(fields[0])
    out = []
    skipping = False
    removed = 0
    for line in lines:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "*D_NET" and fields[1] in names:
            skipping = True
            removed += 1
        if not skipping:
            out.append(line)
        elif fields and fields[0] == "*END":
            skipping = False
    if not removed:
        raise SystemExit("view_fault: no net %s" % net)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["liberty", "spef"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", help="liberty: the pin whose arcs are scaled")
    parser.add_argument("--scale", type=float, default=1.2, help="liberty: the factor")
    parser.add_argument("--net", help="spef: the net removed")
    args = parser.parse_args()
    lines = open(args.source).readlines()
    if args.kind == "liberty":
        lines = scale_arc(lines, args.pin, args.scale)
    else:
        lines = remove_net(lines, args.net)
    # The target may be a hard link to the source, so it is replaced, never written through.
    if os.path.lexists(args.target):
        os.remove(args.target)
    with open(args.target, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
