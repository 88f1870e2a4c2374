#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION_PCT = 62.0
CHANNEL_MAX = 40.0
CHAINS = {0: "clk", 1: "clk", 2: "clk", 3: "pclk"}
TOP_SIGNAL_LAYER = "TopMetal1"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
PARTITION = "band_beamformer"
LINE_BUFFER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
DEF_ORIENT = {"R0": "N", "MX": "FS"}
PIN_SIDES = [
    (r"smp_.*", "west"),
    (r"pix_.*", "east"),
    (r"p\w+(\[\d+\])?|clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]
# Tie cells sit at the partition pins they hold, like repeaters.
REPEATERS = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_1|antennanp|tiehi|tielo|fill_\d+|decap_\d+)$")
DRIVER_PINS = ("X", "Y", "Q", "GCLK")
NOT_CELLS = re.compile(r"sg13g2_(fill|decap)_\d+$")


def parse_args():
    parser = argparse.ArgumentParser(description="Holds the top's layout to its floorplan and scan targets.")
    parser.add_argument("--def", dest="definition", required=True, type=Path, help="placed or routed DEF")
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan.json of the floorplan script")
    parser.add_argument("--cell-lef", required=True, type=Path, help="the platform's cell LEF")
    parser.add_argument("--tolerance", type=float, default=2.0, help="utilization tolerance in points")
    return parser.parse_args()


def cell_sizes(path):
    text = path.read_text(errors="replace")
    return {name: float(width) * float(height)
            for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)}


