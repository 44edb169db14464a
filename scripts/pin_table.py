#!/usr/bin/env python3
"""Pin and supply tables of the top's routed DEF, written into the integration notes."""

import argparse
import csv
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "ornans_rle"
BEGIN = ".. begin pin tables (make pin-table)"
END = ".. end pin tables"
EDGES = ("north", "west", "east", "south")

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)")
RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class TableError(Exception):
    pass


def read_def(path):
    """Die, units and pins (name, direction, use, absolute shapes in um) of a DEF."""
    if not os.path.isfile(path):
        raise TableError("no DEF %s" % path)
    text = open(path).read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;\s*\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise TableError("%s lacks DESIGN, UNITS, DIEAREA or a PINS section" % path)
    if design.group(1) != TOP:
        raise TableError("%s holds design %s, not %s" % (path, design.group(1), TOP))
    scale = float(units.group(1))
    box = tuple(int(value) / scale for value in die.groups())

    pins = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        start = PIN_START.match(entry)
        placed = PLACED.search(entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        rects = RECT.findall(entry)
        if not (start and placed and direction and rects):
            raise TableError("unparsed pin in %s: %s" % (path, " ".join(entry.split())[:100]))
        x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
        if orient != "N":
            raise TableError("pin %s has orientation %s, which this script does not turn" % (start.group(1), orient))
        shapes = [(layer, (x + int(x0)) / scale, (y + int(y0)) / scale, (x + int(x1)) / scale, (y + int(y1)) / scale)
                  for layer, x0, y0, x1, y1 in rects]
        pins.append({"name": start.group(1), "direction": direction.group(1),
                     "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != int(section.group(1)):
        raise TableError("%s announces %s pins and lists %d" % (path, section.group(1), len(pins)))
    return box, pins


def edge_of(box, shape):
    _, x0, y0, x1, y1 = shape
    touching = [edge for edge, hit in (("north", y1 >= box[3]), ("south", y0 <= box[1]),
                                       ("west", x0 <= box[0]), ("east", x1 >= box[2])) if hit]
    if len(touching) != 1:
        raise TableError("a pin shape at (%.2f %.2f) touches %s" % (x0, y0, " and ".join(touching) or "no edge"))
    return touching[0]


def signal_groups(box, pins):
    """Runs of pins along each edge with one bus name and layer, west to east or south to north."""
    placed = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise TableError("signal pin %s has %d shapes" % (pin["name"], len(pin["shapes"])))
        shape = pin["shapes"][0]
        edge = edge_of(box, shape)
        layer, x0, y0, x1, y1 = shape
        along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin["name"])
        bus, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        size = (round(x1 - x0, 3), round(y1 - y0, 3))
        placed[edge].append((along, bus, bit, layer, pin["direction"], size))

    groups = {edge: [] for edge in EDGES}
    for edge in EDGES:
        for along, bus, bit, layer, direction, size in sorted(placed[edge]):
            runs = groups[edge]
            if runs and runs[-1]["bus"] == bus and runs[-1]["layer"] == layer and bit is not None:
                runs[-1]["pins"].append((along, bit))
            else:
                runs.append({"bus": bus, "layer": layer, "direction": direction, "size": size,
                             "pins": [(along, bit)]})
    return groups


def bits_text(bus, pins):
    first, last = pins[0][1], pins[-1][1]
    if first is None:
        return "``%s``" % bus
    if len(pins) == 1:
        return "``%s[%d]``" % (bus, first)
    step = 1 if last > first else -1
    if [bit for _, bit in pins] != list(range(first, last + step, step)):
        return "``%s``, %d bits out of order" % (bus, len(pins))
    return "``%s[%d]`` to ``[%d]``" % (bus, first, last)


def pitch_text(positions):
    if len(positions) < 2:
        return ""
    gaps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    mean = (positions[-1] - positions[0]) / (len(positions) - 1)
    if max(gaps) - min(gaps) < 0.001:
        return "%.2f" % gaps[0]
    return "%.2f to %.2f (%.3f mean)" % (min(gaps), max(gaps), mean)


def um(value):
    return "{:,.2f}".format(value)


def signal_tables(box, groups):
    lines = []
    axis = {"north": "x", "south": "x", "west": "y", "east": "y"}
    for edge in EDGES:
        if not groups[edge]:
            continue
        lines += [".. list-table:: %s edge (%s in um)" % (edge.capitalize(), axis[edge]),
                  "   :header-rows: 1",
                  "   :widths: 34 10 10 14 14 18",
                  "",
                  "   * - Pins, first to last",
                  "     - Direction",
                  "     - Layer",
                  "     - First",
                  "     - Last",
                  "     - Pitch"]
        for group in groups[edge]:
            positions = [along for along, _ in group["pins"]]
            lines += ["   * - %s" % bits_text(group["bus"], group["pins"]),
                      "     - %s" % group["direction"].lower(),
                      "     - %s" % group["layer"],
                      "     - %s" % um(positions[0]),
                      "     - %s" % (um(positions[-1]) if len(positions) > 1 else ""),
                      "     - %s" % pitch_text(positions)]
        lines.append("")
    sizes = sorted({(group["layer"], group["size"]) for edge in EDGES for group in groups[edge]})
    text = ", ".join("%.2f x %.2f um on %s" % (size[0], size[1], layer) for layer, size in sizes)
    lines += textwrap.wrap("Each signal pin is one rectangle at the die edge (width x height: %s)." % text, 99)
    lines.append("")
    return lines


def supply_table(box, pins):
    lines = [".. list-table:: Supply pins",
             "   :header-rows: 1",
             "   :widths: 10 12 14 10 14 14 12 14",
             "",
             "   * - Net",
             "     - Layer",
             "     - Straps",
             "     - Width",
             "     - First centre",
             "     - Last centre",
             "     - Pitch",
             "     - End shapes"]
    found = False
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        found = True
        straps = {}
        ends = set()
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if x0 <= box[0] and x1 >= box[2]:
                straps[(layer, "horizontal", round((y0 + y1) / 2, 3))] = round(y1 - y0, 3)
            elif y0 <= box[1] and y1 >= box[3]:
                straps[(layer, "vertical", round((x0 + x1) / 2, 3))] = round(x1 - x0, 3)
            else:
                edge = edge_of(box, (layer, x0, y0, x1, y1))
                ends.add((layer, round(x1 - x0, 3), round(y1 - y0, 3), edge))
        if not straps:
            raise TableError("supply pin %s has no shape across the die" % pin["name"])
        kinds = {(layer, way) for layer, way, _ in straps}
        widths = set(straps.values())
        if len(kinds) != 1 or len(widths) != 1:
            raise TableError("supply pin %s has straps of several layers, directions or widths" % pin["name"])
        layer, way = kinds.pop()
        centres = sorted(centre for _, _, centre in straps)
        axis = "y" if way == "horizontal" else "x"
        end_sizes = sorted({(width, height) for _, width, height, _ in ends})
        end_edges = [edge for edge in EDGES if edge in {edge for _, _, _, edge in ends}]
        end_text = ""
        if end_sizes:
            end_text = "%s at the %s edges" % (", ".join("%.2f x %.2f um" % size for size in end_sizes),
                                              " and ".join(end_edges))
        lines += ["   * - ``%s``" % pin["name"],
                  "     - %s" % layer,
                  "     - %d, %s, across the die" % (len(centres), way),
                  "     - %.2f um" % widths.pop(),
                  "     - %s = %s" % (axis, um(centres[0])),
                  "     - %s = %s" % (axis, um(centres[-1])),
                  "     - %s" % pitch_text(centres),
                  "     - %s" % (end_text or "none")]
    if not found:
        raise TableError("no supply pins in the DEF")
    return lines + [""]


def last_final_run():
    with open(os.path.join(ROOT, "runs/runs.csv")) as handle:
        runs = [row["run"] for row in csv.DictReader(handle) if row["level"] == TOP and row["stage"] == "final"]
    if not runs:
        raise TableError("runs/runs.csv has no final run of %s" % TOP)
    return runs[-1]


def splice(path, block):
    text = open(path).read().split("\n")
    begins = [index for index, line in enumerate(text) if line.strip() == BEGIN]
    ends = [index for index, line in enumerate(text) if line.strip() == END]
    if len(begins) != 1 or len(ends) != 1 or ends[0] < begins[0]:
        raise TableError("%s needs exactly one '%s' line and one '%s' line after it" % (path, BEGIN, END))
    text[begins[0] + 1:ends[0]] = [""] + block
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--run", help="the layout run of that DEF; default: the last final run of the top in runs/runs.csv")
    parser.add_argument("--into", help="write the tables between the markers of this document, not to stdout")
    args = parser.parse_args()
    try:
        run = args.run or last_final_run()
        box, pins = read_def(args.def_path)
        block = textwrap.wrap("These tables are written by ``make pin-table`` (``scripts/pin_table.py``) from the "
                              "PINS section of the top's final DEF of run %s, and are not edited by hand. Positions "
                              "are pin centres from the die's south-west corner, x along the north and south edges "
                              "and y along the west and east edges, with the block in R0." % run, 99) + [""]
        block += signal_tables(box, signal_groups(box, pins))
        block += supply_table(box, pins)
    except (TableError, OSError, KeyError) as error:
        print("pin_table: %s" % error, file=sys.stderr)
        return 1
    block = [line.rstrip() for line in block]
    if args.into:
        try:
            splice(args.into, block)
        except (TableError, OSError) as error:
            print("pin_table: %s" % error, file=sys.stderr)
            return 1
        print("pin_table: %d pins of run %s written into %s" % (len(pins), run, args.into))
    else:
        print("\n".join(block))
    return 0


if __name__ == "__main__":
    sys.exit(main())
