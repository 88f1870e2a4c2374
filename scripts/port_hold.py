#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Port groups of the top, in the order of the integration notes
GROUPS = (
    ("smp", "in", ["smp_valid", "smp_data[*]"]),
    ("pix", "out", ["pix_valid", "pix_data[*]"]),
    ("apb_in", "in", ["psel", "penable", "pwrite", "paddr[*]", "pwdata[*]"]),
    ("apb_out", "out", ["prdata[*]", "pready", "pslverr"]),
    ("scan_in_clk", "in", ["scan_in[*]"]),
    ("scan_out_clk", "out", ["scan_out[*]"]),
    ("scan_in_pclk", "in", ["scan_in[3]"]),
    ("scan_out_pclk", "out", ["scan_out[3]"]),
    ("resets", "in", ["rst_n", "presetn"]),
    ("scan_en", "in", ["scan_en"]),
)
DIRECTIONS = {"input": "in", "output": "out"}
SIDES = ("min", "max")

HEADER = re.compile(r"^mode (\S+) corner (\S+) odb (\S+) spef (\S+)$")
PORT = re.compile(r"^port (\S+) (input|output) (min|max)( untimed)?$")
NUMBER = r"(-?\d+\.\d+)"
EXTERNAL = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+[v^]?\s*(input|output) external delay$")
SLACK = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
STEPS = (r"clock \S+ \((?:rise|fall) edge\)", r"clock network delay \((?:propagated|ideal)\)", "clock source latency",
         "clock uncertainty", "clock reconvergence pessimism", r"library (?:hold|setup|removal|recovery) time", "max_delay",
         "data arrival time", "data required time", r"\S+ \(\S+\)")
ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)?{NUMBER}\s+[v^]?\s*(?:{'|'.join(STEPS)})$")
KNOWN = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type|\s+\(|\s+Delay\s+Time\s+Description|-+$)")


def parse_args():
    parser = argparse.ArgumentParser(description="Lists the hold and setup slack of every port of the top by group.")
    parser.add_argument("--dir", required=True, type=Path, help="folder of the port timing sessions")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=0.2,
                        help="least hold slack in ns that every timed port keeps against a 0.0 ns budget")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True, type=Path, help="summary file; ports.tsv goes beside it")
    return parser.parse_args()


def fail(message):
    sys.exit(f"port_hold: {message}")


def wildcard(pattern):
    return re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]")


def group_of(name, direction):
    # The pclk chain's ports are named exactly, so exact names win over patterns.
    for exact in (True, False):
        for group, side, patterns in GROUPS:
            if side != direction:
                continue
            if any(name == pattern if exact else re.fullmatch(wildcard(pattern), name) for pattern in patterns):
                return group
    fail(f"port {name} ({direction}) is in no port group")


def read_block(path, name, side, lines):
    """Slack and the budget's own delay of one port's path; for hold, the SDC's -min."""
    external = None
    slack = None
    for number, line in lines:
        if not line.strip() or KNOWN.match(line):
            continue
        found = EXTERNAL.match(line)
        if found:
            delay = float(found.group(1))
            # A hold check shows an output's -min with its sign turned.
            external = delay if found.group(3) == "input" or side == "max" else 0.0 - delay
            continue
        found = SLACK.match(line)
        if found:
            slack = float(found.group(1))
            continue
        if ROW.match(line):
            continue
        fail(f"{path}:{number}: cannot read '{line}'")
    if slack is None or external is None:
        fail(f"{path}: the {side} path of {name} has no {'slack' if slack is None else 'external delay'}")
    return slack, external


