#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

LEVELS = ("band_beamformer", "hengelo_bf")
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SMALLEST_COUNT = 1000

PATH_FIELDS = {
    "slack": float, "arrival": float, "required": float, "role": str, "group": str,
    "start": str, "start_clock": str, "start_port": int, "start_cell": str, "start_pin": str,
    "end": str, "end_clock": str, "end_port": int, "end_cell": str, "end_pin": str, "points": int,
}

# Pin roles of the kit's cells
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B", "SET_B"}
DATA_PINS = {"D"}
GATE_CELLS = re.compile(r"sg13g2_(s?l)gcp_\d+$")
REGISTER_CELLS = re.compile(r"sg13g2_(s?df|dlh|dll)\w*$")
SRAM_CELLS = re.compile(r"RM_IHPSG13_\w+$")
SCAN_PORTS = {"scan_in", "scan_out", "scan_en"}
RESET_PORTS = {"rst_n", "presetn"}

CSV_COLUMNS = ("level", "mode", "corner", "check", "rank", "slack", "class", "launch", "capture",
               "role", "group", "start", "end", "start_clock", "end_clock", "arrival", "required", "points")
SUMMARY_GROUPS = 10
HISTOGRAM_BINS = 8


class TriageError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Groups the worst setup and hold endpoints of every timing session by path class and unit.")
    parser.add_argument("--sessions", required=True, type=Path, help="folder of the sessions' endpoint lists")
    parser.add_argument("--endpoints", type=int, default=SMALLEST_COUNT, help="worst endpoints a session and check")
    parser.add_argument("--bin", type=float, default=0.1, help="histogram bin in ns")
    parser.add_argument("--layouts", required=True,
                        help="level:run pairs that name the layouts timed, such as 'band_beamformer:r19'")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


# READING
def read_session(path, level, mode, corner, count):
    if not path.is_file():
        raise TriageError(f"{path} does not exist")
    try:
        session = json.loads(path.read_text())
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise TriageError(f"{path} cannot be read as an endpoint list ({error}), so it is cut short or damaged")
    if not isinstance(session, dict):
        raise TriageError(f"{path} holds no session record")
    for key, value in (("level", level), ("mode", mode), ("corner", corner), ("requested", count)):
        if session.get(key) != value:
            raise TriageError(f"{path} has {key} {session.get(key)!r} where {value!r} is expected")
    checks = session.get("checks")
    if not isinstance(checks, list) or [entry.get("check") for entry in checks if isinstance(entry, dict)] != list(CHECKS):
        raise TriageError(f"{path} does not hold exactly the checks {', '.join(CHECKS)}")
    return {entry["check"]: read_check(path, entry, count) for entry in checks}


def read_check(path, entry, count):
    name = entry["check"]
    total = entry.get("endpoints")
    paths = entry.get("paths")
    if not isinstance(total, int) or isinstance(total, bool) or not isinstance(paths, list):
        raise TriageError(f"{path} {name}: no endpoint count or path list")
    if total == 0:
        raise TriageError(f"{path} {name}: the session timed no endpoint")
    expected = min(count, total)
    if len(paths) != expected:
        raise TriageError(f"{path} {name}: {len(paths)} endpoints listed where {expected} of {total} were asked for")

    seen = set()
    previous = -math.inf
    for number, record in enumerate(paths, 1):
        where = f"{path} {name} endpoint {number}"
        if not isinstance(record, dict) or set(record) != set(PATH_FIELDS):
            raise TriageError(f"{where}: fields are not those of a path record")
        for key, kind in PATH_FIELDS.items():
            value = record[key]
            if kind is float and isinstance(value, int) and not isinstance(value, bool):
                record[key] = value = float(value)
            if not isinstance(value, kind) or isinstance(value, bool):
                raise TriageError(f"{where}: {key} {value!r} is not a {kind.__name__}")
        if not math.isfinite(record["slack"]):
            raise TriageError(f"{where}: slack {record['slack']} is not a number")
        if record["slack"] < previous:
            raise TriageError(f"{where}: slack {record['slack']} is out of order")
        previous = record["slack"]
        if record["end"] in seen:
            raise TriageError(f"{where}: endpoint {record['end']} is listed twice")
        seen.add(record["end"])
        record["class"] = path_class(record, where)
        record["launch"] = unit(record["start"], record["start_port"])
        record["capture"] = unit(record["end"], record["end_port"])
    return {"endpoints": total, "paths": paths}


