#!/usr/bin/env python3
"""Write a copy of a Liberty view with the delay tables of one output pin raised, or with every arc of a pin taken out."""

import argparse
import re
import sys
from pathlib import Path

NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", type=Path, required=True)
    parser.add_argument("--pin", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--delay", type=float, help="added to every cell_rise and cell_fall entry")
    change.add_argument("--drop", action="store_true", help="take out every timing group of the pin")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    lines = arguments.lib.read_text().splitlines()
    opening = f'pin("{arguments.pin}")'
    if arguments.drop:
        return drop(arguments, lines, opening)
    depth = None
    in_table = False
    raised = 0
    for index, line in enumerate(lines):
        if depth is None:
            if line.strip().startswith(opening):
                depth = 0
            else:
                continue
        if in_table and '"' in line:
            lines[index] = re.sub(r'"([^"]*)"', lambda quoted: '"' + NUMBER.sub(
                lambda value: f"{float(value.group()) + arguments.delay:.5f}", quoted.group(1)) + '"', line)
            raised += 1
        if re.match(r"\s*cell_(rise|fall)\(", line):
            in_table = True
        depth += line.count("{") - line.count("}")
        if in_table and line.strip() == "}":
            in_table = False
        if depth <= 0 and "}" in line:
            break
    if raised == 0:
        print(f"{arguments.lib}: no delay table found under pin {arguments.pin}")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{arguments.out}: {raised} table rows of pin {arguments.pin} raised by {arguments.delay} ns")
    return 0


def drop(arguments, lines, opening):
    kept = []
    inside = False
    depth = 0
    skipping = None
    dropped = 0
    for line in lines:
        if not inside and line.strip().startswith(opening):
            inside = True
            depth = 0
        if inside:
            if skipping is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
                skipping = depth
                dropped += 1
            depth += line.count("{") - line.count("}")
            if skipping is not None:
                if depth <= skipping:
                    skipping = None
                continue
            if depth <= 0:
                inside = False
        kept.append(line)
    if dropped == 0:
        print(f"{arguments.lib}: no timing group found under pin {arguments.pin}")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(kept) + "\n")
    print(f"{arguments.out}: {dropped} timing groups of pin {arguments.pin} taken out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
