#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION_PCT = 62.0
ASPECT_RANGE = (1.8, 2.2)
CHAINS = 4
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SRAMS = {
    # master: (role, DEF orientation that faces the pins to the logic)
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ("element buffer", "N"),
    "RM_IHPSG13_1P_64x64_c2_bm_bist": ("shading table", "FS"),
    "RM_IHPSG13_1P_256x32_c2_bm_bist": ("kernel table", "N"),
}
KEEPOUT_SIDE = {"element buffer": "east", "shading table": "east", "kernel table": "west"}
PIN_SIDES = [
    (r"smp_.*", "west"),
    (r"beam_.*", "east"),
    (r"cfg_.*|run|clk|rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
NOT_CELLS = re.compile(r"sg13g2_(fill|decap)_\d+$")


def parse_args():
    parser = argparse.ArgumentParser(description="Holds the partition's layout to its floorplan and scan targets.")
    parser.add_argument("--def", dest="definition", required=True, type=Path, help="placed or routed DEF")
    parser.add_argument("--config", required=True, type=Path, help="the flow settings (config.mk)")
    parser.add_argument("--outline", required=True, type=Path, help="the derived outline (floorplan.mk)")
    parser.add_argument("--platform", required=True, type=Path, help="run-time platform folder")
    parser.add_argument("--tolerance", type=float, default=2.0, help="utilization tolerance in points")
    return parser.parse_args()


class Layout:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = {}
        self.clock_nets = set()
        self.read(path)

    def read(self, path):
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*", line)]
                        self.die = [value / self.units for value in numbers]
                    elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
                        section = words[0]
                    continue
                if words[0] == "END" and words[1] == section:
                    section = None
                    continue
                statement.extend(words)
                if words[-1] == ";":
                    self.take(section, statement)
                    statement = []

    def take(self, section, words):
        text = " ".join(words)
        if section == "COMPONENTS":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
            location = None
            if match:
                location = (float(match.group(1)) / self.units, float(match.group(2)) / self.units, match.group(3))
            self.components[words[1]] = (words[2], location)
        elif section == "PINS":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\S+)", text)
            if match and "+ USE POWER" not in text and "+ USE GROUND" not in text:
                self.pins[words[1]] = (float(match.group(1)) / self.units, float(match.group(2)) / self.units,
                                       layer.group(1) if layer else None)
        elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
            for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                self.blockages.append([float(value) / self.units for value in box])
        elif section == "NETS":
            name = words[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
            if "+ USE CLOCK" in text:
                self.clock_nets.add(name)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def settings(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"export (\w+)\s*=\s*(.*)", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def main():
    args = parse_args()
    failures = []

    def check(condition, text):
        print(f"{'pass' if condition else 'FAIL'}  {text}")
        if not condition:
            failures.append(text)

    for path in (args.definition, args.config, args.outline):
        if not path.exists():
            sys.exit(f"error: {path} does not exist")
    config = settings(args.config)
    config.update(settings(args.outline))
    layout = Layout(args.definition)
    lefs = [args.platform / "lef" / "sg13g2_stdcell.lef"] + [args.platform / "lef" / f"{name}.lef" for name in SRAMS]
    sizes = lef_sizes(lefs)

    # ROUTING LAYERS
    check(config.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER, f"top routing layer is {TOP_SIGNAL_LAYER}")
    check(config.get("MIN_ROUTING_LAYER") in SIGNAL_LAYERS, "bottom routing layer is within Metal1 to Metal5")
    wired_above = sorted({layer for name, layers in layout.net_layers.items()
                          for layer in layers if layer not in SIGNAL_LAYERS})
    check(not wired_above, f"no signal wire above {TOP_SIGNAL_LAYER} ({' '.join(wired_above) or 'none'})")

    # OUTLINE AND UTILIZATION
    core = [float(value) for value in config["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"core {core_width:.2f} x {core_height:.2f} um, "
          f"aspect {aspect:.2f} within {ASPECT_RANGE[0]} to {ASPECT_RANGE[1]}")
    missing = sorted({master for master, _ in layout.components.values() if master not in sizes})
    check(not missing, f"every master has a size ({' '.join(missing[:5]) or 'none missing'})")
    area = sum(sizes[master][0] * sizes[master][1] for master, _ in layout.components.values()
               if master in sizes and not NOT_CELLS.match(master))
    utilization = 100.0 * area / (core_width * core_height)
    check(abs(utilization - UTILIZATION_PCT) <= args.tolerance,
          f"utilization {utilization:.1f}% within {args.tolerance} points of {UTILIZATION_PCT}%")
    unplaced = [name for name, (_, location) in layout.components.items() if location is None]
    check(not unplaced, f"every instance is placed ({len(unplaced)} unplaced)")

    # MACROS
    macros = {}
    for name, (master, location) in layout.components.items():
        if master in SRAMS:
            role, orientation = SRAMS[master]
            check(role not in macros, f"one {role}")
            macros[role] = (name, master, location)
            check(location is not None and location[2] == orientation,
                  f"{role} {name} is {location[2] if location else 'unplaced'}, pins facing the logic as {orientation}")
    check(len(macros) == len(SRAMS), f"{len(SRAMS)} SRAMs placed")
    if len(macros) == len(SRAMS):
        box = {}
        for role, (name, master, (x, y, _)) in macros.items():
            width, height = sizes[master]
            box[role] = (x, y, x + width, y + height)
        check(box["element buffer"][3] >= core[3] - 3.78 and box["element buffer"][0] <= core[0] + 1,
              "element buffer on the north edge at the west end")
        check(box["shading table"][1] <= core[1] + 1 and box["shading table"][0] <= core[0] + 1,
              "shading table on the south edge at the west end")
        check(box["kernel table"][3] >= core[3] - 3.78 and box["kernel table"][2] >= core[2] - 1,
              "kernel table on the north edge at the east end")

        # KEEP-OUTS
        for role, side in KEEPOUT_SIDE.items():
            x0, y0, x1, y1 = box[role]
            edge = x1 if side == "east" else x0
            found = [b for b in layout.blockages if abs((b[0] if side == "east" else b[2]) - edge) < 0.01
                     and b[1] <= y0 + 0.01 and b[3] >= y1 - 0.01]
            check(bool(found), f"keep-out along the {side} side of the {role}")
        intruders = 0
        for name, (master, location) in layout.components.items():
            if location is None or master in SRAMS or master not in sizes or NOT_CELLS.match(master):
                continue
            x, y, _ = location
            width, height = sizes[master]
            for b in layout.blockages:
                if x < b[2] - 0.001 and x + width > b[0] + 0.001 and y < b[3] - 0.001 and y + height > b[1] + 0.001:
                    intruders += 1
                    break
        check(intruders == 0, f"no cell in a keep-out ({intruders} found)")

    # PINS
    die_x0, die_y0, die_x1, die_y1 = layout.die
    south_limit = macros and box["shading table"][2]
    misplaced = []
    for name, (x, y, _) in sorted(layout.pins.items()):
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if side == "west":
            placed = abs(x - die_x0) < 1 and y < (die_y0 + die_y1) / 2
        elif side == "east":
            placed = abs(x - die_x1) < 1 and y < (die_y0 + die_y1) / 2
        elif side == "south":
            placed = abs(y - die_y0) < 1 and x > south_limit
        else:
            placed = False
        if not placed:
            misplaced.append(name)
    check(len(layout.pins) > 0 and not misplaced,
          f"{len(layout.pins)} pins: samples on the southern west edge, beams on the southern east edge, "
          f"configuration, clock, reset and scan on the south edge east of the shading table "
          f"({' '.join(misplaced[:6]) or 'none misplaced'})")

    # SCAN CHAINS
    pin_net = {}
    for net, connections in layout.nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    scan_flops = {name for name, (master, _) in layout.components.items() if master.startswith("sg13g2_sdfrbp")}
    plain_flops = sorted(name for name, (master, _) in layout.components.items()
                         if re.match(r"sg13g2_dfrbp", master))
    exclude = config.get("SCAN_EXCLUDE", "").replace(".*", "")
    check(all(name.startswith(exclude) for name in plain_flops) and exclude != "",
          f"flops off the chains are the reset synchronizer's only ({len(plain_flops)})")

    # Repair may put buffers or pairs of inverters into a chain. Each stop is
    # returned with the number of inversions in front of it.
    def next_stops(net, seen, inversions=0):
        stops = []
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    stops.append(("PIN", pin, inversions))
                continue
            master = layout.components[instance][0]
            if pin == "SCD" and instance in scan_flops:
                stops.append((instance, "SCD", inversions))
            elif pin == "A" and (PASS_THROUGH.match(master) or INVERTER.match(master)):
                onward = pin_net.get((instance, "X" if PASS_THROUGH.match(master) else "Y"))
                if onward and onward not in seen:
                    seen.add(onward)
                    stops.extend(next_stops(onward, seen, inversions + bool(INVERTER.match(master))))
        return stops

    stitched = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = next((net for net, connections in layout.nets.items() if ("PIN", start) in connections), None)
        length = 0
        inverted = 0
        ending = None
        while net is not None:
            stops = next_stops(net, {net})
            if len(stops) != 1:
                ending = f"{len(stops)} next elements after {length} flops"
                break
            instance, pin, inversions = stops[0]
            inverted += inversions % 2
            if instance == "PIN":
                ending = pin
                break
            if instance in stitched:
                ending = f"{instance} is on two chains"
                break
            stitched.add(instance)
            length += 1
            net = pin_net.get((instance, "Q"))
        check(ending == f"scan_out[{chain}]" and inverted == 0,
              f"chain {chain} runs from {start} through {length} flops to {ending}, {inverted} links inverted")
    check(stitched == scan_flops, f"every scan flop is on a chain ({len(stitched)} of {len(scan_flops)})")
    check(f"scan_in[{CHAINS}]" not in layout.pins, f"exactly {CHAINS} chains")

    # CELL RULES
    def cell_list(name):
        path = args.platform / "cells" / name
        if not path.exists():
            sys.exit(f"error: {path} does not exist")
        return set(path.read_text().split())

    clock_cells = cell_list("clock.txt")
    hold_cells = cell_list("hold.txt")
    port_barred = cell_list("port_barred.txt")
    outputs = {"X", "Y", "GCLK", "Q", "Q_N"}
    clock_drivers = {layout.components[instance][0] for net in layout.clock_nets
                     for instance, pin in layout.nets[net] if instance != "PIN" and pin in outputs}
    stray = sorted(clock_drivers - clock_cells)
    check(not stray, f"clock nets are driven by clock cells alone ({' '.join(stray) or 'none other'})")
    delays = [name for name, (master, _) in layout.components.items() if master in hold_cells]
    stray = [name for name in delays if not name.startswith("hold")]
    check(not stray, f"{len(delays)} delay cells, all from hold repair ({' '.join(stray[:5]) or 'none other'})")
    at_ports = sorted({f"{layout.components[instance][0]} at {port}" for net, connections in layout.nets.items()
                       for port in [pin for instance, pin in connections if instance == "PIN"]
                       for instance, pin in connections
                       if instance != "PIN" and layout.components[instance][0] in port_barred
                       and not NOT_CELLS.match(layout.components[instance][0])})
    check(not at_ports, f"no weakest drive of a function on a port ({' '.join(at_ports[:4]) or 'none'})")

    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
