#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

FILLS = ("left_out", "grounded")


class PowerError(Exception):
    pass


def read_session(folder):
    """Total power of a session in mW, less the internal and leakage power of hardened blocks."""
    path = Path(folder) / "power.json"
    try:
        report = json.loads(path.read_text())
        total = float(report["Total"]["total"]) * 1e3
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error.strerror}")
    except (json.JSONDecodeError, KeyError, TypeError, ValueError):
        raise PowerError(f"{path} has no total power")
    instances = Path(folder) / "instances.tsv"
    try:
        lines = instances.read_text().splitlines()
    except OSError as error:
        raise PowerError(f"cannot read {instances}: {error.strerror}")
    if not lines or lines[0] != "instance\tcell\tkind\tinternal_w\tswitching_w\tleakage_w" or len(lines) < 2:
        raise PowerError(f"{instances} has no header or no rows")
    blocks = 0.0
    count = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise PowerError(f"{instances}:{number}: unparsed row")
        if fields[2] == "block":
            blocks += (float(fields[3]) + float(fields[5])) * 1e3
            count += 1
    return total - blocks, blocks, count


def main():
    parser = argparse.ArgumentParser(description="workload power with the fill left out and grounded")
    parser.add_argument("--top", nargs=3, metavar=("NAME", "LEFT_OUT", "GROUNDED"), required=True,
                        help="the top's sessions, whose hardened blocks' own power is left out")
    parser.add_argument("--partition", nargs=3, metavar=("INSTANCE", "LEFT_OUT", "GROUNDED"), action="append",
                        required=True, help="one partition instance's sessions")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    try:
        rows = []
        views = []
        for name, *folders in [args.top] + args.partition:
            figures = [read_session(folder) for folder in folders]
            rows.append((name, figures[0][0], figures[1][0]))
            views.append(figures[0][1:])
    except PowerError as error:
        sys.exit(f"fill_power: {error}")
    if views[0][1] == 0:
        sys.exit("fill_power: the top's session holds no hardened block")

    # REPORT
    text = [args.title, ""] if args.title else []
    text.append("WORKLOAD POWER, TYPICAL CORNER (mW)")
    text.append(f"{'level or instance':<26} {'without fill':>12} {'grounded fill':>13} {'delta':>8} {'delta %':>8}")

    def line(name, without, grounded):
        text.append(f"{name:<26} {without:>12.3f} {grounded:>13.3f} {grounded - without:>+8.3f} "
                    f"{100 * (grounded - without) / without:>+8.2f}")

    for name, without, grounded in rows:
        line(name, without, grounded)
    partitions = rows[1:]
    line(f"partitions ({len(partitions)})", sum(row[1] for row in partitions), sum(row[2] for row in partitions))
    line("block (partitions and top)", sum(row[1] for row in rows), sum(row[2] for row in rows))
    text.append("")
    text.append(f"The top's row is its own cells and the switching of its nets, those that the partitions drive "
                f"included. The internal and leakage power of the partitions' timing views ({views[0][0]:.3f} mW) is "
                "left out of it. Each partition instance is its own netlist with that instance's activity.")
    (args.out / "summary.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
