#!/usr/bin/env python3
"""Compare the port slacks of a level's Liberty views against its flat timing."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

BOUND_SHARE = 0.05

# Timing groups that describe a clock pin itself rather than a relation to it.
CLOCK_ONLY = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}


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


def read_view_pins(path, cell):
    """Direction, clock flag and timing types of every pin of one cell in a Liberty view."""
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    stack = []
    pins = {}
    found = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        opening = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        text = re.sub(r'"[^"]*"', '""', line[opening.end():] if opening else line)
        inside = any(group == "cell" and name == cell for group, name in stack)
        if opening:
            group, name = opening.groups()
            stack.append((group, name))
            if group == "cell" and name == cell:
                found = True
            elif group == "pin" and inside:
                pins[name] = {"direction": None, "clock": False, "timing": []}
        elif inside:
            pin = next((name for group, name in reversed(stack) if group == "pin"), None)
            attribute = re.match(r"\s*(direction|clock|timing_type)\s*:\s*(\w+)", line)
            if pin is not None and attribute:
                key, value = attribute.groups()
                if key == "direction":
                    pins[pin]["direction"] = value
                elif key == "clock":
                    pins[pin]["clock"] = value == "true"
                else:
                    pins[pin]["timing"].append(value)
        for _ in range(text.count("}")):
            if not stack:
                raise ReportError(f"{path}:{number}: closes a group that is not open")
            stack.pop()
    if stack:
        raise ReportError(f"{path}: {len(stack)} groups left open, the file is cut short")
    if not found:
        raise ReportError(f"{path}: no cell {cell}")
    if not pins:
        raise ReportError(f"{path}: cell {cell} has no pins")
    return pins


def read_reasons(path):
    """Pins that the views carry without an arc, each with its reason."""
    try:
        entries = tomllib.loads(path.read_text()).get("pin")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReportError(f"{path}: {error}")
    if not isinstance(entries, list):
        raise ReportError(f"{path}: no [[pin]] entries")
    reasons = {}
    for entry in entries:
        if set(entry) != {"name", "reason"} or not str(entry["reason"]).strip():
            raise ReportError(f"{path}: each [[pin]] needs a name and a reason, and nothing else: {entry}")
        if entry["name"] in reasons:
            raise ReportError(f"{path}: pin {entry['name']} is listed twice")
        reasons[entry["name"]] = entry["reason"].strip()
    return reasons


def group_name(port):
    return re.sub(r"\[[0-9]+\]$", "", port)


def compare(flat_path, view_path, view_pins, reasons):
    """Rows of one mode and corner, the pins without an arc, and the number of failures."""
    flat_clocks, flat, flat_through = read_ports(flat_path)
    view_clocks, view, view_through = read_ports(view_path)
    if flat_clocks != view_clocks:
        raise ReportError(f"{view_path}: clocks {view_clocks} differ from the flat {flat_clocks}")
    if set(flat) != set(view):
        missing = sorted(set(flat) ^ set(view))
        raise ReportError(f"{view_path}: ports differ from the flat ones, such as {missing[:5]}")
    signals = {pin for pin, info in view_pins.items() if not info["clock"]}
    if signals != set(view):
        missing = sorted(signals ^ set(view))
        raise ReportError(f"{view_path}: ports differ from the view's pins, such as {missing[:5]}")

    # Pins without an arc are left out of their group and listed, each with the
    # reason that the list gives or none.
    arcless = sorted(pin for pin in signals if all(kind in CLOCK_ONLY for kind in view_pins[pin]["timing"]))
    unarced = []
    failures = 0
    for pin in arcless:
        reason = reasons.get(pin)
        failures += reason is None
        unarced.append((pin, reason, flat[pin]["setup"], flat[pin]["hold"]))
    for pin in sorted(set(reasons) - set(arcless)):
        failures += 1
        unarced.append((pin, None if pin not in view_pins else "", None, None))

    groups = {}
    for port in sorted(set(flat) - set(arcless)):
        groups.setdefault(group_name(port), []).append(port)

    rows = []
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
    return rows, unarced, failures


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
    parser.add_argument("--views", required=True, help="Liberty view of each corner, with {corner} in its path")
    parser.add_argument("--cell", required=True, help="the view's cell")
    parser.add_argument("--without-arcs", type=Path, required=True, help="pins that have no arc, with reasons")
    arguments = parser.parse_args()

    header = ["corner", "mode", "group", "ports", "bound", "setup_diff", "setup_port", "setup_flat",
              "setup_view", "hold_diff", "hold_port", "hold_flat", "hold_view", "result"]
    table = [header]
    notes = []
    pin_lines = []
    unexplained = {}
    failures = 0
    errors = []
    reasons = {}
    try:
        reasons = read_reasons(arguments.without_arcs)
    except ReportError as error:
        errors.append(str(error))
    for corner in arguments.corners:
        try:
            view_pins = read_view_pins(Path(arguments.views.format(corner=corner)), arguments.cell)
        except ReportError as error:
            errors.append(f"{corner}: {error}")
            continue
        for mode in arguments.modes:
            try:
                rows, unarced, failed = compare(arguments.dir / f"ports_flat_{mode}_{corner}.txt",
                                                arguments.dir / f"ports_view_{mode}_{corner}.txt", view_pins, reasons)
            except (ReportError, ValueError) as error:
                errors.append(f"{corner} {mode}: {error}")
                continue
            failures += failed
            for pin, reason, setup, hold in unarced:
                if reason is None and pin in view_pins:
                    pin_lines.append(f"{corner} {mode} {pin}: FAIL: no arc in the view and no listed reason")
                elif reason is None:
                    pin_lines.append(f"{corner} {mode} {pin}: FAIL: listed, but the view has no such pin")
                elif not reason:
                    pin_lines.append(f"{corner} {mode} {pin}: FAIL: listed without an arc, but the view has one")
                else:
                    entry = unexplained.setdefault(pin, {"reason": reason, "runs": 0, "setup": None, "hold": None})
                    entry["runs"] += 1
                    for check, slack in (("setup", setup), ("hold", hold)):
                        if slack is not None and (entry[check] is None or slack < entry[check][0]):
                            entry[check] = (slack, f"{corner} {mode}")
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
    lines += ["", f"Pins without an arc in the views, left out of their groups ({arguments.without_arcs}); "
                  "pin, corners and modes, least flat setup and hold slack, reason:"]
    for pin, entry in sorted(unexplained.items()):
        slacks = ", ".join("-" if entry[check] is None else f"{entry[check][0]:.3f} ({entry[check][1]})"
                           for check in ("setup", "hold"))
        lines.append(f"{pin}  {entry['runs']}  {slacks}  {entry['reason']}")
    lines += pin_lines
    if not unexplained and not pin_lines:
        lines.append("none")
    lines += [""]
    lines += [f"error: {error}" for error in errors]
    verdict = "FAIL" if failures or errors else "PASS"
    lines.append(f"{verdict}: {failures} groups over the bound or timed on one side and pins without an arc unexplained, "
                 f"{len(errors)} reports unusable")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
