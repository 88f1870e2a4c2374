#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from pathlib import Path

DECKS = Path("libs.tech/klayout/tech/drc/rule_decks")

# CLEARANCE TO OTHER METAL
# The kit's minimum on Metal2 and Metal3, where the partition's local routing needs every
# shape to reach 35%. Metal4 and Metal5 carry the long nets and have density to spare, and
# Metal1 holds only the cells' own shapes.
CLEARANCE = {"Metal1": 0.6, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 1.0, "Metal5": 1.0}
FILL_SPACING = {"Metal1": 0.6, "Metal2": 0.42, "Metal3": 0.42, "Metal4": 0.6, "Metal5": 0.6}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_METALS = {"TopMetal1": "TM1Fil", "TopMetal2": "TM2Fil"}

# The kit's own filler places top-metal fill 3.05 um apart, since shapes at exactly the
# 3.0 um rule gave random spacing errors.
TOP_METAL_MARGIN = 0.05


def parse_args():
    parser = argparse.ArgumentParser(
        description="Writes one level's rules for the density fill from the kit's fill rules and the platform's file.")
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--platform-rules", type=Path, required=True, help="the flow platform's fill.json")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    return parser.parse_args()


def deck_value(text, layer, what):
    match = re.search(rf'"Min\. {layer}:filler {what} = ([0-9.]+)"', text)
    if not match:
        sys.exit(f"fill_rules: no {layer} filler {what} rule in the extra deck")
    return float(match.group(1))


def directions(path):
    found = {}
    layer = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            found[layer] = words[1].rstrip(";")
    return found


def shapes(sizes, direction):
    # Long side along the layer's routing direction.
    if direction == "HORIZONTAL":
        return [size[0] for size in sizes], [size[1] for size in sizes]
    return [size[1] for size in sizes], [size[0] for size in sizes]


def main():
    args = parse_args()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / DECKS
    table_path = kit / "sg13g2_tech_default.json"
    deck_path = kit / "sg13g2_maximal.drc"
    for path in (table_path, deck_path, args.platform_rules, args.tech_lef):
        if not path.exists():
            sys.exit(f"fill_rules: {path} does not exist")
    table = json.loads(table_path.read_text())["drc_rules"]
    deck = deck_path.read_text()
    rules = json.loads(args.platform_rules.read_text())
    layer_directions = directions(args.tech_lef)

    # METAL1 TO METAL5
    to_metal = float(table["MFil_c"])
    widest = float(table["MFil_a2"])
    length, width = float(table["MFil_size_x"]), float(table["MFil_size_y"])
    for name in METALS:
        narrowest = deck_value(deck, name, "width")
        spacing = deck_value(deck, name, "space")
        sizes = [(length, width), (width, narrowest), (narrowest, narrowest)]
        if max(length, width) > widest or CLEARANCE[name] < to_metal or FILL_SPACING[name] < spacing:
            sys.exit(f"fill_rules: {name} settings break the kit's rules")
        fill = rules["layers"][name]["non-opc"]
        fill["width"], fill["height"] = shapes(sizes, layer_directions[name])
        fill["space_to_fill"] = FILL_SPACING[name]
        fill["space_to_non_fill"] = CLEARANCE[name]

    # TOPMETAL1 AND TOPMETAL2
    # The partition leaves both to the top, which routes and fills over it.
    for name, prefix in TOP_METALS.items():
        if args.level == "partition":
            del rules["layers"][name]
            continue
        narrowest = float(table[f"{prefix}_a"])
        size = (float(table[f"{prefix}_size_y"]), float(table[f"{prefix}_size_x"]))
        fill = rules["layers"][name]["non-opc"]
        fill["width"], fill["height"] = shapes([size, (narrowest, narrowest)], layer_directions[name])
        fill["space_to_fill"] = float(table[f"{prefix}_b"]) + TOP_METAL_MARGIN
        fill["space_to_non_fill"] = float(table[f"{prefix}_c"]) + TOP_METAL_MARGIN

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(rules, indent=2) + "\n")
    for name, layer in rules["layers"].items():
        fill = layer["non-opc"]
        print(f"fill_rules: {name:10s} shapes {list(zip(fill['width'], fill['height']))} "
              f"spacing {fill['space_to_fill']} clearance {fill['space_to_non_fill']}")


if __name__ == "__main__":
    main()
