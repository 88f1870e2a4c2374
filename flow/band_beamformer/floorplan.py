import argparse
import json
import math
import re
import sys
from pathlib import Path

from openroad import Design, Tech

# ROLES
# Each SRAM is found by its master and placed by the part it plays in the data flow.
MACRO_ROLES = {
    "RM_IHPSG13_1P_64x64_c2_bm_bist": "shading",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "element",
    "RM_IHPSG13_1P_256x32_c2_bm_bist": "kernel",
}

# The macros' pins lie on their bottom edge in R0, so R0 faces them south and MX north.
# The kernel table sits in the north-east corner, so that the south edge west of the
# core's east end is free for the configuration pins.
ORIENTATION = {"shading": "MX", "element": "R0", "kernel": "R0"}

# OUTLINE
UTILIZATION = 0.62          # cells and macros over the core
ASPECT = 2.0                # core width over height
GROWTH = 1.08               # clock tree, port buffers, diodes and repair over the logic with scan flops
MIN_DIE_AREA = 1.0e6        # um2, the lower bound of the partition's die area goal

# The chip integrates the block's outline and pins, which follow from the partition's. The
# core is therefore held at the integrated 2,929 sites by 185 rows (die 1,415.52 x 706.86 um),
# and a netlist must fit it within a point of the planned utilization.
HELD_CORE = (2929, 185)
HELD_UTILIZATION = UTILIZATION + 0.01
SCAN_FLOPS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}

# Placement keep-out on the macro sides that face the core and carry no pins
KEEPOUT = 10.0

# Placement grid of the kit's core site
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# PINS
PIN_PITCH = 4.8
HORIZONTAL_PIN_LAYER = "Metal3"
VERTICAL_PIN_LAYER = "Metal2"
SIDE_PATTERNS = [
    ("west", r"smp_.*"),
    ("east", r"beam_.*"),
    ("south", r"scan_in\[.*|scan_en|rst_n|clk|run|cfg_.*|scan_out\[.*"),
]
# Order along the south edge, from west to east
SOUTH_ORDER = [r"scan_in\[", r"scan_en", r"rst_n", r"clk$", r"run", r"cfg_valid", r"cfg_write",
               r"cfg_addr", r"cfg_wdata", r"cfg_ready", r"cfg_rvalid", r"cfg_rdata", r"scan_out\["]


def parse_args():
    parser = argparse.ArgumentParser(description="Places the partition's SRAMs and pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--outline", required=True, type=Path, help="folder for floorplan.mk and outline.json")
    parser.add_argument("--macros", required=True, type=Path, help="Tcl file for the macro step")
    parser.add_argument("--pins", required=True, type=Path, help="Tcl file of pin placements")
    return parser.parse_args(sys.argv[1:])


