import argparse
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
ORIENTATION = {"shading": "MX", "element": "R0", "kernel": "MX"}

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
    parser.add_argument("--die", required=True, help="x0 y0 x1 y1 in um")
    parser.add_argument("--core", required=True, help="x0 y0 x1 y1 in um")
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
    die = [float(value) for value in args.die.split()]
    core = [float(value) for value in args.core.split()]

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

    core_x0, core_y0, core_x1, core_y1 = core
    _, shading_width, shading_height = macros["shading"]
    _, element_width, element_height = macros["element"]
    _, kernel_width, kernel_height = macros["kernel"]

    # The macros go exactly on the site and row grid, flush with the core edges.
    # Their pins share no pitch with the tracks, so no place aligns them all.
    element_y = core_y0 + int((core_y1 - element_height - core_y0) / ROW_HEIGHT) * ROW_HEIGHT
    shading_x = core_x0
    element_x = core_x0
    kernel_x = core_x0 + int((core_x1 - kernel_width - core_x0) / SITE_WIDTH) * SITE_WIDTH
    places = {
        "shading": (shading_x, core_y0),
        "element": (element_x, element_y),
        "kernel": (kernel_x, core_y0),
    }
    if shading_x + shading_width + 2 * KEEPOUT >= kernel_x:
        sys.exit("error: the shading and kernel tables leave no gap on the south edge")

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
        (kernel_x - KEEPOUT, core_y0, kernel_x, core_y0 + kernel_height),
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

    # Samples enter just above the shading table, beams leave just above the kernel table.
    west = sorted(sides["west"], key=lambda name: (name != "smp_valid", bit_key(name)))
    east = sorted(sides["east"], key=lambda name: (name != "beam_valid", bit_key(name)))
    south = sorted(sides["south"], key=lambda name: (
        [bool(re.match(pattern, name)) for pattern in SOUTH_ORDER].index(True), bit_key(name)))

    gap_x0 = shading_x + shading_width + KEEPOUT
    gap_x1 = kernel_x - KEEPOUT
    south_start = (gap_x0 + gap_x1) / 2 - (len(south) - 1) * PIN_PITCH / 2
    if south_start < gap_x0:
        sys.exit("error: the south pins do not fit between the tables")
    placed = []
    placed += [(name, HORIZONTAL_PIN_LAYER, die[0], y)
               for name, y in spread(west, core_y0 + shading_height + 2 * KEEPOUT, PIN_PITCH)]
    placed += [(name, HORIZONTAL_PIN_LAYER, die[2], y)
               for name, y in spread(east, core_y0 + kernel_height + 2 * KEEPOUT, PIN_PITCH)]
    placed += [(name, VERTICAL_PIN_LAYER, x, die[1]) for name, x in spread(south, south_start, PIN_PITCH)]

    lines = ["# PINS"]
    for name, layer, x, y in placed:
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-force_to_die_boundary")
    args.pins.write_text("\n".join(lines) + "\n")
    print(f"placed {len(places)} macros and {len(placed)} pins")


if __name__ == "__main__":
    main()