def read_def(path):
    """Components, pins and nets (with their routing layers) of a DEF."""
    layout = {"units": 1000.0, "components": {}, "pins": {}, "nets": {}, "layers": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout["components"][name] = (master, int(x), int(y), orient)
            elif section == "PINS":
                name = text.split()[1]
                layer = re.search(r"\+ LAYER (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if layer and place:
                    layout["pins"][name] = (layer.group(1), int(place.group(1)), int(place.group(2)))
            elif section == "NETS":
                name = text.split()[1]
                layout["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
                layout["layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
    return layout


def main():
    args = parse_args()
    plan = json.loads(args.floorplan.read_text())
    areas = cell_sizes(args.cell_lef)
    layout = read_def(args.definition)
    units = layout["units"]
    failures = []

    # UTILIZATION
    x1, y1, x2, y2 = plan["strip"]
    strip_area = (x2 - x1) * (y2 - y1)
    cells = sum(areas.get(master, 0.0) for master, *_ in layout["components"].values()
                if master.startswith("sg13g2_") and not NOT_CELLS.match(master))
    macros = plan["line_buffer_area"]
    utilization = 100.0 * (cells + macros) / strip_area
    print(f"utilization {utilization:.1f}% of the strip ({cells:.0f} um2 of cells, {macros} um2 of line buffers)")
    if abs(utilization - UTILIZATION_PCT) > args.tolerance:
        failures.append(f"utilization {utilization:.1f}% is not within {args.tolerance} of {UTILIZATION_PCT}%")

    # MACROS
    expected = {name: (x, y, "R0") for name, (x, y) in plan["partitions"].items()}
    expected.update({name: tuple(spot) for name, spot in plan["line_buffers"].items()})
    found = {name.replace("\\", ""): (master, x / units, y / units, orient)
             for name, (master, x, y, orient) in layout["components"].items() if master in (PARTITION, LINE_BUFFER)}
    if set(found) != set(expected):
        failures.append(f"macros {sorted(set(found) ^ set(expected))} differ from the floorplan")
    for name, (x, y, orient) in expected.items():
        if name in found:
            _, fx, fy, forient = found[name]
            if abs(fx - x) > 0.01 or abs(fy - y) > 0.01 or forient != DEF_ORIENT[orient]:
                failures.append(f"{name} at ({fx}, {fy}) {forient}, planned ({x}, {y}) {DEF_ORIENT[orient]}")

    # CHANNELS
    for name in ("middle_channel", "row_channel", "strip_channel"):
        box = plan["regions"][name]
        width = box[2] - box[0] if name == "middle_channel" else box[3] - box[1]
        if width > CHANNEL_MAX + 1e-6:
            failures.append(f"{name} is {width:.2f} um wide, over {CHANNEL_MAX}")
    stray = []
    for name, (master, x, y, _) in layout["components"].items():
        if master in (PARTITION, LINE_BUFFER) or REPEATERS.match(master):
            continue
        for region, box in plan["regions"].items():
            if box[0] * units <= x < box[2] * units and box[1] * units <= y < box[3] * units:
                stray.append(f"{name} in {region}")
    if stray:
        failures.append(f"{len(stray)} cells other than repeaters outside the strip, such as {stray[:3]}")

    # PINS
    die = plan["die"]
    for pin, (layer, x, y) in layout["pins"].items():
        if pin in ("VDD", "VSS"):
            continue
        gaps = {"west": x / units - die[0], "east": die[2] - x / units, "south": y / units - die[1],
                "north": die[3] - y / units}
        side = min(gaps, key=gaps.get)
        wanted = next((edge for pattern, edge in PIN_SIDES if re.fullmatch(pattern, pin)), None)
        if wanted is None:
            failures.append(f"pin {pin} has no planned side")
        elif side != wanted:
            failures.append(f"pin {pin} is on the {side} edge, planned {wanted}")

    # ROUTING LAYERS
    too_high = [net for net, layers in layout["layers"].items()
                if net not in ("VDD", "VSS") and layers - set(SIGNAL_LAYERS)]
    if too_high:
        failures.append(f"{len(too_high)} signal nets above {TOP_SIGNAL_LAYER}, such as {too_high[:3]}")

    # SCAN CHAINS
    on_net = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            on_net[(component, pin)] = net
    loads = {}
    drivers = {}
    for net, connections in layout["nets"].items():
        for component, pin in connections:
            if component == "PIN":
                continue
            if pin in DRIVER_PINS:
                drivers[net] = (component, pin)
            else:
                loads.setdefault(net, []).append((component, pin))

    def clock_port(net):
        for _ in range(64):
            if any(component == "PIN" for component, _ in layout["nets"].get(net, [])):
                return next(pin for component, pin in layout["nets"][net] if component == "PIN")
            if net not in drivers:
                return None
            component, pin = drivers[net]
            source = "CLK" if pin == "GCLK" else "A"
            net = on_net.get((component, source))
        return None

    def next_scan_inputs(net):
        """SCD pins that a net reaches through buffers and inverter pairs."""
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            net, inverted = stack.pop()
            if (net, inverted) in seen:
                continue
            seen.add((net, inverted))
            for component, pin in loads.get(net, []):
                master = layout["components"].get(component, ("",))[0]
                if pin == "SCD" and not inverted:
                    found.append(component)
                elif pin == "A" and re.match(r"sg13g2_(buf_|dlygate)", master):
                    stack.append((on_net.get((component, "X")), inverted))
                elif pin == "A" and master.startswith("sg13g2_inv_"):
                    stack.append((on_net.get((component, "Y")), 1 - inverted))
        return found, {net for net, inverted in seen if not inverted}

    for chain, clock in CHAINS.items():
        net = on_net.get(("PIN", f"scan_in[{chain}]"))
        flops = set()
        ended = False
        while net is not None:
            found, reached = next_scan_inputs(net)
            if any(("PIN", f"scan_out[{chain}]") in layout["nets"].get(each, []) for each in reached):
                ended = True
                break
            found = [component for component in found if component not in flops]
            if len(found) != 1:
                break
            flop = found[0]
            flops.add(flop)
            domain = clock_port(on_net.get((flop, "CLK")))
            if domain != clock:
                failures.append(f"chain {chain}: {flop} is clocked by {domain}, not {clock}")
            net = on_net.get((flop, "Q"))
        if not ended:
            failures.append(f"chain {chain} does not reach scan_out[{chain}] ({len(flops)} flops traced)")
        print(f"chain {chain} on {clock}: {len(flops)} flops")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{0 if failures else 1} passed, {1 if failures else 0} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
