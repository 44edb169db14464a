#!/usr/bin/env python3
"""Copy a flat gate netlist, turning the named output ports of its top into plain wires.

eqcheck compares a netlist whose scan outputs the reference lacks; the copy keeps the
logic behind those ports and only takes them off the port list.
"""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py TOP NETLIST COPY [PORT ..]")
    top, source, copy, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("drop_ports: module %s not found in %s" % (top, source))
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("drop_ports: %s has no port %s" % (top, ", ".join(sorted(missing))))
    kept = ", ".join(name for name in names if name not in ports)
    body = text[header.end():]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit("drop_ports: no output declaration of %s in %s" % (port, source))
    with open(copy, "w") as out:
        out.write(text[:header.start()] + "module %s(%s);" % (top, kept) + body)


main()
