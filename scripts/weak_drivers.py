#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def parse_args():
    parser = argparse.ArgumentParser(description="Lists nets over a routed length whose driver is a 1x cell.")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--lef", action="append", default=[], type=Path, help="LEF with the cells' pin directions")
    parser.add_argument("--length", type=float, default=300.0, help="least routed length in um")
    parser.add_argument("--out", type=Path, help="table of the nets found")
    return parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


def output_pins(lef_files):
    outputs = {}
    for lef in lef_files:
        if not lef.exists():
            fail(f"{lef} does not exist")
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not outputs:
        fail("no macro found in the LEF files")
    return outputs


# A 1x cell ends in _1; delay cells and tie cells are not drivers of interest
WEAK = re.compile(r"^sg13g2_(?!dlygate|tie)\w+_1$")


def read_def(path):
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no distance units")
    scale = float(units.group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    for match in re.finditer(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        components[match.group(1)] = match.group(2)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path} has no NETS section")
    nets = []
    for block in section.group(1).split(";"):
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block.split()[1]
        head = block.split("+", 1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        length = 0.0
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+\S+\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", block):
            points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", segment.group(1))
            previous = None
            for x, y in points:
                if previous:
                    x = previous[0] if x == "*" else float(x)
                    y = previous[1] if y == "*" else float(y)
                    length += abs(x - previous[0]) + abs(y - previous[1])
                else:
                    x, y = float(x), float(y)
                previous = (x, y)
        nets.append((name, pins, length / scale))
    return components, nets


def main():
    args = parse_args()
    outputs = output_pins(args.lef)
    components, nets = read_def(args.def_file)
    if not nets:
        fail(f"{args.def_file} has no nets")
    routed = sum(1 for _, _, length in nets if length > 0)
    if routed == 0:
        fail(f"{args.def_file} has no routed wires")
    found = []
    for name, pins, length in nets:
        if length <= args.length:
            continue
        for instance, pin in pins:
            master = components.get(instance)
            if master and pin in outputs.get(master, ()):
                if WEAK.match(master):
                    found.append((length, name, instance, master))
                break
    found.sort(reverse=True)
    lines = ["length_um\tnet\tdriver\tcell"] + [f"{length:.1f}\t{net}\t{instance}\t{master}"
                                                   for length, net, instance, master in found]
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(lines) + "\n")
    longest = f", longest {found[0][0]:.0f} um ({found[0][3]})" if found else ""
    print(f"{args.def_file.name}: {len(found)} nets over {args.length:.0f} um driven by a 1x cell"
          f" of {routed} routed nets{longest}")


if __name__ == "__main__":
    main()
