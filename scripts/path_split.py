#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

COMPONENTS = (
    ("launch_clock", "clock to the start point"),
    ("start_arc", "start point, clock to output"),
    ("data", "data path after the start point"),
    ("capture_clock", "capture reference, clock arrival"),
    ("margins", "uncertainty and external delay"),
    ("slack", "slack"),
)
LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){0,2}(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]?\s*(\S.*)$")


def parse_args():
    parser = argparse.ArgumentParser(description="Splits a path's slack by component in several timers' reports.")
    parser.add_argument("--report", action="append", required=True, metavar="NAME=FILE",
                        help="a full_clock_expanded report; the first one named must hold every endpoint")
    parser.add_argument("--endpoint", action="append", required=True)
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def fail(message):
    sys.exit(f"path_split: {message}")


def paths(text):
    """Each path of a report as (start point, end point, lines of the report)."""
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = {}
    for block in blocks:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        if start and end:
            found.setdefault(end.group(1), (start.group(1), block.splitlines()))
    return found


def split(name, endpoint, start, lines):
    """Delay of each component of one setup path."""
    rows = []
    section = "arrival"
    period = None
    for line in lines:
        text = line.strip()
        if text.endswith("data arrival time") and section == "arrival":
            section = "after_arrival"
            continue
        if text.endswith("data required time") and section == "required":
            break
        if section == "after_arrival" and re.search(r"clock \S+ \(rise edge\)|clock \S+ \(fall edge\)", text):
            section = "required"
        match = LINE.match(line)
        if not match:
            continue
        delay, time, description = float(match.group(1)), float(match.group(2)), match.group(3)
        if section == "required" and period is None and "edge)" in description:
            period = time
        rows.append((section, delay, time, description))
    arrival = [row for row in rows if row[0] == "arrival"]
    required = [row for row in rows if row[0] == "required"]
    if not arrival or not required or period is None:
        fail(f"{name}: cannot read the path to {endpoint}")

    # Launch side
    clock_pin = None
    for index, (_, _, _, description) in enumerate(arrival):
        if description.startswith(start + "/") or description.startswith(start + " "):
            clock_pin = index
            break
    if clock_pin is None or clock_pin + 1 >= len(arrival):
        fail(f"{name}: no clock pin of {start} on the path to {endpoint}")
    launch_clock = arrival[clock_pin][2]
    start_output = arrival[clock_pin + 1][2]
    data_arrival = arrival[-1][2]

    # Capture side
    reference = None
    margins = 0.0
    for _, delay, time, description in required:
        if "clock uncertainty" in description or "external delay" in description \
                or "library setup" in description or "reconvergence" in description:
            margins += delay
        elif reference is None or "edge)" not in description:
            reference = time
    required_time = required[-1][2]
    figures = {
        "launch_clock": launch_clock,
        "start_arc": start_output - launch_clock,
        "data": data_arrival - start_output,
        "capture_clock": reference - period,
        "margins": margins,
        "slack": required_time - data_arrival,
    }
    total = period + figures["capture_clock"] + margins - data_arrival
    if abs(total - figures["slack"]) > 0.002:
        fail(f"{name}: the components of the path to {endpoint} do not add up ({total:.4f} against "
             f"{figures['slack']:.4f})")
    return figures


def main():
    args = parse_args()
    reports = []
    for entry in args.report:
        name, _, file = entry.partition("=")
        path = Path(file)
        if not name or not path.is_file():
            fail(f"cannot read report {entry}")
        text = path.read_text()
        if "Startpoint:" not in text:
            fail(f"{path} holds no path")
        reports.append((name, paths(text)))

    lines = []
    for endpoint in args.endpoint:
        columns = []
        for number, (name, found) in enumerate(reports):
            if endpoint not in found:
                if number == 0:
                    fail(f"{name} has no path to {endpoint}")
                continue
            start, block = found[endpoint]
            columns.append((name, split(name, endpoint, start, block)))
        first = columns[0][0]
        header = f"{'component':34s}" + "".join(f"{name:>14s}" for name, _ in columns)
        header += "".join(f"{name + '-' + first:>22s}" for name, _ in columns[1:])
        lines += [f"endpoint {endpoint} (setup)", header]
        for key, label in COMPONENTS:
            values = [figures[key] for _, figures in columns]
            row = f"{label:34s}" + "".join(f"{value:14.4f}" for value in values)
            row += "".join(f"{value - values[0]:22.4f}" for value in values[1:])
            lines.append(row)
        lines.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