def bit_key(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def spread(names, start, pitch):
    return [(name, start + index * pitch) for index, name in enumerate(names)]


def main():
    args = parse_args()

    tech = Tech()
    for lef in args.lef:
        tech.readLef(lef)
    design = Design(tech)
    design.readVerilog(args.netlist)
    design.link(args.top)
    block = design.getBlock()

    # MACROS
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            role = MACRO_ROLES.get(master.getName())
            if role is None or role in macros:
                sys.exit(f"error: no place planned for {inst.getName()} ({master.getName()})")
            macros[role] = (inst.getName(), master.getWidth() / 1000.0, master.getHeight() / 1000.0)
    missing = set(MACRO_ROLES.values()) - set(macros)
    if missing:
        sys.exit(f"error: the netlist has no {' '.join(sorted(missing))} SRAM")

    # OUTLINE
    # The core holds the synthesized cells with scan flops, what layout adds, and the
    # macros at the planned utilization, in rows and sites of the kit's core site.
    def area(master):
        return master.getWidth() * master.getHeight() / 1e6
    masters = {master.getName(): master for lib in tech.getDB().getLibs() for master in lib.getMasters()}
    cell_area = 0.0
    scan_area = 0.0
    macro_area = 0.0
    registers = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area(master)
            continue
        cell_area += area(master)
        if master.getName() in SCAN_FLOPS:
            registers += 1
            scan_area += area(masters[SCAN_FLOPS[master.getName()]]) - area(master)
    expected_area = (cell_area + scan_area) * GROWTH + macro_area
    # The die area goal sets a floor under the outline, so a netlist that needs less than
    # that at the planned utilization gets a slightly emptier core instead of a die that
    # misses the goal.
    edge_x, edge_y = 10 * SITE_WIDTH, ROW_HEIGHT
    core_area = expected_area / UTILIZATION
    while True:
        rows = round(math.sqrt(core_area / ASPECT) / ROW_HEIGHT)
        sites = math.ceil(core_area / (rows * ROW_HEIGHT) / SITE_WIDTH)
        if (sites * SITE_WIDTH + 2 * edge_x) * (rows * ROW_HEIGHT + 2 * edge_y) >= MIN_DIE_AREA:
            break
        core_area *= 1.001
    derived = (sites, rows)
    sites, rows = HELD_CORE
    if expected_area / (sites * SITE_WIDTH * rows * ROW_HEIGHT) > HELD_UTILIZATION:
        sys.exit(f"error: the netlist needs {derived[0]} sites by {derived[1]} rows, more than the held core holds")
    core = [edge_x, edge_y, round(edge_x + sites * SITE_WIDTH, 3), round(edge_y + rows * ROW_HEIGHT, 3)]
    die = [0.0, 0.0, round(core[2] + edge_x, 3), round(core[3] + edge_y, 3)]
    outline = {
        "cells": len(block.getInsts()), "registers": registers, "cell_area": round(cell_area),
        "scan_area": round(scan_area), "macro_area": round(macro_area), "expected_area": round(expected_area),
        "sites": sites, "rows": rows, "derived_sites": derived[0], "derived_rows": derived[1], "core": core, "die": die,
        "core_um2": round((core[2] - core[0]) * (core[3] - core[1])),
        "aspect": round((core[2] - core[0]) / (core[3] - core[1]), 3),
        "planned_utilization": round(expected_area / ((core[2] - core[0]) * (core[3] - core[1])), 3),
    }
    args.outline.mkdir(parents=True, exist_ok=True)
    (args.outline / "outline.json").write_text(json.dumps(outline, indent=1) + "\n")
    (args.outline / "floorplan.mk").write_text(
        "export DIE_AREA = {} {} {} {}\nexport CORE_AREA = {} {} {} {}\n".format(*die, *core))
    print("cells {cells}, {registers} registers, {cell_area} um2 of cells, {scan_area} um2 more as scan flops, "
          "{macro_area} um2 of macros, {expected_area} um2 expected".format(**outline))
    print("core {} sites by {} rows (derived {} by {}), {:.2f} x {:.2f} um ({:.3f}:1), die {:.2f} x {:.2f} um, "
          "utilization {:.1%}".format(sites, rows, *derived, core[2] - core[0], core[3] - core[1], outline["aspect"], die[2], die[3],
        outline["planned_utilization"]))

    core_x0, core_y0, core_x1, core_y1 = core
    _, shading_width, shading_height = macros["shading"]
    _, element_width, element_height = macros["element"]
    _, kernel_width, kernel_height = macros["kernel"]

    # The macros go exactly on the site and row grid, flush with the core edges.
    # Their pins share no pitch with the tracks, so no place aligns them all.
    element_y = core_y0 + int((core_y1 - element_height - core_y0) / ROW_HEIGHT) * ROW_HEIGHT
    kernel_y = core_y0 + int((core_y1 - kernel_height - core_y0) / ROW_HEIGHT) * ROW_HEIGHT
    shading_x = core_x0
    element_x = core_x0
    kernel_x = core_x0 + int((core_x1 - kernel_width - core_x0) / SITE_WIDTH) * SITE_WIDTH
    places = {
        "shading": (shading_x, core_y0),
        "element": (element_x, element_y),
        "kernel": (kernel_x, kernel_y),
    }
    if element_x + element_width + 2 * KEEPOUT >= kernel_x:
        sys.exit("error: the element buffer and kernel table leave no gap on the north edge")

    lines = ["# MACROS"]
    for role, (x, y) in places.items():
        name = macros[role][0]
        lines.append(f"place_macro -macro_name {{{name}}} -location {{{x:.3f} {y:.3f}}} "
                     f"-orientation {ORIENTATION[role]} -exact")

    # Keep-outs on the core-facing sides without pins: east of the shading table,
    # east of the element buffer, west of the kernel table.
    keepouts = [
        (shading_x + shading_width, core_y0, shading_x + shading_width + KEEPOUT, core_y0 + shading_height),
        (element_x + element_width, element_y, element_x + element_width + KEEPOUT, core_y1),
        (kernel_x - KEEPOUT, kernel_y, kernel_x, core_y1),
    ]
    lines.append("")
    lines.append("# KEEP-OUTS")
    lines.append("set block [ord::get_db_block]")
    lines.append("set dbu [[ord::get_db_tech] getDbUnitsPerMicron]")
    for x0, y0, x1, y1 in keepouts:
        box = " ".join(f"[expr {{round({value:.3f} * $dbu)}}]" for value in (x0, y0, x1, y1))
        lines.append(f"odb::dbBlockage_create $block {box}")
    args.macros.parent.mkdir(parents=True, exist_ok=True)
    args.macros.write_text("\n".join(lines) + "\n")

    # PINS
    sides = {"west": [], "east": [], "south": []}
    for bterm in block.getBTerms():
        name = bterm.getName()
        for side, pattern in SIDE_PATTERNS:
            if re.fullmatch(pattern, name):
                sides[side].append(name)
                break
        else:
            sys.exit(f"error: no side planned for port {name}")

    # Samples enter just above the shading table, beams leave at the same height on the east edge.
    west = sorted(sides["west"], key=lambda name: (name != "smp_valid", bit_key(name)))
    east = sorted(sides["east"], key=lambda name: (name != "beam_valid", bit_key(name)))
    south = sorted(sides["south"], key=lambda name: (
        [bool(re.match(pattern, name)) for pattern in SOUTH_ORDER].index(True), bit_key(name)))

    # The south pins are centred on the edge east of the shading table.
    gap_x0 = shading_x + shading_width + KEEPOUT
    gap_x1 = core_x1
    south_start = (gap_x0 + gap_x1) / 2 - (len(south) - 1) * PIN_PITCH / 2
    south_start = core_x0 + round((south_start - core_x0) / SITE_WIDTH) * SITE_WIDTH
    if south_start < gap_x0:
        sys.exit("error: the south pins do not fit east of the shading table")
    placed = []
    placed += [(name, HORIZONTAL_PIN_LAYER, die[0], y)
               for name, y in spread(west, core_y0 + shading_height + 2 * KEEPOUT, PIN_PITCH)]
    placed += [(name, HORIZONTAL_PIN_LAYER, die[2], y)
               for name, y in spread(east, core_y0 + shading_height + 2 * KEEPOUT, PIN_PITCH)]
    placed += [(name, VERTICAL_PIN_LAYER, x, die[1]) for name, x in spread(south, south_start, PIN_PITCH)]

    lines = ["# PINS"]
    for name, layer, x, y in placed:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    args.pins.write_text("\n".join(lines) + "\n")
    print(f"placed {len(places)} macros and {len(placed)} pins")


if __name__ == "__main__":
    main()
