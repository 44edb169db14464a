#!/usr/bin/env python3
"""Outline, macro and pin plan of one level, derived from its synthesized netlist."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
UTILIZATION = 0.52

# The partition keeps the plan's shape (940 x 1,370 um) and scales it to the measured area.
PARTITION_ASPECT = 1370.0 / 940.0

# Core margin inside the die
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 1 * ROW_HEIGHT

# Keep-out around every macro, for cells, in rows and sites
HALO_X = 24 * SITE_WIDTH
HALO_Y = 3 * ROW_HEIGHT

# Rows between the 512 x 32 record macro and the 512 x 16 one above it, where the run engine sits
ENGINE_ROWS = 30

# Each flop is replaced by its scan twin after the floorplan, so its area is counted here.
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
RECORD_WIDE = "RM_IHPSG13_2P_512x32_c2_bm_bist"
RECORD_NARROW = "RM_IHPSG13_2P_512x16_c2_bm_bist"
FIFO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Top level strips and channels
NORTH_STRIP = 170.0
SOUTH_STRIP = 250.0
CHANNEL = 30.0
TOP_MARGIN = 20.0


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_instances(netlist, module):
    text = open(netlist).read()
    body = re.search(r"^\s*module\s+%s\b(.*?)^\s*endmodule" % re.escape(module), text, re.S | re.M)
    if not body:
        sys.exit("floorplan: module %s not found in %s" % (module, netlist))
    counts = {}
    for master in re.findall(r"^\s*(\\?[A-Za-z_][\w$]*)\s+\\?\S+\s*\(", body.group(1), re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg"):
            continue
        counts[master] = counts.get(master, 0) + 1
    return counts


def netlist_area(counts, sizes):
    cells = macros = scan = 0.0
    macro_count = {}
    for master, count in counts.items():
        if master not in sizes:
            sys.exit("floorplan: no LEF size for master %s" % master)
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13") or master == "rle_part":
            macros += count * width * height
            macro_count[master] = count
            continue
        cells += count * width * height
        if master in SCAN_TWIN:
            twin_width, twin_height = sizes[SCAN_TWIN[master]]
            scan += count * (twin_width * twin_height - width * height)
    return cells, scan, macros, macro_count


def partition_plan(cells, scan, macros, sizes):
    core_area = (cells + scan + macros) / UTILIZATION
    core_width = snap_up(math.sqrt(core_area / PARTITION_ASPECT), SITE_WIDTH)
    core_height = snap_up(core_area / core_width, ROW_HEIGHT)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    die = (0.0, 0.0, round(core[2] + MARGIN_X, 4), round(core[3] + MARGIN_Y, 4))

    bank_width, bank_height = sizes[BANK]
    wide_width, wide_height = sizes[RECORD_WIDE]
    narrow_width, narrow_height = sizes[RECORD_NARROW]

    # Banks in the north corners, pins down to the transposer
    bank_y = round(core[3] - bank_height, 4)
    macros_placed = [
        (BANK, 0, core[0], bank_y, "R0"),
        (BANK, 1, snap(core[2] - bank_width, SITE_WIDTH), bank_y, "R0"),
        # Wide record macro in the south-west corner, mirrored so that its pins face north
        (RECORD_WIDE, 0, core[0], core[1], "MX"),
        # Narrow record macro above its west end, pins down into the engine
        (RECORD_NARROW, 0, core[0],
         snap(core[1] + wide_height + ENGINE_ROWS * ROW_HEIGHT, ROW_HEIGHT), "R0"),
    ]

    # Feed pins over the channel between the banks, records and grants east of the wide record macro
    channel = (core[0] + bank_width + HALO_X, core[2] - bank_width - HALO_X)
    south = (core[0] + wide_width + HALO_X, core[2] - HALO_X)
    south_split = south[0] + 0.78 * (south[1] - south[0])
    pins = [
        ("north", "Metal4", channel[0], channel[1],
         "clk rst_n feed_valid feed_first feed_flush feed_row feed_beat feed_data cfg_gap cfg_map"),
        ("south", "Metal4", south[0], south_split,
         "record_grant record_grant_overflow stop record_valid record_overflow record_level record_data"),
        ("south", "Metal4", south_split, south[1], "scan_en scan_in scan_out"),
    ]
    return die, core, macros_placed, pins


def top_plan(sizes, macro_count, part_width, part_height):
    fifo_width, fifo_height = sizes[FIFO]
    core_width = snap_up(4 * part_width + 3 * CHANNEL, SITE_WIDTH)
    core_height = snap_up(NORTH_STRIP + part_height + SOUTH_STRIP, ROW_HEIGHT)
    margin_x = snap(TOP_MARGIN, SITE_WIDTH)
    margin_y = snap(TOP_MARGIN, ROW_HEIGHT)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, round(core[2] + margin_x, 4), round(core[3] + margin_y, 4))

    # Partitions in a row, each on the row grid, channels no wider than CHANNEL
    part_y = snap_up(core[1] + SOUTH_STRIP, ROW_HEIGHT)
    pitch = part_width + CHANNEL
    macros_placed = []
    for index in range(4):
        x = snap(core[0] + index * pitch, SITE_WIDTH)
        macros_placed.append(("rle_part", index, x, part_y, "R0"))

    # FIFO macros side by side at the south strip's centre, pins up to the arbiter
    centre = (core[0] + core[2]) / 2
    fifo_gap = 4 * HALO_X
    fifo_y = core[1]
    macros_placed.append((FIFO, 0, snap(centre - fifo_gap / 2 - fifo_width, SITE_WIDTH), fifo_y, "R0"))
    macros_placed.append((FIFO, 1, snap(centre + fifo_gap / 2, SITE_WIDTH), fifo_y, "R0"))

    third = core_width / 8
    pins = [
        ("north", "Metal4", centre - third, centre + third, "clk rst_n fail_valid fail_tag fail_data"),
        ("west", "Metal3", core[1] + SOUTH_STRIP + part_height, core[3], "exp_in"),
        ("east", "Metal3", core[1] + SOUTH_STRIP + part_height, core[3], "exp_out"),
        ("south", "Metal4", centre - third / 2, centre + third / 2,
         "rec_clk rec_rst_n link_valid link_ready link_data"),
        ("south", "Metal4", centre + third / 2 + 20, centre + third,
         "scan_en test_mode scan_in scan_out"),
    ]
    return die, core, macros_placed, pins


def write_plan(out_dir, level, die, core, macros_placed, pins, figures):
    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as mk:
        mk.write("# written by flow/floorplan.py from the synthesized netlist\n")
        mk.write("export DIE_AREA = %g %g %g %g\n" % die)
        mk.write("export CORE_AREA = %g %g %g %g\n" % core)
    with open(os.path.join(out_dir, "floorplan.tcl"), "w") as tcl:
        tcl.write("# written by flow/floorplan.py from the synthesized netlist\n")
        tcl.write("set ::floorplan_level %s\n" % level)
        tcl.write("set ::floorplan_halo {%g %g}\n" % (HALO_X, HALO_Y))
        tcl.write("set ::floorplan_macros {\n")
        for master, index, x, y, orient in macros_placed:
            tcl.write("  {%s %d %g %g %s}\n" % (master, index, x, y, orient))
        tcl.write("}\n")
        tcl.write("set ::floorplan_pins {\n")
        for edge, layer, begin, end, ports in pins:
            tcl.write("  {%s %s %g %g {%s}}\n" % (edge, layer, begin, end, ports))
        tcl.write("}\n")
    with open(os.path.join(out_dir, "floorplan.txt"), "w") as txt:
        for key, value in figures:
            txt.write("%s %s\n" % (key, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rle_part", "ornans_rle"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition-plan", help="floorplan.txt of the partition, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    counts = read_instances(args.netlist, args.level)
    cells, scan, macros, macro_count = netlist_area(counts, sizes)

    if args.level == "rle_part":
        die, core, macros_placed, pins = partition_plan(cells, scan, macros, sizes)
        for master, count in ((BANK, 2), (RECORD_WIDE, 1), (RECORD_NARROW, 1)):
            if macro_count.get(master) != count:
                sys.exit("floorplan: expected %d x %s, netlist has %s" % (count, master, macro_count.get(master)))
    else:
        part = dict(line.split() for line in open(args.partition_plan))
        die_width, die_height = float(part["die_width_um"]), float(part["die_height_um"])
        die, core, macros_placed, pins = top_plan(sizes, macro_count, die_width, die_height)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    figures = [
        ("level", args.level),
        ("cell_area_um2", "%.0f" % cells),
        ("scan_area_um2", "%.0f" % scan),
        ("macro_area_um2", "%.0f" % macros),
        ("core_width_um", "%.2f" % (core[2] - core[0])),
        ("core_height_um", "%.2f" % (core[3] - core[1])),
        ("die_width_um", "%.2f" % (die[2] - die[0])),
        ("die_height_um", "%.2f" % (die[3] - die[1])),
        ("utilization_pct", "%.1f" % (100 * (cells + scan + macros) / core_area)),
    ]
    write_plan(args.out, args.level, die, core, macros_placed, pins, figures)
    for key, value in figures:
        print("%s %s" % (key, value))


if __name__ == "__main__":
    main()
