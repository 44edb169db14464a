#!/usr/bin/env python3
"""Macro, pin and region plan of one level inside the outline fixed at RTL freeze."""

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Highest utilization that placement and routing on the fixed outlines were seen to carry, less
# a margin (specification, section RTL freeze)
UTILIZATION = {"rle_part": 0.70, "ornans_rle": 0.60}

# Fixed outlines, from the specification's section RTL freeze
OUTLINE_SECTION = "RTL freeze"
OUTLINE_TABLE = "Fixed outlines"
OUTLINE_HEADER = ["Level", "Width (um)", "Height (um)", "Area (um2)"]
LEVELS = ("rle_part", "ornans_rle")

# Core margin inside the die
MARGIN_X = 10 * SITE_WIDTH
MARGIN_Y = 1 * ROW_HEIGHT

# Keep-out around every macro, for cells, in sites and rows. The top's reaches across half a
# channel, so the 30 um channels between partitions have no rows. Their vertical tracks then all
# serve the nets between the strips: with rows, the cells and the supply vias of a channel took
# half its tracks, and the error records' bus overflowed the one between the middle partitions.
HALO = {
    "rle_part": (24 * SITE_WIDTH, 3 * ROW_HEIGHT),
    "ornans_rle": (32 * SITE_WIDTH, 2 * ROW_HEIGHT),
}
HALO_X, HALO_Y = HALO["rle_part"]
TOP_HALO_X, TOP_HALO_Y = HALO["ornans_rle"]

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

# Scan chains: twelve in each partition, and the top's own five on clk and two on rec_clk above them
PARTITION_CHAINS = 12
TOP_CHAINS = 7

# Top level strips and channels
NORTH_STRIP = 170.0
SOUTH_STRIP = 250.0
CHANNEL = 30.0
TOP_MARGIN = 20.0
FIFO_CHANNEL = 90.0
LANDING_HEIGHT = 40.0
REGION_DENSITY = 0.5


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def parse_figure(text):
    if not re.fullmatch(r"\d{1,3}(,\d{3})*(\.\d+)?", text):
        raise ValueError("%r is not a figure written as 1,406.16" % text)
    return float(text.replace(",", ""))


def read_outlines(spec):
    """Die width and height of each level from the table of the RTL freeze section."""
    def fail(message):
        raise SystemExit("floorplan: %s, section %s: %s" % (spec, OUTLINE_SECTION, message))

    lines = open(spec).read().splitlines()
    underline = re.compile(r"^([=\-~^])\1{2,}$")
    titles = [index for index in range(len(lines) - 1)
              if lines[index].strip() and underline.match(lines[index + 1])
              and len(lines[index + 1]) >= len(lines[index])]
    starts = [index for index in titles if lines[index] == OUTLINE_SECTION]
    if len(starts) != 1:
        fail("%d sections of that name, not 1" % len(starts))
    following = [index for index in titles if index > starts[0]]
    body = lines[starts[0] + 2:following[0] if following else len(lines)]

    directive = ".. list-table:: %s" % OUTLINE_TABLE
    tables = [index for index, line in enumerate(body) if line.strip() == directive]
    if len(tables) != 1:
        fail("%d tables '%s', not 1" % (len(tables), OUTLINE_TABLE))

    # Options, then rows of '* - ' and '  - ' cells, up to the first line that is not indented
    rows = []
    for line in body[tables[0] + 1:]:
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        text = line.strip()
        if text.startswith(":"):
            if rows:
                fail("option inside the table: %s" % text)
            continue
        if text.startswith("* - "):
            rows.append([text[4:].strip()])
        elif text.startswith("- ") and rows:
            rows[-1].append(text[2:].strip())
        else:
            fail("line not understood: %s" % text)
    if not rows or rows[0] != OUTLINE_HEADER:
        fail("the table's header is %s, not %s" % (rows[0] if rows else None, OUTLINE_HEADER))

    outlines = {}
    for row in rows[1:]:
        if len(row) != len(OUTLINE_HEADER):
            fail("row %s has %d cells, not %d" % (row, len(row), len(OUTLINE_HEADER)))
        level = row[0].strip("`")
        if level not in LEVELS:
            fail("unknown level %s" % row[0])
        if level in outlines:
            fail("level %s is given twice" % level)
        try:
            width, height, area = (parse_figure(cell) for cell in row[1:])
        except ValueError as error:
            fail("level %s: %s" % (level, error))
        if abs(width * height - area) > 1.0:
            fail("level %s: %s x %s um is not %s um2" % (level, row[1], row[2], row[3]))
        outlines[level] = (width, height)
    for level in LEVELS:
        if level not in outlines:
            fail("no outline for %s" % level)
    return outlines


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
    instances = []
    for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body.group(1), re.M):
        if master in ("input", "output", "inout", "wire", "assign", "module", "reg", "logic"):
            continue
        instances.append((master, name.lstrip("\\")))
    return instances