# CLASSES
def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def start_kind(record):
    if record["start_port"]:
        base = port_base(record["start"])
        return "scan" if base in SCAN_PORTS else "reset" if base in RESET_PORTS else "port"
    if SRAM_CELLS.match(record["start_cell"]):
        return "sram"
    if REGISTER_CELLS.match(record["start_cell"]):
        return "register"
    return None


def end_kind(record):
    if record["end_port"]:
        return "scan" if port_base(record["end"]) in SCAN_PORTS else "port"
    cell, pin = record["end_cell"], record["end_pin"]
    if SRAM_CELLS.match(cell):
        return "sram"
    if GATE_CELLS.match(cell) and pin == "GATE":
        return "gate"
    if REGISTER_CELLS.match(cell):
        if pin in SCAN_PINS:
            return "scan"
        if pin in RESET_PINS:
            return "reset"
        if pin in DATA_PINS:
            return "register"
    return None


def path_class(record, where):
    start, end = start_kind(record), end_kind(record)
    if start is None or end is None:
        raise TriageError(f"{where}: no class for {record['start_cell'] or 'port'} {record['start']} "
                          f"to {record['end_cell'] or 'port'} {record['end']}")
    if "scan" in (start, end):
        return "scan"
    if "reset" in (start, end):
        return "reset"
    if end == "gate":
        return "clock-gate enable"
    if end == "sram":
        return "into SRAM"
    if start == "sram":
        return "out of SRAM"
    if start == "port":
        return "port to port" if end == "port" else "input to register"
    if end == "port":
        return "register to output"
    return "register to register"


# UNITS
# Partition instances are joined by '/', while synthesis flattened every unit
# below a level into dotted names (u_band0/g_lane[1].u_lane.sum_q[3]$_DFF_P_).
# A unit is the dotted path up to its first instance (u_...), so that a
# generate scope (g_lane[1]) stays with the lane it holds.
def unit(name, is_port):
    if is_port:
        return port_base(name)
    instance = name.rsplit("/", 1)[0]
    *partitions, local = instance.split("/")
    scopes = local.split(".")[:-1]
    for index, scope in enumerate(scopes):
        if scope.startswith("u_"):
            scopes = scopes[:index + 1]
            break
    inside = ".".join(scopes) if scopes else "(level)"
    return "/".join(partitions + [inside])


# GROUPS
def groups_of(paths):
    groups = defaultdict(list)
    for record in paths:
        groups[(record["class"], record["launch"], record["capture"])].append(record)
    return sorted(groups.items(), key=lambda item: (item[1][0]["slack"], item[0]))


def histogram(slacks, width):
    first = math.floor(slacks[0] / width + 1e-9)
    counts = [0] * HISTOGRAM_BINS
    beyond = 0
    for slack in slacks:
        index = math.floor(slack / width + 1e-9) - first
        if index < HISTOGRAM_BINS:
            counts[index] += 1
        else:
            beyond += 1
    text = f"{first * width:.1f}| " + " ".join(str(value) for value in counts)
    return text + (f" +{beyond}" if beyond else "")


