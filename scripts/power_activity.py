#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s*(?:(\()|(\))|("[^"]*")|((?:\\.|[^\s()\\"])+)|(\S))')
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
HEADER = {"SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME", "VERSION", "DIVIDER"}
STATES = ("T0", "T1", "TX", "TC")


class ActivityError(Exception):
    pass


def line_of(text, position):
    return text.count("\n", 0, position) + 1


def parse_tree(text):
    stack = [[]]
    opened = []
    position = 0
    for match in TOKEN.finditer(text):
        position = match.end()
        if match.group(1):
            stack.append([])
            opened.append(match.start())
        elif match.group(2):
            if len(stack) == 1:
                raise ActivityError(f"line {line_of(text, match.start())}: ')' closes nothing")
            group = stack.pop()
            opened.pop()
            stack[-1].append(group)
        elif match.group(5):
            raise ActivityError(f"line {line_of(text, match.start())}: unparsed text '{match.group(5)}'")
        else:
            stack[-1].append(match.group(3) or match.group(4))
    if text[position:].strip():
        raise ActivityError(f"line {line_of(text, position)}: unparsed text")
    if len(stack) != 1:
        raise ActivityError(f"cut short: the group opened on line {line_of(text, opened[-1])} never closes")
    if len(stack[0]) != 1 or not isinstance(stack[0][0], list) or stack[0][0][:1] != ["SAIFILE"]:
        raise ActivityError("not a SAIF file: no single SAIFILE group")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def integer(group, key):
    if len(group) != 2 or not isinstance(group[1], str) or not re.fullmatch(r"\d+", group[1]):
        raise ActivityError(f"({key} ...) is not a count: {group}")
    return int(group[1])


def read_states(name, groups, duration):
    states = {}
    for group in groups:
        if not isinstance(group, list) or not group or group[0] not in STATES or group[0] in states:
            raise ActivityError(f"net {name}: unparsed entry {group}")
        states[group[0]] = integer(group, group[0])
    if set(states) != set(STATES):
        raise ActivityError(f"net {name}: missing {sorted(set(STATES) - set(states))}")
    if states["T0"] + states["T1"] + states["TX"] != duration:
        raise ActivityError(f"net {name}: T0 + T1 + TX is not the duration {duration}")
    return states