def count_masters(instances):
    counts = {}
    for master, _ in instances:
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


def pin_edge_regions(instances, sizes, macros_placed, halo):
    """A region in front of each SRAM's pin edge for the registers of its wrapper."""
    regions = []
    for master, index, x, y, orient in macros_placed:
        if not master.startswith("RM_IHPSG13"):
            continue
        names = sorted(name for m, name in instances if m == master)
        if not names[index].endswith(".u_macro"):
            continue
        wrapper = names[index][:-len(".u_macro")]
        width, height = sizes[master]
        area = sum(sizes[SCAN_TWIN[m]][0] * sizes[SCAN_TWIN[m]][1]
                   for m, name in instances if m in SCAN_TWIN and member_of(name, (wrapper,)))
        depth = snap_up(max(2 * ROW_HEIGHT, area / (REGION_DENSITY * width)), ROW_HEIGHT)
        # Whole rows only, beyond the halo
        if orient == "R0":
            top = math.floor((y - halo[1]) / ROW_HEIGHT + 1e-9) * ROW_HEIGHT
            box = (x, round(top - depth, 4), round(x + width, 4), round(top, 4))
        else:
            bottom = snap_up(y + height + halo[1], ROW_HEIGHT)
            box = (x, round(bottom, 4), round(x + width, 4), round(bottom + depth, 4))
        regions.append(("sram_%s_%s_%d" % (master.split("_")[2], master.split("_")[3], index), box, [(wrapper,)]))
    return regions


def fixed_core(level, outline, margin_x, margin_y):
    width, height = outline
    core = (margin_x, margin_y, round(width - margin_x, 4), round(height - margin_y, 4))
    sites = (core[2] - core[0]) / SITE_WIDTH
    rows = (core[3] - core[1]) / ROW_HEIGHT
    if abs(sites - round(sites)) > 1e-6 or abs(rows - round(rows)) > 1e-6:
        sys.exit("floorplan: the fixed outline of %s, %s, leaves %.3f sites by %.3f rows inside its margins"
                 % (level, size(width, height), sites, rows))
    return (0.0, 0.0, width, height), core


def size(width, height):
    return "{:,.2f} x {:,.2f} um".format(width, height)


def um2(value):
    return "{:,.0f}".format(value)


def partition_plan(outline, cells, scan, macros, sizes, instances):
    die, core = fixed_core("rle_part", outline, MARGIN_X, MARGIN_Y)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    needed = (cells + scan + macros) / UTILIZATION["rle_part"]
    if needed > core_area:
        sys.exit("floorplan: rle_part does not fit its fixed outline. At %.0f%% utilization it needs "
                 "%s um2 of core (%s um2 of cells, %s um2 more for their scan twins, %s um2 of macros), "
                 "and the outline of %s has a core of %s, %s um2."
                 % (100 * UTILIZATION["rle_part"], um2(needed), um2(cells), um2(scan), um2(macros),
                    size(die[2], die[3]), size(core[2] - core[0], core[3] - core[1]), um2(core_area)))
    fit = [("needed_core_um2", "%.0f" % needed), ("core_area_um2", "%.0f" % core_area)]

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
    pin_spans = [
        ("feed_begin_um", channel[0]), ("feed_end_um", channel[1]),
        ("record_begin_um", south[0]), ("record_end_um", south_split),
        ("scan_begin_um", south_split), ("scan_end_um", south[1]),
    ]
    regions = pin_edge_regions(instances, sizes, macros_placed, HALO["rle_part"])
    return die, core, macros_placed, pins, regions, [(key, "%.2f" % value) for key, value in pin_spans] + fit


def member_of(name, spec):
    """A register of the netlist belongs to spec (prefix, or prefix with a bit range)."""
    prefix = spec[0]
    if not name.startswith(prefix):
        return False
    rest = name[len(prefix):]
    if len(spec) == 1:
        return rest == "" or rest[0] in ".[$"
    bit = re.match(r"\[(\d+)\]", rest)
    return bool(bit) and spec[1] <= int(bit.group(1)) <= spec[2]


