#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# PLAN
UTILIZATION = 0.62          # top cells and line buffers over the top's placement area
GROWTH = 1.075              # clock tree, repair and diodes over the synthesized cells with scan flops
SCAN_FLOPS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
CHANNEL = 40.0              # between partitions, and between the lower row and the strip
PASSAGE_SHARE = 0.5         # of the upright Metal2 and Metal4 tracks that a passage may plan
SIDE_ALLOWANCE = 5.04       # added to a side margin beyond its tracks
PIN_GAP = 1.92              # rows end this far from any macro
NORTH_MIN = 20.16           # no net runs north of the upper row
LINE_BUFFER_HALO = 10.08
LINE_BUFFER_GAP_MIN = 40.32 # between the pin edges of the two line-buffer rows
ROW = 3.78
SITE = 0.48
OUTLINE = (3000.48, 2003.40)  # the die handed to chip integration at release 1.1

PARTITION = "band_beamformer"
LINE_BUFFER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PARTITIONS = ["u_band0", "u_band1", "u_band2", "u_band3"]


def snap(value, grid, up=True):
    steps = value / grid
    steps = math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)
    return round(steps * grid, 3)


# LEF
def read_macros(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                use = re.search(r"USE\s+(\w+)", pin_body)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                rects = [(layer, tuple(map(float, rect)))
                         for layer, shapes in re.findall(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", pin_body, re.S)
                         for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes)]
                pins[pin] = {"use": use.group(1) if use else "SIGNAL",
                             "direction": direction.group(1) if direction else "INPUT", "rects": rects}
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return macros


def pin_edge(macro, pin):
    """The edge of the outline that a signal pin lies on."""
    width, height = macro["width"], macro["height"]
    x1, y1, x2, y2 = macro["pins"][pin]["rects"][0][1]
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    return min(gaps, key=gaps.get)


def signal_pins(macro):
    return {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def pin_span(macro, edge):
    """Lowest and highest coordinate along an edge that its signal pins reach."""
    along = 1 if edge in ("west", "east") else 0
    values = [rect[along + side] for name, pin in signal_pins(macro).items() if pin_edge(macro, name) == edge
              for _, rect in pin["rects"][:1] for side in (0, 2)]
    return (min(values), max(values)) if values else (0.0, 0.0)


# NETLIST
def read_netlist(path):
    """{module: [(master, instance)]} of every module in a structural netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
    modules = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*[(#;].*?;(.*?)\bendmodule", text, re.S):
        instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                               body, re.M | re.S)
        modules[name] = [(master, instance) for master, instance in instances
                         if master not in ("input", "output", "inout", "wire", "assign", "module", "reg", "logic")]
    return modules


def flatten(modules, top, prefix=""):
    for master, instance in modules.get(top, []):
        path = prefix + instance.lstrip("\\")
        if master in modules and master != PARTITION:
            yield from flatten(modules, master, path + "/")
        else:
            yield master, path


# PASSAGES
def passages(partition):
    """Nets that each passage carries, counted from the partition's pins by edge."""
    edges = {"west": 0, "east": 0, "south": 0}
    for name in signal_pins(partition):
        edges[pin_edge(partition, name)] = edges.get(pin_edge(partition, name), 0) + 1
    samples, beams, south = edges["west"], edges["east"], edges["south"]
    return {
        # u_band1 takes samples and its south pins up the west margin, and u_band0's samples
        # join them beside u_band0's west pins.
        "west_margin": {"through": samples + south, "pin_zone": 2 * samples + south},
        # u_band3's samples go up and u_band1's beams come down, and next to the lower row's pins
        # u_band0's beams and u_band2's samples join them.
        "middle_channel": {"through": samples + beams, "pin_zone": 2 * (samples + beams)},
        # u_band3's south pins and beams use the east margin, and u_band2's beams join them.
        "east_margin": {"through": south + beams, "pin_zone": south + 2 * beams},
        # the upper row's south pins, fed from both margins
        "row_channel": {"through": south, "pin_zone": 2 * south},
        "north_margin": {"through": 0, "pin_zone": 0},
    }


def tracks(width, pitch):
    return 2 * int(width / pitch)


def main():
    parser = argparse.ArgumentParser(description="Derive the outline of hengelo_bf from the partition's abstract "
                                     "and the top's synthesized cells.")
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="hengelo_bf")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_macros([args.partition_lef, *args.macro_lef])
    cells = read_macros([args.cell_lef])
    partition = macros[PARTITION]
    line_buffer = macros[LINE_BUFFER]

    # TOP CELLS
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"floorplan: module {args.top} is not in {args.netlist}")
    instances = list(flatten(modules, args.top))
    partitions = sorted(path for master, path in instances if master == PARTITION)
    line_buffers = sorted(path for master, path in instances if master == LINE_BUFFER)
    unknown = sorted({master for master, _ in instances if master not in cells and master not in macros})
    if unknown:
        sys.exit(f"floorplan: no LEF for {', '.join(unknown[:5])}")
    if partitions != PARTITIONS:
        sys.exit(f"floorplan: expected partitions {PARTITIONS}, found {partitions}")
    if len(line_buffers) != 4:
        sys.exit(f"floorplan: expected four line buffers, found {len(line_buffers)}")
    top_cells = [master for master, _ in instances if master in cells]
    def area(master):
        return cells[master]["width"] * cells[master]["height"]
    cell_area = sum(area(master) for master in top_cells)
    scan_area = sum(area(SCAN_FLOPS[master]) - area(master) for master in top_cells if master in SCAN_FLOPS)
    expected_area = (cell_area + scan_area) * GROWTH
    line_buffer_area = 4 * line_buffer["width"] * line_buffer["height"]

    # MARGINS
    count = passages(partition)
    pitch = 0.48
    side_nets = max(count["west_margin"]["pin_zone"], count["east_margin"]["pin_zone"])
    side = snap(side_nets * pitch / (2 * PASSAGE_SHARE), 10.0 * SITE) + SIDE_ALLOWANCE
    side = snap(side, SITE)
    north = snap(max(NORTH_MIN, count["north_margin"]["pin_zone"] * pitch / (2 * PASSAGE_SHARE)), ROW)
    channel_x = snap(CHANNEL, SITE, up=False)
    channel_y = snap(CHANNEL, ROW, up=False)

    # OUTLINE
    core_width = snap(2 * side + 2 * partition["width"] + channel_x, SITE)
    needed = (expected_area + line_buffer_area) / UTILIZATION
    strip = snap(needed / core_width, ROW)
    strip_min = snap(2 * (line_buffer["height"] + LINE_BUFFER_HALO) + LINE_BUFFER_GAP_MIN, ROW)
    strip_reason = "cell area"
    if strip < strip_min:
        strip, strip_reason = strip_min, "two rows of line buffers"

    # The core is inset from the die by four sites and one row, so that everything snapped to the
    # die's grid also lies on the rows and the routing tracks. The die may not grow past the
    # outline that chip integration has, so the strip gives way to it.
    edge_x, edge_y = 4 * SITE, ROW
    strip_held = snap(OUTLINE[1] - 2 * edge_y - 2 * channel_y - 2 * partition["height"] - north, ROW, up=False)
    if strip > strip_held:
        strip, strip_reason = strip_held, "outline held at release 1.1"
    core_height = snap(strip + 2 * channel_y + 2 * partition["height"] + north, ROW)
    die = (0.0, 0.0, round(core_width + 2 * edge_x, 3), round(core_height + 2 * edge_y, 3))
    if die[2] > OUTLINE[0] + 1e-6 or die[3] > OUTLINE[1] + 1e-6:
        sys.exit(f"floorplan: die {die[2]} x {die[3]} um exceeds the outline {OUTLINE[0]} x {OUTLINE[1]} um")
    core = (edge_x, edge_y, round(edge_x + core_width, 3), round(edge_y + core_height, 3))

    # PARTITIONS
    lower_y = snap(core[1] + strip + channel_y, ROW)
    upper_y = snap(lower_y + partition["height"] + channel_y, ROW)
    west_x = snap(core[0] + side, SITE)
    east_x = snap(west_x + partition["width"] + channel_x, SITE)
    place = {"u_band0": (west_x, lower_y), "u_band2": (east_x, lower_y),
             "u_band1": (west_x, upper_y), "u_band3": (east_x, upper_y)}

    # LINE BUFFERS
    # Two columns at the east end of the strip, east of them the east margin carries on down.
    # The lower row is mirrored so that both rows face their pin edges into the gap between,
    # and the rows sit on the strip's edges to leave that gap as tall as the strip allows.
    column_east = snap(east_x + partition["width"] - line_buffer["width"], SITE, up=False)
    column_west = snap(column_east - line_buffer["width"] - 2 * LINE_BUFFER_HALO, SITE, up=False)
    row_lower = snap(core[1], ROW)
    row_upper = snap(core[1] + strip - line_buffer["height"], ROW, up=False)
    slots = [(column_west, row_lower, "MX"), (column_west, row_upper, "R0"),
             (column_east, row_lower, "MX"), (column_east, row_upper, "R0")]
    buffers = {path: slot for path, slot in zip(line_buffers, slots)}
    gap = (row_lower + line_buffer["height"], row_upper)

    # PASSAGE GEOMETRY
    regions = {
        "west_margin": (core[0], lower_y, west_x, core[3]),
        "east_margin": (east_x + partition["width"], lower_y, core[2], core[3]),
        "middle_channel": (west_x + partition["width"], lower_y, east_x, core[3]),
        "row_channel": (core[0], lower_y + partition["height"], core[2], upper_y),
        "strip_channel": (core[0], core[1] + strip, core[2], lower_y),
        "north_margin": (core[0], upper_y + partition["height"], core[2], core[3]),
    }
    strip_box = (core[0], core[1], core[2], core[1] + strip)
    placement_area = (strip_box[2] - strip_box[0]) * (strip_box[3] - strip_box[1])

    report = {
        "die": die, "core": core, "strip": strip_box, "strip_reason": strip_reason,
        "partition": {"width": partition["width"], "height": partition["height"]},
        "partitions": place, "line_buffers": buffers, "line_buffer_gap": gap,
        "margins": {"side": side, "north": north, "channel_x": channel_x, "channel_y": channel_y},
        "regions": regions, "passages": {},
        "top_cells": len(top_cells), "top_cell_area": round(cell_area), "scan_area": round(scan_area),
        "expected_cell_area": round(expected_area),
        "line_buffer_area": round(line_buffer_area), "placement_area": round(placement_area),
        "planned_utilization": round((expected_area + line_buffer_area) / placement_area, 3),
        "pin_spans": {edge: pin_span(partition, edge) for edge in ("west", "east", "south")},
    }
    for name, nets in count.items():
        box = regions[name]
        upright = name in ("west_margin", "east_margin", "middle_channel")
        width = (box[2] - box[0]) if upright else (box[3] - box[1])
        available = tracks(width, 0.48 if upright else 0.42)
        report["passages"][name] = {"width": round(width, 2), "tracks": available, **nets,
                                    "through_share": round(nets["through"] / available, 2) if available else 0,
                                    "pin_zone_share": round(nets["pin_zone"] / available, 2) if available else 0}

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(report, indent=1) + "\n")
    (out / "floorplan.mk").write_text(
        "export DIE_AREA = {} {} {} {}\nexport CORE_AREA = {} {} {} {}\n".format(*die, *core))

    tcl = ["# Generated by flow/hengelo_bf/floorplan.py", "namespace eval ::floorplan {"]
    tcl.append("  variable partitions {%s}" % " ".join(
        "%s {%.3f %.3f R0}" % (name, *place[name]) for name in PARTITIONS))
    tcl.append("  variable line_buffers {%s}" % " ".join(
        "{%s} {%.3f %.3f %s}" % (path, *slot) for path, slot in buffers.items()))
    tcl.append("  variable regions {%s}" % " ".join(
        "%s {%.3f %.3f %.3f %.3f}" % (name, *box) for name, box in regions.items()))
    tcl.append("  variable strip {%.3f %.3f %.3f %.3f}" % strip_box)
    tcl.append("  variable line_buffer_gap {%.3f %.3f}" % gap)
    tcl.append("  variable pin_gap %.3f" % PIN_GAP)
    tcl.append("  variable line_buffer_halo %.3f" % LINE_BUFFER_HALO)
    tcl.append("}")
    (out / "floorplan.tcl").write_text("\n".join(tcl) + "\n")

    print("die {:.1f} x {:.1f} um, strip {:.1f} um ({}), side margins {:.1f}, north {:.1f}".format(
        die[2], die[3], strip, strip_reason, side, north))
    print("top cells {}, {:.0f} um2, {:.0f} um2 more as scan flops, {:.0f} um2 expected; utilization {:.1%}".format(
        len(top_cells), cell_area, scan_area, expected_area, report["planned_utilization"]))
    for name, row in report["passages"].items():
        print("  {:15s} {:7.1f} um {:4d} tracks, {:4d} through ({:.0%}), {:4d} at pins ({:.0%})".format(
            name, row["width"], row["tracks"], row["through"], row["through_share"],
            row["pin_zone"], row["pin_zone_share"]))


if __name__ == "__main__":
    main()
