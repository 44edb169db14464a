#!/usr/bin/env python3
"""Summarize a flat cell report of gatesyn (report_cell_usage -flat): all cells, and logic cells."""
import re
import sys

BUFFERS = re.compile(r"^sg13g2_(buf_\d+|tiehi|tielo)$")


def main():
    total = logic = registers = macros = 0
    for line in open(sys.argv[1]):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[2] in ("cells", "ports", "bits"):
            continue
        count, cell = int(fields[0]), fields[2]
        if not cell.startswith("sg13g2_"):
            macros += count
            continue
        total += count
        if "dfrbp" in cell:
            registers += count
        if not BUFFERS.match(cell):
            logic += count
    if total == 0:
        sys.exit("cell_counts: no cells in %s" % sys.argv[1])
    print("cells %d  logic %d  flip-flops %d  macros and boxes %d" % (total, logic, registers, macros))


main()