def region_box(instances, sizes, specs, centre_x, y0, y1, density):
    area = 0.0
    for master, name in instances:
        if master in SCAN_TWIN and any(member_of(name, spec) for spec in specs):
            width, height = sizes[SCAN_TWIN[master]]
            area += width * height
    if area == 0.0:
        sys.exit("floorplan: no register matches %s" % (specs,))
    width = snap_up(max(40.0, area / (density * (y1 - y0))), SITE_WIDTH)
    return (snap(centre_x - width / 2, SITE_WIDTH), y0, snap(centre_x + width / 2, SITE_WIDTH), y1)


def top_plan(outline, cells, scan, sizes, instances, part_width, part_height, part_pins):
    fifo_width, fifo_height = sizes[FIFO]
    die, core = fixed_core("ornans_rle", outline, snap(TOP_MARGIN, SITE_WIDTH), snap(TOP_MARGIN, ROW_HEIGHT))
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    centre = snap((core[0] + core[2]) / 2, SITE_WIDTH)

    # Four partitions in a row with channels of whole sites, and the strips above and below
    channel = math.floor((core_width - 4 * part_width) / 3 / SITE_WIDTH + 1e-6) * SITE_WIDTH
    south_strip = snap_up(SOUTH_STRIP, ROW_HEIGHT)
    north_strip = core_height - south_strip - part_height
    if channel < 0 or north_strip < NORTH_STRIP:
        sys.exit("floorplan: ornans_rle does not fit its fixed outline. Four partitions of %s and the "
                 "strips need a core of at least %s, and the outline of %s has a core of %s."
                 % (size(part_width, part_height), size(4 * part_width, south_strip + part_height + NORTH_STRIP),
                    size(die[2], die[3]), size(core_width, core_height)))
    if channel > CHANNEL:
        sys.exit("floorplan: the fixed outline of ornans_rle leaves channels of %.2f um between the "
                 "partitions, over %.0f um" % (channel, CHANNEL))

    # The top's own cells and the FIFO macros go in the strips
    fifo_area = 2 * fifo_width * fifo_height
    strip_area = core_width * (core_height - part_height)
    needed = (cells + scan + fifo_area) / UTILIZATION["ornans_rle"]
    if needed > strip_area:
        sys.exit("floorplan: ornans_rle does not fit its fixed outline. At %.0f%% utilization its own "
                 "logic needs %s um2 of the strips (%s um2 of cells, %s um2 more for their scan twins, "
                 "%s um2 of FIFO macros), and the outline of %s leaves %s um2 beside the partitions."
                 % (100 * UTILIZATION["ornans_rle"], um2(needed), um2(cells), um2(scan), um2(fifo_area),
                    size(die[2], die[3]), um2(strip_area)))
    fit = [("needed_strip_um2", "%.0f" % needed), ("strip_area_um2", "%.0f" % strip_area),
           ("channel_um", "%.2f" % channel)]

    # Partitions west to east
    part_y = round(core[1] + south_strip, 4)
    part_top = part_y + part_height
    part_x = [round(core[0] + index * (part_width + channel), 4) for index in range(4)]
    macros_placed = [("rle_part", index, part_x[index], part_y, "R0") for index in range(4)]

    # FIFO macros at the south strip's centre, mirrored so that their pins face the arbiter,
    # with the link pins between them
    fifo_gap = snap(FIFO_CHANNEL, SITE_WIDTH)
    fifo_west = snap(centre - fifo_gap / 2 - fifo_width, SITE_WIDTH)
    fifo_east = snap(centre + fifo_gap / 2, SITE_WIDTH)
    macros_placed.append((FIFO, 0, fifo_west, core[1], "MX"))
    macros_placed.append((FIFO, 1, fifo_east, core[1], "MX"))

    # Register regions: pass-through stations at a quarter and three quarters of the width,
    # ingress and main reset synchronizer at the centre and a feed station over each
    # partition's feed pins in the north strip; the record side's reset synchronizers between
    # the FIFO macros, landing registers under each partition's record pins and the arbiter
    # above the FIFO in the south strip
    wrapper_regions = pin_edge_regions(instances, sizes, macros_placed, HALO["ornans_rle"])
    north = (part_top + 2 * TOP_HALO_Y, core[3] - ROW_HEIGHT)
    landing = (part_y - TOP_HALO_Y - LANDING_HEIGHT, part_y - TOP_HALO_Y)
    arbiter = (max(box[3] for _, box, _ in wrapper_regions), landing[0] - ROW_HEIGHT)
    feed_centre = (part_pins["feed_begin_um"] + part_pins["feed_end_um"]) / 2
    record_centre = (part_pins["record_begin_um"] + part_pins["record_end_um"]) / 2
    regions = [
        ("exp_station_a", die[2] / 4, north, [("u_exp_station_a",)]),
        ("exp_station_b", 3 * die[2] / 4, north, [("u_exp_station_b",)]),
        ("ingress", centre, north, [("u_fail_ingress",), ("u_reset_main",)]),
        ("resets", centre, (core[1] + TOP_HALO_Y, core[1] + fifo_height),
         [("u_reset_record",), ("u_reset_main_por",), ("u_reset_record_por",)]),
    ]
    for index in range(4):
        regions.append(("feed_station%d" % index, part_x[index] + feed_centre, north,
                        [("u_feed_station%d" % index,)]))
    for index in range(4):
        regions.append(("landing%d" % index, part_x[index] + record_centre, landing, [
            ("u_record_arbiter.landing_data_q", 62 * index, 62 * index + 61),
            ("u_record_arbiter.landing_level_q", 5 * index, 5 * index + 4),
            ("u_record_arbiter.landing_valid_q", index, index),
            ("u_record_arbiter.landing_overflow_q", index, index),
        ]))
    # The FIFO's write side and the read pointer's synchronizer join the arbiter, on clk
    regions.append(("arbiter", centre, arbiter, [("u_record_arbiter",), ("u_record_fifo.u_write",),
                                                 ("u_record_fifo.u_sync_read_gray",)]))
    placed_regions = wrapper_regions
    # Regions hold whole rows: check_placement fails on a region edge in the middle of a row
    for name, centre_x, (y0, y1), specs in regions:
        box = region_box(instances, sizes, specs, centre_x, snap(y0, ROW_HEIGHT), snap(y1, ROW_HEIGHT),
                         REGION_DENSITY)
        placed_regions.append((name, box, specs))

    # The read side on rec_clk, with the write pointer's synchronizer, west of the west FIFO macro,
    # from the macro's foot up to the rows of the read registers at the macros' pin edge. Unheld,
    # the placer drew it up the channel between the middle partitions, whose vertical tracks then
    # overflowed. Level with the macro alone, it drew the read data down over the macro on
    # TopMetal1, the only vertical layer there.
    read_specs = [("u_record_fifo.u_read",), ("u_record_fifo.u_sync_write_gray",)]
    read_rows = (snap(core[1] + TOP_HALO_Y, ROW_HEIGHT), arbiter[0])
    box = region_box(instances, sizes, read_specs, 0.0, read_rows[0], read_rows[1], REGION_DENSITY)
    east = snap(fifo_west - TOP_HALO_X, SITE_WIDTH)
    read_west = round(east - (box[2] - box[0]), 4)
    placed_regions.append(("fifo_read", (read_west, box[1], east, box[3]), read_specs))

    # Pins: fail stream, clock, reset and test mode at the north centre, the pass-through bus on
    # the north strip's height, the link under the read side and east of partition 0's scan pins,
    # record clock and reset between the FIFO macros, each partition's scan ports under its own
    # scan pins, the top's chains and scan enable east of the FIFO
    span = core_width / 8
    pins = [
        ("north", "Metal4", centre - span, centre + span, "clk rst_n test_mode fail_valid fail_tag fail_data"),
        ("west", "Metal3", north[0], north[1], "exp_in"),
        ("east", "Metal3", north[0], north[1], "exp_out"),
        ("south", "Metal4", max(read_west, part_x[0] + part_pins["scan_end_um"] + TOP_HALO_X), east,
         "link_valid link_ready link_data"),
        ("south", "Metal4", fifo_west + fifo_width + TOP_HALO_X, fifo_east - TOP_HALO_X, "rec_clk rec_rst_n"),
    ]
    for index in range(4):
        low = PARTITION_CHAINS * index
        high = low + PARTITION_CHAINS - 1
        pins.append(("south", "Metal4", part_x[index] + part_pins["scan_begin_um"],
                     part_x[index] + part_pins["scan_end_um"],
                     "scan_in[%d:%d] scan_out[%d:%d]" % (low, high, low, high)))
    own_low = 4 * PARTITION_CHAINS
    own_high = own_low + TOP_CHAINS - 1
    pins.append(("south", "Metal4", fifo_east + fifo_width + 4 * TOP_HALO_X, fifo_east + fifo_width + 4 * TOP_HALO_X + 60,
                 "scan_en scan_in[%d:%d] scan_out[%d:%d]" % (own_low, own_high, own_low, own_high)))
    return die, core, macros_placed, pins, placed_regions, fit


