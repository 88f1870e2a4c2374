#!/usr/bin/env python3

import argparse
import csv
import os
import re
import shutil
import sys
from pathlib import Path

# CELL RULES
# The kit marks no cell for clocks. Its clock cells are taken as the buffers and
# inverters of drive 2 and up, and its two clock gates.
CLOCK_CELLS = [
    "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
    "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16",
    "sg13g2_slgcp_1", "sg13g2_lgcp_1",
]
CLOCK_TREE_BUFFERS = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
HOLD_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
INPUT_PORT_BUFFER = "sg13g2_buf_2"
OUTPUT_PORT_BUFFER = "sg13g2_buf_4"

# Clock gates stay where the RTL instantiates them and are never added by a tool.
# Tristate drivers and the signal holder have no use in a synchronous core, and
# dfrbp_2 is barred as in the stock platform because of its pin access.
DONT_USE = [
    "sg13g2_lgcp_1", "sg13g2_slgcp_1", "sg13g2_sighold", "sg13g2_dfrbp_2",
    "sg13g2_ebufn_*", "sg13g2_einvn_*", "sg13g2_antennanp",
]
FILL_CELLS = ["sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"]

MACROS = [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
]
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
}

# LAYER RC
# The kit's extraction rules are nominal. The slow and fast corners are timed
# with 12% more and 12% less wire capacitance, so the flow estimates them so too.
CAPACITANCE_SCALE = {"slow": 1.12, "fast": 0.88, "typ": 1.0}

# ROUTING
# Tracks on the placement site grid: 0.48 um across, 0.42 um along the rows.
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TRACK_PITCH_X = 0.48
TRACK_PITCH_Y = 0.42
LAYER_ADJUSTMENT = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}


def parse_args():
    parser = argparse.ArgumentParser(description="Writes the tightened run-time platform.")
    parser.add_argument("--out", required=True, type=Path, help="platform folder to write")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"), type=Path)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"), type=Path)
    parser.add_argument("--layer-rc", type=Path, default=Path(__file__).with_name("layer_rc.csv"))
    parser.add_argument("--stage-hook", action="append", default=[], type=Path,
                        help="Tcl file that every flow stage sources after its constraints")
    return parser.parse_args()


def liberty_cells(path):
    cells = []
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cells.append(match.group(1))
    return cells


def weakest_of_each_function(cells):
    """The lowest drive of each cell family, named as stem_drive."""
    families = {}
    for cell in cells:
        match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", cell)
        if match:
            families.setdefault(match.group(1), []).append(int(match.group(2)))
    return sorted(f"{stem}_{min(drives)}" for stem, drives in families.items())


def read_layer_rc(path):
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            table.setdefault(row["level"], {})[row["layer"]] = (row["resistance_kohm_per_um"],
                                                                 row["capacitance_pf_per_um"])
    for level, values in table.items():
        missing = [layer for layer in SIGNAL_LAYERS if layer not in values]
        if missing:
            sys.exit(f"error: {path} has no {level} values for {' '.join(missing)}")
    if "partition" not in table:
        sys.exit(f"error: {path} has no partition values")
    return table


def link(target, name):
    if not target.exists():
        sys.exit(f"error: {target} is missing from the kit")
    if name.is_symlink() or name.exists():
        name.unlink()
    name.symlink_to(target.resolve())


def write(path, text):
    path.write_text(text)
    print(f"wrote {path}")