def read_activity(path, scope):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ActivityError(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise ActivityError(f"{path} is empty")
    root = parse_tree(text)
    timescale = duration = None
    top = []
    for entry in root[1:]:
        if not isinstance(entry, list) or not entry:
            raise ActivityError(f"unparsed entry {entry}")
        key = entry[0]
        if key in HEADER:
            continue
        if key == "TIMESCALE":
            words = "".join(entry[1:])
            match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", words)
            if not match:
                raise ActivityError(f"unparsed timescale {entry[1:]}")
            timescale = int(match.group(1)) * TIME_UNITS[match.group(2)]
        elif key == "DURATION":
            duration = integer(entry, key)
        elif key == "INSTANCE":
            top.append(entry)
        else:
            raise ActivityError(f"unparsed entry ({key} ...)")
    if timescale is None or not duration:
        raise ActivityError("no TIMESCALE or no DURATION")

    nets = {}
    found = False

    def walk(instance, path):
        nonlocal found
        if len(instance) < 2 or not isinstance(instance[1], str):
            raise ActivityError(f"INSTANCE without a name under {'/'.join(path)}")
        path = path + [unescape(instance[1])]
        inside = path == scope
        found |= inside
        for entry in instance[2:]:
            if not isinstance(entry, list) or not entry:
                raise ActivityError(f"unparsed entry {entry} in {'/'.join(path)}")
            if entry[0] == "INSTANCE":
                walk(entry, path)
            elif entry[0] == "NET":
                for net in entry[1:]:
                    if not isinstance(net, list) or len(net) < 2 or not isinstance(net[0], str):
                        raise ActivityError(f"unparsed net entry {net} in {'/'.join(path)}")
                    name = unescape(net[0])
                    states = read_states(name, net[1:], duration)
                    if inside:
                        if name in nets:
                            raise ActivityError(f"net {name} listed twice")
                        nets[name] = states
            else:
                raise ActivityError(f"unparsed entry ({entry[0]} ...) in {'/'.join(path)}")

    for instance in top:
        walk(instance, [])
    if not found:
        raise ActivityError(f"no instance {'/'.join(scope)} in {path}")
    if not nets:
        raise ActivityError(f"instance {'/'.join(scope)} lists no nets")
    return timescale, duration, nets


def read_pins(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ActivityError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t")[:4] != ["instance", "pin", "direction", "net"]:
        raise ActivityError(f"{path} has no pin table")
    pins = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 9:
            raise ActivityError(f"{path} line {number}: unparsed pin row")
        pins.append(fields)
    if not pins:
        raise ActivityError(f"{path} lists no pins")
    return pins


def convert(arguments):
    scope = arguments.scope.split("/")
    timescale, duration, nets = read_activity(arguments.activity, scope)
    pins = read_pins(arguments.pins)

    # WINDOW
    # The run stops at the last event before the window's end, which is at most
    # one clock period early.
    start_ps, end_ps = arguments.window_ps
    covered_ps = duration * timescale
    window_ps = end_ps - start_ps
    if not window_ps - arguments.period_ns * 1000 <= covered_ps <= window_ps:
        raise ActivityError(f"the activity covers {covered_ps:.0f} ps, the window {window_ps} ps")

    # COVERAGE
    connected = [pin for pin in pins if pin[3]]
    annotated = [pin for pin in connected if pin[3] in nets]
    clock_pins = [pin for pin in connected if pin[5] == "1"]
    missing_clocks = [f"{pin[0]}/{pin[1]}" for pin in clock_pins if pin[3] not in nets]
    share = 100.0 * len(annotated) / len(connected) if connected else 0.0
    if share < arguments.min_pins:
        raise ActivityError(f"the activity covers {len(annotated)} of {len(connected)} connected pins "
                            f"({share:.1f}%), under {arguments.min_pins}%")
    if missing_clocks:
        raise ActivityError(f"{len(missing_clocks)} register clock pins have no activity, "
                            f"such as {missing_clocks[0]}")

    # PIN ACTIVITY
    by_instance = {}
    for row in annotated:
        by_instance.setdefault(row[0], []).append((row[1], nets[row[3]]))
    with open(arguments.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        out.write(f"(TIMESCALE 1 ps)\n(DURATION {round(covered_ps)})\n")
        for name in scope:
            out.write(f"(INSTANCE {escape(name)}\n")
        for instance, rows in by_instance.items():
            out.write(f"(INSTANCE {escape(instance)}\n(NET\n")
            for pin, states in rows:
                values = " ".join(f"({key} {round(states[key] * timescale)})" for key in STATES[:3])
                out.write(f"({escape(pin)} {values} (TC {states['TC']}))\n")
            out.write("))\n")
        out.write(")" * (len(scope) + 1) + "\n")

    summary = {
        "activity": str(arguments.activity), "scope": arguments.scope, "window_ps": [start_ps, end_ps],
        "covered_ps": covered_ps, "nets": len(nets), "pins": len(pins), "connected_pins": len(connected),
        "annotated_pins": len(annotated), "annotated_pct": round(share, 3), "register_clock_pins": len(clock_pins),
        "instances": len(by_instance),
    }
    Path(arguments.summary).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"power_activity: {len(annotated)} of {len(connected)} pins ({share:.2f}%) from {len(nets)} nets "
          f"over {covered_ps / 1e3:.1f} ns")


def main():
    parser = argparse.ArgumentParser(description="net activity of one scope to pin activity")
    parser.add_argument("--activity", required=True, help="net activity (SAIF) of the scope")
    parser.add_argument("--scope", required=True, help="instance path of the netlist in the bench, with /")
    parser.add_argument("--pins", required=True, help="pin table of the netlist")
    parser.add_argument("--window-ps", required=True, type=int, nargs=2)
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--min-pins", type=float, default=95.0, help="least share of connected pins, in %%")
    parser.add_argument("--out", required=True, help="pin activity (SAIF) to write")
    parser.add_argument("--summary", required=True, help="coverage summary (JSON) to write")
    arguments = parser.parse_args()
    try:
        convert(arguments)
    except ActivityError as error:
        print(f"power_activity: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
