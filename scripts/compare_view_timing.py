#!/usr/bin/env python3
"""Compare the port slacks of a level's Liberty views against its flat timing."""

import argparse
import re
import sys
from pathlib import Path

BOUND_SHARE = 0.05


class ReportError(Exception):
    pass


def read_ports(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    clocks = {}
    ports = {}
    ended = None
    through = None
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("side "):
        raise ReportError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if ended is not None:
            raise ReportError(f"{path}:{number}: text after the end line")
        if len(fields) == 3 and fields[0] == "clock":
            clocks[fields[1]] = float(fields[2])
        elif len(fields) == 11 and fields[0] == "port" and fields[3] == "setup" and fields[7] == "hold":
            ports[fields[1]] = {
                "direction": fields[2],
                "setup": None if fields[4] == "none" else float(fields[4]),
                "setup_clock": fields[5],
                "setup_far": fields[6],
                "hold": None if fields[8] == "none" else float(fields[8]),
                "hold_clock": fields[9],
                "hold_far": fields[10],
            }
        elif len(fields) == 9 and fields[0] == "through" and fields[1] == "setup" and fields[5] == "hold":
            through = {"setup": None if fields[2] == "none" else float(fields[2]), "setup_path": fields[3:5],
                       "hold": None if fields[6] == "none" else float(fields[6]), "hold_path": fields[7:9]}
        elif len(fields) == 3 and fields[:2] == ["end", "ports"]:
            ended = int(fields[2])
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if ended is None:
        raise ReportError(f"{path}: no end line, the report is cut short")
    if ended != len(ports) or not ports:
        raise ReportError(f"{path}: {len(ports)} ports read, the end line counts {ended}")
    if not clocks:
        raise ReportError(f"{path}: no clocks")
    if through is None:
        raise ReportError(f"{path}: no line for paths from input to output")
    return clocks, ports, through


def group_name(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def compare(flat_path, view_path):
    """Rows of one mode and corner, and the number of failing groups."""
    flat_clocks, flat, flat_through = read_ports(flat_path)
    view_clocks, view, view_through = read_ports(view_path)
    if flat_clocks != view_clocks:
        raise ReportError(f"{view_path}: clocks {view_clocks} differ from the flat {flat_clocks}")
    if set(flat) != set(view):
        missing = sorted(set(flat) ^ set(view))
        raise ReportError(f"{view_path}: ports differ from the flat ones, such as {missing[:5]}")

    groups = {}
    for port in sorted(flat):
        groups.setdefault(group_name(port), []).append(port)

    rows = []
    failures = 0
    for group, ports in sorted(groups.items()):
        periods = [flat_clocks[record[check + "_clock"]]
                   for port in ports for record in (flat[port], view[port]) for check in ("setup", "hold")
                   if record[check + "_clock"] in flat_clocks]
        bound = BOUND_SHARE * min(periods) if periods else None
        row = {"group": group, "ports": len(ports), "bound": bound, "one_sided": [], "untimed": 0}
        for check in ("setup", "hold"):
            worst = None
            for port in ports:
                flat_slack = flat[port][check]
                view_slack = view[port][check]
                if flat_slack is None and view_slack is None:
                    continue
                if flat_slack is None or view_slack is None:
                    row["one_sided"].append(f"{port}:{check}:{'view' if flat_slack is None else 'flat'}")
                    continue
                difference = view_slack - flat_slack
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, port, flat_slack, view_slack)
            row[check] = worst
        row["untimed"] = sum(1 for port in ports
                             if all(record[check] is None for record in (flat[port], view[port])
                                    for check in ("setup", "hold")))
        over = [check for check in ("setup", "hold")
                if row[check] is not None and bound is not None and abs(row[check][0]) > bound]
        row["failed"] = bool(over or row["one_sided"])
        failures += row["failed"]
        rows.append(row)

    # Input to output paths have no clock of their own here, so they take the
    # tightest bound of the mode.
    row = {"group": "input_to_output", "ports": 0, "bound": BOUND_SHARE * min(flat_clocks.values()),
           "one_sided": [], "untimed": 0}
    for check in ("setup", "hold"):
        flat_slack = flat_through[check]
        view_slack = view_through[check]
        row[check] = None
        if flat_slack is None and view_slack is None:
            continue
        if flat_slack is None or view_slack is None:
            timed = flat_through if view_slack is None else view_through
            row["one_sided"].append(f"{'-'.join(timed[check + '_path'])}:{check}:"
                                    f"{'view' if flat_slack is None else 'flat'}")
            continue
        row[check] = (view_slack - flat_slack, "-".join(flat_through[check + "_path"]), flat_slack, view_slack)
    if row["setup"] is None and row["hold"] is None and not row["one_sided"]:
        row["untimed"] = 0
        row["ports"] = 0
    over = [check for check in ("setup", "hold") if row[check] is not None and abs(row[check][0]) > row["bound"]]
    row["failed"] = bool(over or row["one_sided"])
    failures += row["failed"]
    rows.append(row)
    return rows, failures


def cell(worst):
    if worst is None:
        return ["-", "-", "-", "-"]
    difference, port, flat_slack, view_slack = worst
    return [f"{difference:+.3f}", port, f"{flat_slack:.3f}", f"{view_slack:.3f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", type=Path, required=True, help="folder with the ports_*.txt reports")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--title", required=True, help="first line of the summary")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    header = ["corner", "mode", "group", "ports", "bound", "setup_diff", "setup_port", "setup_flat",
              "setup_view", "hold_diff", "hold_port", "hold_flat", "hold_view", "result"]
    table = [header]
    notes = []
    failures = 0
    errors = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            try:
                rows, failed = compare(arguments.dir / f"ports_flat_{mode}_{corner}.txt",
                                       arguments.dir / f"ports_view_{mode}_{corner}.txt")
            except (ReportError, ValueError) as error:
                errors.append(f"{corner} {mode}: {error}")
                continue
            failures += failed
            for row in rows:
                bound = "-" if row["bound"] is None else f"{row['bound']:.3f}"
                result = "FAIL" if row["failed"] else "pass"
                if row["untimed"] == row["ports"] and row["setup"] is None and row["hold"] is None:
                    result = "no paths"
                table.append([corner, mode, row["group"], str(row["ports"]), bound, *cell(row["setup"]),
                              *cell(row["hold"]), result])
                if row["one_sided"]:
                    notes.append(f"{corner} {mode} {row['group']}: timed on one side only "
                                 f"({len(row['one_sided'])}): {' '.join(row['one_sided'][:6])}")

    widths = [max(len(line[column]) for line in table) for column in range(len(header))]
    lines = [arguments.title, ""]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in table]
    if notes:
        lines += ["", "Ports timed by one side only (port:check:side that times it):"]
        lines += notes
    lines += [""]
    lines += [f"error: {error}" for error in errors]
    verdict = "FAIL" if failures or errors else "PASS"
    lines.append(f"{verdict}: {failures} groups over the bound or timed on one side, {len(errors)} reports unusable")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
