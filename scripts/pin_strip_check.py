#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def parse_args():
    parser = argparse.ArgumentParser(
        description="Fails on any routed shape of a partition inside the strip along its edges that is as deep "
                    "as its pins, other than a pin's own wire over the pin.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF of the partition")
    parser.add_argument("--lef", required=True, type=Path, help="technology LEF, for wire widths and vias")
    parser.add_argument("--layers", nargs="+", default=["Metal2", "Metal3", "Metal4", "Metal5"],
                        help="layers that the abstract leaves open in the strip")
    parser.add_argument("--out", type=Path, help="list of the shapes found")
    return parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


def read_tech(path):
    if not path.exists():
        fail(f"{path} does not exist")
    widths, vias = {}, {}
    layer = via = via_layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        words[0] = words[0].upper()
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and via is None:
            widths.setdefault(layer, float(words[1]))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = []
        elif via and words[0] == "LAYER":
            via_layer = words[1]
        elif via and words[0] == "RECT" and via_layer:
            vias[via].append((via_layer, *map(float, words[1:5])))
        elif words[0] == "END" and len(words) == 2 and words[1] == via:
            via = via_layer = None
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    if not widths:
        fail(f"{path} has no routing layer widths")
    return widths, vias


def main():
    args = parse_args()
    widths, vias = read_tech(args.lef)
    text = args.def_file.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{args.def_file} has no units or die area")
    scale = float(units.group(1))

    # Generated vias: their names carry the metal size in database units
    generated = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for block in (generated.group(1).split(";") if generated else []):
        name = re.search(r"- (\S+)", block)
        if not name:
            continue
        size = re.match(r"via\w*?_\d+_(\d+)_(\d+)_", name.group(1))
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", block)
        if not (size and layers):
            fail(f"cannot read the generated via {name.group(1)}")
        half_x, half_y = int(size.group(1)) / scale / 2, int(size.group(2)) / scale / 2
        vias[name.group(1)] = [(layer, -half_x, -half_y, half_x, half_y) for layer in layers.groups()]
    die_x0, die_y0, die_x1, die_y1 = (int(value) / scale for value in die.groups())

    # Pins and their windows
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not pins:
        fail(f"{args.def_file} has no PINS section")
    windows = []
    depth = 0.0
    for block in pins.group(1).split(";"):
        name = re.search(r"- (\S+) \+ NET (\S+)", block)
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not (name and shape and place) or "+ SPECIAL" in block or re.search(r"\+ USE (POWER|GROUND)", block):
            continue
        layer = shape.group(1)
        lx0, ly0, lx1, ly1 = (int(value) / scale for value in shape.groups()[1:])
        px, py = int(place.group(1)) / scale, int(place.group(2)) / scale
        if place.group(3) not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            fail(f"pin {name.group(1)} has orientation {place.group(3)}")
        corners = [(lx0, ly0), (lx1, ly1)]
        if place.group(3) in ("S", "FS"):
            corners = [(-x, -y) for x, y in corners]
        elif place.group(3) in ("E", "FE"):
            corners = [(-y, x) for x, y in corners]
        elif place.group(3) in ("W", "FW"):
            corners = [(y, -x) for x, y in corners]
        xs = [px + x for x, _ in corners]
        ys = [py + y for _, y in corners]
        box = (min(xs), min(ys), max(xs), max(ys))
        depth = max(depth, box[2] - box[0], box[3] - box[1])
        windows.append((name.group(2), layer, box))
    if not windows:
        fail(f"{args.def_file} has no placed pins")

    def in_strip(x0, y0, x1, y1):
        return (x0 < die_x0 + depth or y0 < die_y0 + depth or x1 > die_x1 - depth or y1 > die_y1 - depth)

    def on_own_pin(net, layer, x0, y0, x1, y1):
        for pin_net, pin_layer, (bx0, by0, bx1, by1) in windows:
            if pin_net == net and pin_layer == layer:
                if x0 >= bx0 - 1e-6 and x1 <= bx1 + 1e-6 and y0 >= by0 - 1e-6 and y1 <= by1 + 1e-6:
                    return True
                # The part inside the strip lies on the pin; the rest is inside the core
                cx0, cy0 = max(x0, bx0), max(y0, by0)
                cx1, cy1 = min(x1, bx1), min(y1, by1)
                if cx0 < cx1 and cy0 < cy1 and abs((x1 - x0) - (bx1 - bx0)) < 1e-6 and x0 == bx0:
                    return True
                if cx0 < cx1 and cy0 < cy1 and abs((y1 - y0) - (by1 - by0)) < 1e-6 and y0 == by0:
                    return True
        return False

    found = []
    for section in ("NETS", "SPECIALNETS"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not match:
            if section == "NETS":
                fail(f"{args.def_file} has no NETS section")
            continue
        for block in match.group(1).split(";"):
            block = block.strip()
            if not block.startswith("- "):
                continue
            net = block.split()[1]
            for route in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(?:(\d+)\s+)?(.*?)(?=\s+NEW\s|\s*$|\s+\+\s)", block, re.S):
                layer, wire_width, body = route.group(1), route.group(2), route.group(3)
                half = (int(wire_width) / scale if wire_width else widths.get(layer, 0.2)) / 2
                points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", body)
                rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
                via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", body.strip())
                shapes = []
                previous = None
                for x, y in points:
                    x = previous[0] if x == "*" else int(x) / scale
                    y = previous[1] if y == "*" else int(y) / scale
                    if previous:
                        shapes.append((layer, min(x, previous[0]) - half, min(y, previous[1]) - half,
                                       max(x, previous[0]) + half, max(y, previous[1]) + half))
                    previous = (x, y)
                if rect and previous:
                    dx0, dy0, dx1, dy1 = (int(value) / scale for value in rect.groups())
                    shapes.append((layer, previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
                if via and previous and via.group(1) not in vias:
                    fail(f"net {net}: unknown via {via.group(1)}")
                if via and previous:
                    for via_layer, vx0, vy0, vx1, vy1 in vias[via.group(1)]:
                        shapes.append((via_layer, previous[0] + vx0, previous[1] + vy0,
                                       previous[0] + vx1, previous[1] + vy1))
                for shape in shapes:
                    if shape[0] not in args.layers:
                        continue
                    if in_strip(*shape[1:]) and not on_own_pin(net, *shape):
                        found.append((net, *shape))

    lines = [f"{net}\t{layer}\t{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f}" for net, layer, x0, y0, x1, y1 in found]
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("net\tlayer\tbox_um\n" + "\n".join(lines) + "\n")
    print(f"pin strip {depth:.2f} um deep: {len(found)} routed shapes inside it, off their own pins")
    for line in lines[:20]:
        print("  " + line)
    if found:
        sys.exit(1)


if __name__ == "__main__":
    main()