def write_plan(out_dir, level, die, core, macros_placed, pins, regions, figures):
    os.makedirs(out_dir, exist_ok=True)
    mk = "# written by flow/floorplan.py from the synthesized netlist\n"
    mk += "export DIE_AREA = %g %g %g %g\n" % die
    mk += "export CORE_AREA = %g %g %g %g\n" % core
    mk += "export MACRO_PLACE_HALO = %g %g\n" % HALO[level]

    tcl = "# written by flow/floorplan.py from the synthesized netlist\n"
    tcl += "set ::floorplan_level %s\n" % level
    tcl += "set ::floorplan_halo {%g %g}\n" % HALO[level]
    tcl += "set ::floorplan_macros {\n"
    for master, index, x, y, orient in macros_placed:
        tcl += "  {%s %d %g %g %s}\n" % (master, index, x, y, orient)
    tcl += "}\n"
    tcl += "set ::floorplan_pins {\n"
    for edge, layer, begin, end, ports in pins:
        tcl += "  {%s %s %g %g {%s}}\n" % (edge, layer, begin, end, ports)
    tcl += "}\n"
    tcl += "set ::floorplan_regions {\n"
    for name, box, specs in regions:
        members = " ".join("{%s}" % " ".join(str(v) for v in spec) for spec in specs)
        tcl += "  {%s {%g %g %g %g} {%s}}\n" % ((name,) + tuple(box) + (members,))
    tcl += "}\n"

    # The flow reruns from the floorplan when floorplan.tcl is newer, so an unchanged plan keeps
    # its file and time. The other two are written every time, since make tracks floorplan.mk.
    def unchanged(name, text):
        path = os.path.join(out_dir, name)
        return os.path.exists(path) and open(path).read() == text

    if not (unchanged("floorplan.tcl", tcl) and unchanged("floorplan.mk", mk)):
        with open(os.path.join(out_dir, "floorplan.tcl"), "w") as out:
            out.write(tcl)
    with open(os.path.join(out_dir, "floorplan.mk"), "w") as out:
        out.write(mk)
    with open(os.path.join(out_dir, "floorplan.txt"), "w") as out:
        out.write("".join("%s %s\n" % (key, value) for key, value in figures))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rle_part", "ornans_rle"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spec", required=True, help="the specification, whose RTL freeze section fixes the outlines")
    parser.add_argument("--partition-plan", help="floorplan.txt of the partition, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outlines = read_outlines(args.spec)
    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, args.level)
    cells, scan, macros, macro_count = netlist_area(count_masters(instances), sizes)

    if args.level == "rle_part":
        expected = ((BANK, 2), (RECORD_WIDE, 1), (RECORD_NARROW, 1))
    else:
        expected = (("rle_part", 4), (FIFO, 2))
    for master, count in expected:
        if macro_count.get(master) != count:
            sys.exit("floorplan: expected %d x %s, netlist has %s" % (count, master, macro_count.get(master)))

    if args.level == "rle_part":
        die, core, macros_placed, pins, regions, plan_figures = partition_plan(
            outlines["rle_part"], cells, scan, macros, sizes, instances)
    else:
        # The partition's abstract and its plan must both have the fixed partition outline
        part = dict(line.split() for line in open(args.partition_plan))
        part_width, part_height = outlines["rle_part"]
        for name, width, height in (("abstract", sizes["rle_part"][0], sizes["rle_part"][1]),
                                    ("plan", float(part["die_width_um"]), float(part["die_height_um"]))):
            if abs(width - part_width) > 0.001 or abs(height - part_height) > 0.001:
                sys.exit("floorplan: the partition's %s is %s, its fixed outline %s"
                         % (name, size(width, height), size(part_width, part_height)))
        part_pins = {key: float(value) for key, value in part.items() if key.endswith("_begin_um") or key.endswith("_end_um")}
        die, core, macros_placed, pins, regions, plan_figures = top_plan(
            outlines["ornans_rle"], cells, scan, sizes, instances, part_width, part_height, part_pins)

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
    ] + plan_figures
    write_plan(args.out, args.level, die, core, macros_placed, pins, regions, figures)
    for key, value in figures:
        print("%s %s" % (key, value))


if __name__ == "__main__":
    main()