def summary_table(level, mode, corner, check, result, width):
    paths = result["paths"]
    slacks = [record["slack"] for record in paths]
    lines = [f"{level} {mode} {corner} {check}: {len(paths)} worst of {result['endpoints']} endpoints, "
             f"slack {slacks[0]:.3f} to {slacks[-1]:.3f}, {histogram(slacks, width)}",
             f"  worst {paths[0]['start']} to {paths[0]['end']}"]
    groups = groups_of(paths)
    shown = groups[:SUMMARY_GROUPS]
    widths = [max(len(key[column]) for key, _ in shown) for column in range(3)]
    for (kind, launch, capture), members in shown:
        member_slacks = [record["slack"] for record in members]
        lines.append(f"  {kind:<{widths[0]}}  {launch:<{widths[1]}}  {capture:<{widths[2]}}  "
                     f"{len(members):>4}  {member_slacks[0]:7.3f}  {histogram(member_slacks, width)}")
    if len(groups) > len(shown):
        rest = sum(len(members) for _, members in groups[len(shown):])
        lines.append(f"  {len(groups) - len(shown)} more groups with {rest} endpoints, "
                     f"worst {groups[len(shown)][1][0]['slack']:.3f}")
    return lines


def layout_names(text):
    pairs = [item.split(":") for item in text.split()]
    if sorted(pair[0] for pair in pairs) != sorted(LEVELS) or any(len(pair) != 2 or not pair[1] for pair in pairs):
        raise TriageError(f"--layouts '{text}' must give one run for each of {', '.join(LEVELS)}")
    return " and ".join(f"{run} ({level})" for level, run in pairs)


def main():
    args = parse_args()
    try:
        if args.endpoints < SMALLEST_COUNT:
            raise TriageError(f"--endpoints {args.endpoints} is below {SMALLEST_COUNT}")
        if not args.bin > 0:
            raise TriageError(f"--bin {args.bin} must be positive")
        runs = layout_names(args.layouts)
        sessions = {}
        for level in LEVELS:
            for mode in MODES:
                for corner in CORNERS:
                    path = args.sessions / f"{level}_{mode}_{corner}.json"
                    sessions[level, mode, corner] = read_session(path, level, mode, corner, args.endpoints)
    except TriageError as error:
        sys.exit(f"timing_triage: {error}")

    # SUMMARY
    summary = [f"Made by make timing-triage (scripts/timing_triage.tcl, scripts/timing_triage.py) "
               f"from the layouts of runs {runs}.",
               f"Slack in ns. Histograms count endpoints in bins of {args.bin} ns from the lower edge given "
               f"before the bar, {HISTOGRAM_BINS} bins and then the number beyond them.",
               "Columns: class, launching unit, capturing unit, endpoints, worst slack, histogram. "
               "Every group and its worst path are in groups.csv."]
    for (level, mode, corner), checks in sessions.items():
        for check in CHECKS:
            summary.append("")
            summary.extend(summary_table(level, mode, corner, check, checks[check], args.bin))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")

    # TABLES
    with open(args.out / "endpoints.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(CSV_COLUMNS)
        for (level, mode, corner), checks in sessions.items():
            for check in CHECKS:
                for rank, record in enumerate(checks[check]["paths"], 1):
                    row = dict(record, level=level, mode=mode, corner=corner, check=check, rank=rank)
                    writer.writerow(row[column] for column in CSV_COLUMNS)

    with open(args.out / "groups.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(("level", "mode", "corner", "check", "class", "launch", "capture", "count",
                         "worst", "histogram", "worst_start", "worst_end"))
        for (level, mode, corner), checks in sessions.items():
            for check in CHECKS:
                for (kind, launch, capture), members in groups_of(checks[check]["paths"]):
                    slacks = [record["slack"] for record in members]
                    writer.writerow((level, mode, corner, check, kind, launch, capture, len(members),
                                     f"{slacks[0]:.3f}", histogram(slacks, args.bin),
                                     members[0]["start"], members[0]["end"]))
    print("\n".join(line for line in summary if line.startswith(LEVELS)))


if __name__ == "__main__":
    main()