def main():
    args = parse_args()
    kit = args.pdk_root / "ihp-sg13g2" / "libs.ref"
    stock = args.flow_home / "platforms" / "ihp-sg13g2"
    out = args.out.resolve()
    for folder in ("lef", "lib", "gds", "cdl", "cells"):
        (out / folder).mkdir(parents=True, exist_ok=True)

    # KIT VIEWS
    stdcell = kit / "sg13g2_stdcell"
    sram = kit / "sg13g2_sram"
    link(stdcell / "lef" / "sg13g2_tech.lef", out / "lef" / "sg13g2_tech.lef")
    link(stdcell / "lef" / "sg13g2_stdcell.lef", out / "lef" / "sg13g2_stdcell.lef")
    link(stdcell / "gds" / "sg13g2_stdcell.gds", out / "gds" / "sg13g2_stdcell.gds")
    link(stdcell / "cdl" / "sg13g2_stdcell.cdl", out / "cdl" / "sg13g2_stdcell.cdl")
    for corner, (cell_suffix, _) in CORNERS.items():
        link(stdcell / "lib" / f"sg13g2_stdcell_{cell_suffix}.lib",
             out / "lib" / f"sg13g2_stdcell_{cell_suffix}.lib")
    for macro in MACROS:
        link(sram / "lef" / f"{macro}.lef", out / "lef" / f"{macro}.lef")
        link(sram / "gds" / f"{macro}.gds", out / "gds" / f"{macro}.gds")
        link(sram / "cdl" / f"{macro}.cdl", out / "cdl" / f"{macro}.cdl")
        for corner, (_, macro_suffix) in CORNERS.items():
            link(sram / "lib" / f"{macro}_{macro_suffix}.lib", out / "lib" / f"{macro}_{macro_suffix}.lib")

    # Layer maps, KLayout technology and extraction rules come with the stock flow.
    for name in ("sg13g2.lyt", "sg13g2.lyp", "sg13g2.map", "rcx_patterns.rules"):
        shutil.copyfile(stock / name, out / name)
    for name in ("drc", "lvs"):
        if (out / name).is_symlink():
            (out / name).unlink()
        if not (out / name).exists():
            (out / name).symlink_to(stock / name)

    # CELL LISTS
    cells = liberty_cells(stdcell / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib")
    for name in CLOCK_CELLS + HOLD_CELLS + FILL_CELLS + [INPUT_PORT_BUFFER, OUTPUT_PORT_BUFFER]:
        if name not in cells:
            sys.exit(f"error: {name} is not a cell of the kit")
    port_barred = weakest_of_each_function(cells)
    for barred in (INPUT_PORT_BUFFER, OUTPUT_PORT_BUFFER):
        if barred in port_barred:
            sys.exit(f"error: port buffer {barred} is the weakest of its function")
    lists = {
        "clock.txt": CLOCK_CELLS,
        "hold.txt": HOLD_CELLS,
        "dont_use.txt": DONT_USE,
        "port_barred.txt": port_barred,
        "fill.txt": FILL_CELLS,
    }
    for name, entries in lists.items():
        write(out / "cells" / name, "\n".join(entries) + "\n")

    # LAYER RC
    # Sessions with one corner have a single scene named default; CORNER names it. Each level
    # has its own wire values, chosen by LAYER_RC (the partition's by default).
    table = read_layer_rc(args.layer_rc)
    scales = " ".join(f"{corner} {scale}" for corner, scale in CAPACITANCE_SCALE.items())
    lines = [f"set capacitance_scale {{{scales}}}", "set layer_values {"]
    for level, values in table.items():
        entries = " ".join(f"{layer} {{{resistance} {capacitance}}}" for layer, (resistance, capacitance)
                           in values.items() if capacitance)
        lines.append(f"    {level} {{{entries}}}")
    lines.append("}")
    vias = {layer: resistance for layer, (resistance, capacitance) in table["partition"].items() if not capacitance}
    lines += [
        "set level [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : \"partition\"}]",
        "foreach scene [sta::scenes] {",
        "    set corner [$scene name]",
        "    if {$corner eq \"default\" && [info exists ::env(CORNER)]} {",
        "        set corner $::env(CORNER)",
        "    }",
        "    set scale [expr {[dict exists $capacitance_scale $corner] ? [dict get $capacitance_scale $corner] : 1.0}]",
        "    dict for {layer values} [dict get $layer_values $level] {",
        "        lassign $values resistance capacitance",
        "        set_layer_rc -corner [$scene name] -layer $layer -resistance $resistance "
        "-capacitance [expr {$capacitance * $scale}]",
        "    }",
    ]
    for layer, resistance in vias.items():
        lines.append(f"    set_layer_rc -corner [$scene name] -via {layer} -resistance {resistance}")
    lines.append("    set_wire_rc -corner [$scene name] -signal -layers {Metal2 Metal3}")
    lines.append("    set_wire_rc -corner [$scene name] -clock -layers {Metal4 Metal5}")
    lines.append("}")
    write(out / "setRC.tcl", "\n".join(lines) + "\n")

    # TRACKS AND GLOBAL ROUTING
    tracks = [f"make_tracks {layer} -x_offset 0 -x_pitch {TRACK_PITCH_X} -y_offset 0 -y_pitch {TRACK_PITCH_Y}"
              for layer in SIGNAL_LAYERS]
    tracks.append("make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28")
    tracks.append("make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0")
    write(out / "make_tracks.tcl", "\n".join(tracks) + "\n")
    fastroute = [f"set_global_routing_layer_adjustment {layer} {value}" for layer, value in LAYER_ADJUSTMENT.items()]
    fastroute.append("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)")
    write(out / "fastroute.tcl", "\n".join(fastroute) + "\n")

    # The kit has no tap or end cap cells, so rows beside macros are only cut.
    write(out / "tapcell.tcl", "cut_rows\n")

    # STAGE HOOKS
    # The flow sources this file in every stage right after the constraints. Each hook is
    # found from the path that the flow sources this file by, so that a platform in a shared
    # or copied build folder reads the hooks of the checkout that runs the flow. That path is
    # cut by name and never resolved, because build/ is often a link.
    named_out = Path(os.path.abspath(args.out))
    hooks = []
    for hook in args.stage_hook:
        if not hook.exists():
            sys.exit(f"error: stage hook {hook} does not exist")
        steps = Path(os.path.relpath(os.path.abspath(hook), named_out)).parts
        up = steps.count("..")
        if up >= len(named_out.parts) - 1:
            sys.exit(f"error: stage hook {hook} and platform {args.out} share no folder")
        hooks.append(f"source [file join {{*}}[lrange [file split [file join [pwd] [info script]]] 0 end-{up + 1}] "
                     f"{' '.join(steps[up:])}]")
    write(out / "derate.tcl", "\n".join(hooks) + "\n")

    # FLOW SETTINGS
    config = f"""export PROCESS = ihp-sg13g2

export TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export SLOW_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES ?= $(SLOW_LIB_FILES)
export GDS_FILES ?= $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(ADDITIONAL_GDS)
export CDL_FILE ?= $(PLATFORM_DIR)/cdl/sg13g2_stdcell.cdl

export DONT_USE_CELLS += {' '.join(DONT_USE)}
export HOLD_CELLS = {' '.join(HOLD_CELLS)}
export CLOCK_CELLS = {' '.join(CLOCK_CELLS)}
export CTS_BUF_LIST ?= {' '.join(CLOCK_TREE_BUFFERS)}
export INPUT_PORT_BUFFER = {INPUT_PORT_BUFFER}
export OUTPUT_PORT_BUFFER = {OUTPUT_PORT_BUFFER}
export FILL_CELLS ?= {' '.join(FILL_CELLS)}
export TIEHI_CELL_AND_PORT = sg13g2_tiehi L_HI
export TIELO_CELL_AND_PORT = sg13g2_tielo L_LO
export MIN_BUF_CELL_AND_PORTS = sg13g2_buf_2 A X
export ABC_DRIVER_CELL = sg13g2_buf_4
export ABC_LOAD_IN_FF = 6.0
export LATCH_MAP_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/cells_latch.v
export CLKGATE_MAP_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/cells_clkgate.v
export MATCH_CELL_FOOTPRINT = 1

export PLACE_SITE = CoreSite
export IO_PLACER_V ?= Metal2
export IO_PLACER_H ?= Metal3
export CORE_MARGIN ?= 17.5
export PDN_TCL ?= $(FLOW_HOME)/platforms/ihp-sg13g2/pdn.tcl
export TAPCELL_TCL ?= $(PLATFORM_DIR)/tapcell.tcl
export MAKE_TRACKS ?= $(PLATFORM_DIR)/make_tracks.tcl
export MACRO_PLACE_HALO ?= 40 40
export PLACE_DENSITY ?= 0.65

export MIN_ROUTING_LAYER ?= Metal2
export MAX_ROUTING_LAYER ?= Metal5
export FASTROUTE_TCL ?= $(PLATFORM_DIR)/fastroute.tcl

export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/sg13g2.lyt
export KLAYOUT_DRC_FILE ?= $(PLATFORM_DIR)/drc/sg13g2_minimal.lydrc
export FILL_CONFIG = $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export PWR_NETS_VOLTAGES ?= VDD 1.2
export GND_NETS_VOLTAGES ?= VSS 0.0
export IR_DROP_LAYER ?= Metal1
export GDS_ALLOW_EMPTY = RM_IHPSG13_\\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
"""
    write(out / "config.mk", config)


if __name__ == "__main__":
    main()