def read_report(path, mode, corner):
    if not path.exists():
        fail(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is cut short")
    header = HEADER.match(lines[0])
    if not header or header.group(1) != mode or header.group(2) != corner:
        fail(f"{path}: first line is not the header of mode {mode} at {corner}")
    paths = {}
    current = None
    body = []

    def close():
        if current is None:
            return
        name, direction, side, untimed = current
        if untimed:
            if any(line.strip() for _, line in body):
                fail(f"{path}: the {side} side of {name} is untimed but has a path")
            paths[name, side] = (direction, None, None)
        else:
            paths[name, side] = (direction, *read_block(path, name, side, body))

    for number, line in enumerate(lines[1:-1], 2):
        found = PORT.match(line)
        if found:
            close()
            key = (found.group(1), found.group(3))
            if key in paths:
                fail(f"{path}:{number}: the {key[1]} side of {key[0]} is listed twice")
            current = (key[0], DIRECTIONS[found.group(2)], key[1], bool(found.group(4)))
            body = []
            continue
        if current is None:
            fail(f"{path}:{number}: '{line}' comes before the first port")
        body.append((number, line))
    close()
    names = {name for name, _ in paths}
    for name in names:
        for side in SIDES:
            if (name, side) not in paths:
                fail(f"{path}: {name} has no {side} block")
    if not any(paths[name, "min"][1] is not None for name in names):
        fail(f"{path} has no port with a hold path")
    return paths, sorted(names), header.group(3)


def main():
    args = parse_args()
    rows = ["mode\tcorner\tgroup\tport\thold_budget_min_ns\thold_slack_ns\ttolerance_ns\tsetup_slack_ns"]
    table = []
    short = 0
    layouts = set()
    for mode in args.modes:
        for corner in args.corners:
            paths, names, layout = read_report(args.dir / f"ports_hold_{mode}_{corner}.rpt", mode, corner)
            layouts.add(layout)
            groups = {}
            for name in names:
                direction, hold, budget = paths[name, "min"]
                setup = paths[name, "max"][1]
                group = group_of(name, direction)
                groups.setdefault(group, []).append((name, hold, budget, setup))
                shown = lambda value, form: "untimed" if value is None else format(value, form)
                tolerance = None if hold is None else hold - budget
                rows.append(f"{mode}\t{corner}\t{group}\t{name}\t{shown(budget, '+.3f')}\t{shown(hold, '+.4f')}"
                            f"\t{shown(tolerance, '+.4f')}\t{shown(setup, '+.4f')}")
                if tolerance is not None and tolerance < args.tolerance - 5e-5:
                    short += 1
            for group, _, _ in GROUPS:
                members = groups.get(group, [])
                held = [member for member in members if member[1] is not None]
                timed = [member for member in members if member[3] is not None]
                row = [mode, corner, group, len(members), len(held)] + [""] * 6
                if held:
                    name, hold, budget, _ = min(held, key=lambda member: member[1] - member[2])
                    budgets = sorted({member[2] for member in held})
                    row[5:9] = [", ".join(f"{value:+.3f}" for value in budgets), f"{hold:+.3f}",
                                f"{hold - budget:+.3f}", name]
                if timed:
                    name, _, _, setup = min(timed, key=lambda member: member[3])
                    row[9:11] = [f"{setup:+.3f}", name]
                table.append(row)
    if len(layouts) != 1:
        fail(f"the sessions read different layouts: {', '.join(sorted(layouts))}")

    heading = ["mode", "corner", "group", "ports", "held", "hold budget", "hold slack", "tolerance", "worst hold",
               "setup slack", "worst setup"]
    widths = [max(len(str(row[column])) for row in table + [heading]) for column in range(len(heading))]
    text = [args.title, f"layout {layouts.pop()}", ""]
    for row in [heading] + table:
        text.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    verdict = "PASS" if not short else "FAIL"
    text += ["", f"port_hold: {verdict}, {short} ports with less than {args.tolerance:.3f} ns of hold "
             f"against a 0.0 ns budget"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text) + "\n")
    (args.out.parent / "ports.tsv").write_text("\n".join(rows) + "\n")
    print("\n".join(text))
    sys.exit(1 if short else 0)


if __name__ == "__main__":
    main()
