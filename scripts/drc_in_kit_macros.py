#!/usr/bin/env python3
"""Fails unless every marker of the named DRC rules lies inside a kit SRAM placed in a partition."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree


def def_components(path, pattern):
    """Placed components whose master matches the pattern: (name, master, x, y) in microns."""
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit(f"FAIL {path}: no DEF units")
    scale = float(units.group(1))
    found = []
    for name, master, x, y in re.findall(r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        if re.fullmatch(pattern, master):
            found.append((name, master, int(x) / scale, int(y) / scale))
    return found


def lef_size(path, macro):
    text = open(path).read()
    match = re.search(rf"MACRO\s+{re.escape(macro)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"FAIL {path}: no size for {macro}")
    return float(match.group(1)), float(match.group(2))


def markers(path, rules):
    tree = ElementTree.parse(path)
    points = []
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        if not any(category.startswith(rule) for rule in rules):
            continue
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) < 2:
                sys.exit(f"FAIL {path}: unparsed marker {value.text!r}")
            points.append((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="band_beamformer")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the kit SRAMs")
    arguments = parser.parse_args()

    # KIT SRAM BOXES IN TOP COORDINATES
    sizes = {}
    for lef in arguments.lef:
        for macro in re.findall(r"MACRO\s+(RM_IHPSG13_\S+)", open(lef).read()):
            sizes[macro] = lef_size(lef, macro)
    partitions = def_components(arguments.top_def, re.escape(arguments.partition))
    srams = def_components(arguments.partition_def, r"RM_IHPSG13_\S+")
    if not partitions or not srams:
        sys.exit("FAIL no partition or no SRAM found in the DEF files")
    boxes = []
    for _, _, partition_x, partition_y in partitions:
        for _, master, x, y in srams:
            if master not in sizes:
                sys.exit(f"FAIL no LEF size for {master}")
            width, height = sizes[master]
            boxes.append((partition_x + x, partition_y + y, partition_x + x + width, partition_y + y + height))

    # MARKERS
    found = markers(arguments.lyrdb, arguments.rule)
    if not found:
        sys.exit(f"FAIL no marker of {arguments.rule} in {arguments.lyrdb}")
    outside = [marker for marker in found
               if not any(box[0] <= marker[0] and marker[2] <= box[2] and box[1] <= marker[1] and marker[3] <= box[3]
                          for box in boxes)]
    print(f"{len(found)} markers, {len(boxes)} kit SRAMs in {len(partitions)} partitions, {len(outside)} outside them")
    for marker in outside[:10]:
        print(f"outside: {marker}")
    if outside:
        print("DRC MARKERS FAIL")
        sys.exit(1)
    print("DRC MARKERS PASS")


if __name__ == "__main__":
    main()
