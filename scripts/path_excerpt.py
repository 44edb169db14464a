#!/usr/bin/env python3
"""The first path of a timing report whose header holds a text, with its clock tree stages counted instead of listed."""

import re
import sys

CLOCK_STAGE = re.compile(r"clkbuf_|clkload|u_cell/GCLK|__f_")


def paths(report):
    found = []
    current = []
    for line in open(report).read().split("\n"):
        if line.startswith("Startpoint:") and current:
            found.append(current)
            current = []
        current.append(line)
    if current:
        found.append(current)
    return found


def condense(path):
    kept = []
    stages = 0
    for line in path:
        if CLOCK_STAGE.search(line) and "(sg13g2_" in line:
            stages += 1
            continue
        if stages:
            kept.append("    ... %d clock tree stages" % stages)
            stages = 0
        if line.strip():
            kept.append(line.rstrip())
    return kept


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: path_excerpt.py REPORT TEXT")
    report, text = sys.argv[1:]
    for path in paths(report):
        if text in "\n".join(path[:4]):
            print("\n".join("    " + line for line in condense(path)))
            return
    sys.exit("path_excerpt: no path in %s with '%s' in its header" % (report, text))


if __name__ == "__main__":
    main()
