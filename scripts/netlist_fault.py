#!/usr/bin/env python3
"""Writes a copy of a gate netlist with one planted fault, for the checks' failing runs."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}


def instances(text):
    """Each instance statement as (start, end, cell, name, connections)."""
    position = 0
    for statement in text.split(";"):
        end = position + len(statement)
        body = statement.split("endmodule")[-1]
        offset = end - len(body)
        match = STATEMENT.match(body)
        if match and match.group(2) not in KEYWORDS and not match.group(2).startswith("."):
            name = match.group(3).strip().lstrip("\\")
            connections = dict(CONNECTION.findall(match.group(4)))
            yield offset + len(match.group(1)), end, match.group(2), name, connections
        position = end + 1


def find(text, name):
    """The instance of that name, given with or without the register's suffix ($_DFF_P_ and the like)."""
    name = name.replace("\\", "")
    found = [item for item in instances(text) if name in (item[3], re.sub(r"\$_[A-Z]+_[A-Z0-9]+_$", "", item[3]))]
    if len(found) != 1:
        sys.exit("netlist_fault: %d instances named %s" % (len(found), name))
    return found[0]


def statement(cell, name, connections):
    pins = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in connections.items())
    return "%s \\%s  (%s)" % (cell, name, pins)


def replace(text, item, new):
    start, end = item[0], item[1]
    return text[:start] + new + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    actions = parser.add_mutually_exclusive_group(required=True)
    actions.add_argument("--buffer", metavar="INSTANCE", help="replace a flop by a buffer from D to Q")
    actions.add_argument("--cut", nargs=2, metavar=("INSTANCE", "PIN"), help="leave a pin open")
    actions.add_argument("--swap", nargs=3, metavar=("PIN", "INSTANCE", "OTHER"), help="swap the nets on a pin")
    actions.add_argument("--delay", nargs=3, metavar=("INSTANCE", "PIN", "CLOCK"),
                         help="put an extra flop on CLOCK in front of a pin")
    args = parser.parse_args()
    text = open(args.netlist).read()

    if args.buffer:
        item = find(text, args.buffer)
        connections = item[4]
        text = replace(text, item, statement("sg13g2_buf_1", item[3], {"A": connections["D"], "X": connections["Q"]}))
        print("netlist_fault: %s is now a buffer from %s to %s" % (item[3], connections["D"], connections["Q"]))
    elif args.cut:
        item = find(text, args.cut[0])
        connections = dict(item[4])
        old = connections[args.cut[1]]
        connections[args.cut[1]] = ""
        text = replace(text, item, statement(item[2], item[3], connections))
        print("netlist_fault: pin %s of %s taken off %s" % (args.cut[1], item[3], old))
    elif args.swap:
        pin = args.swap[0]
        first, second = find(text, args.swap[1]), find(text, args.swap[2])
        if first[0] > second[0]:
            first, second = second, first
        first_connections, second_connections = dict(first[4]), dict(second[4])
        first_connections[pin], second_connections[pin] = second_connections[pin], first_connections[pin]
        text = replace(text, second, statement(second[2], second[3], second_connections))
        text = replace(text, first, statement(first[2], first[3], first_connections))
        print("netlist_fault: pin %s of %s and %s swapped" % (pin, first[3], second[3]))
    else:
        item = find(text, args.delay[0])
        connections = dict(item[4])
        pin = args.delay[1]
        delayed = "\\fault_delay_%s " % pin
        flop = statement("sg13g2_dfrbpq_1", "fault_delay_flop", {
            "D": connections[pin], "Q": delayed, "CLK": args.delay[2], "RESET_B": "1'b1"})
        connections[pin] = delayed
        text = replace(text, item, statement(item[2], item[3], connections) + ";\n " + flop)
        print("netlist_fault: a flop on %s now drives pin %s of %s" % (args.delay[2], pin, item[3]))

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
