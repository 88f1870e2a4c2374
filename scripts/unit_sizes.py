#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def results(path):
    if not path.exists():
        sys.exit(f"unit_sizes: {path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"(cells|registers|area)\s+([\d.]+)$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"cells", "registers", "area"}:
        sys.exit(f"unit_sizes: {path} has no cells, registers and area")
    return values


def main():
    parser = argparse.ArgumentParser(description="Tabulates cells and registers by unit from synthesis of each unit alone.")
    parser.add_argument("--level", required=True, help="the level's own synthesis reports")
    parser.add_argument("--units", required=True, help="folder with one report folder per unit")
    parser.add_argument("--count", nargs="+", required=True,
                        help="unit:instances, or unit:instances:parent for a part already counted in its parent")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    rows = []
    for item in args.count:
        unit, count, *parent = item.split(":")
        values = results(Path(args.units) / unit / "results.rpt")
        rows.append((unit, int(count), values, parent[0] if parent else None))
    level = results(Path(args.level) / "results.rpt")

    lines = ["unit,part of,instances,cells_each,registers_each,cells,registers"]
    total_cells = 0
    total_registers = 0
    for unit, count, values, parent in rows:
        cells = int(values["cells"]) * count
        registers = int(values["registers"]) * count
        if parent is None:
            total_cells += cells
            total_registers += registers
        lines.append(f"{unit},{parent or ''},{count},{int(values['cells'])},{int(values['registers'])},{cells},{registers}")
    lines.append(f"units together,,,,,{total_cells},{total_registers}")
    lines.append(f"level as synthesized,,,,,{int(level['cells'])},{int(level['registers'])}")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
