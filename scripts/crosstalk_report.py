#!/usr/bin/env python3
import argparse
import bisect
import math
import csv
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# LAYERS
# Pitch, width and preferred direction from the kit's technology LEF. Centre
# lines one pitch apart are neighbours on adjacent tracks at minimum spacing.
LAYERS = {
    "Metal5": {"pitch": 0.42, "width": 0.20, "direction": "horizontal"},
    "TopMetal1": {"pitch": 3.28, "width": 1.64, "direction": "vertical"},
}
TOLERANCE = 0.005

VDD = 1.2
MILLER = 2.0


def fail(message):
    sys.exit(f"crosstalk_report: {message}")


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Partition placements, signal nets with their pins and straight wire segments of a routed DEF."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = "done" if section == "NETS" else None
                if section == "done":
                    break
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[plain(name)] = (master, int(x), int(y), orient)
                continue
            head = text.split(" + ")[0]
            name = plain(text.split()[1])
            use = re.search(r"\+ USE (\w+)", text)
            use = use.group(1) if use else "SIGNAL"
            if use in ("POWER", "GROUND"):
                continue
            pins = [(plain(instance), plain(pin)) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            segments = []
            for part in re.split(r" (?:\+ ROUTED|NEW) ", text)[1:]:
                layer, body = part.split(" ", 1)
                body = body.split(" + ")[0]
                x = y = None
                points = []
                for px, py in re.findall(r"\( ([-\d*]+) ([-\d*]+)(?: -?\d+)? \)", body):
                    x = x if px == "*" else int(px) / units
                    y = y if py == "*" else int(py) / units
                    points.append((x, y))
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    segments.append((layer, ax, ay, bx, by))
            nets[name] = {"use": use, "pins": pins, "segments": segments}
    if units is None or not components or not nets:
        fail(f"{path} has no UNITS, COMPONENTS or NETS")
    if not any(net["segments"] for net in nets.values()):
        fail(f"{path} has no routed wires")
    return components, nets, units


def macro_size(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"MACRO {macro}\b.*?SIZE ([\d.]+) BY ([\d.]+) ;", text, re.S)
    if not match:
        fail(f"{path} gives no SIZE for {macro}")
    return float(match.group(1)), float(match.group(2))


def inside(segment, box):
    """Length of a wire segment strictly inside a box; a point wire counts as 0 but inside."""
    _, ax, ay, bx, by = segment
    x0, y0, x1, y1 = box
    if ax == bx:
        if not x0 < ax < x1:
            return None
        low, high = max(min(ay, by), y0), min(max(ay, by), y1)
    else:
        if not y0 < ay < y1:
            return None
        low, high = max(min(ax, bx), x0), min(max(ax, bx), x1)
    return high - low if high > low else None


# PARALLEL RUNS
def parallel_runs(nets, victims):
    """Overlapping length of each victim beside each other net, same layer, adjacent track."""
    runs = defaultdict(float)
    for layer, shape in LAYERS.items():
        reach = shape["pitch"] + TOLERANCE
        for upright in (False, True):
            tracks = defaultdict(list)
            for name, net in nets.items():
                for segment in net["segments"]:
                    seg_layer, ax, ay, bx, by = segment
                    if seg_layer != layer or (ax == bx and ay == by) or (ax == bx) != upright:
                        continue
                    at, low, high = (ax, min(ay, by), max(ay, by)) if upright else (ay, min(ax, bx), max(ax, bx))
                    tracks[round(at, 3)].append((low, high, name))
            keys = sorted(tracks)
            for key in keys:
                tracks[key].sort()
            starts = {key: [item[0] for item in tracks[key]] for key in keys}
            longest = {key: max(item[1] - item[0] for item in tracks[key]) for key in keys}
            for key in keys:
                for low, high, name in tracks[key]:
                    if name not in victims:
                        continue
                    first = bisect.bisect_left(keys, key - reach)
                    last = bisect.bisect_right(keys, key + reach)
                    for other in keys[first:last]:
                        if other == key:
                            continue
                        items = tracks[other]
                        begin = bisect.bisect_left(starts[other], low - longest[other])
                        end = bisect.bisect_right(starts[other], high)
                        for other_low, other_high, other_name in items[begin:end]:
                            if other_name == name:
                                continue
                            overlap = min(high, other_high) - max(low, other_low)
                            if overlap > 0:
                                runs[(name, other_name, layer)] += overlap
    return runs


# SPEF
def read_spef(path):
    """Per net: total, ground and coupling capacitance (pF), couplings by other net, and pins of the net."""
    names = {}
    nets = {}
    pin_net = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(words) == 2 and key[1:].isdigit():
                names[key] = plain(words[1])
                continue
            if key == "*D_NET":
                if section == "net":
                    fail(f"{path}: net {name} has no *END")
                name = names.get(words[1], plain(words[1]))
                current = {"total": float(words[2]), "ground": 0.0, "coupling": 0.0, "pairs": []}
                nets[name] = current
                section = "net"
                continue
            if section != "net":
                continue
            if key in ("*CONN", "*CAP", "*RES", "*END"):
                section = "net" if key != "*END" else None
                current["part"] = key
                continue
            part = current.get("part")
            if part == "*CONN" and key in ("*I", "*P"):
                pin_net[words[1]] = name
            elif part == "*CAP":
                if len(words) == 3:
                    current["ground"] += float(words[2])
                elif len(words) == 4:
                    current["coupling"] += float(words[3])
                    current["pairs"].append((words[2], float(words[3])))
                else:
                    fail(f"{path}: unparsed capacitor line: {line.strip()}")
    if not nets:
        fail(f"{path} has no D_NET")
    if section == "net":
        fail(f"{path} ends inside net {name}")
    for name, net in nets.items():
        if abs(net["total"] - net["ground"] - net["coupling"]) > 1e-3 * net["total"] + 1e-6:
            fail(f"{path}: capacitors of net {name} do not add up to its total {net['total']}")

    # the other node is a net's inner node (*12:3) or a pin (*345:A) of some net
    for name, net in nets.items():
        by_net = defaultdict(float)
        for node, value in net.pop("pairs"):
            head = node.rsplit(":", 1)[0]
            if node in pin_net:
                other = pin_net[node]
            elif head in names:
                other = names[head]
            else:
                other = plain(head)
            by_net[other] += value
        net["by_net"] = dict(by_net)
        net.pop("part", None)
    return nets


def neighbours(name, ports, top_spef, partition_spef):
    """Coupling (pF) of a top net to each other net, the partitions' inner nets by their full names."""
    coupled = defaultdict(float)
    for other, value in top_spef[name]["by_net"].items():
        coupled[other] += value
    for port in ports:
        instance, pin = port.split("/", 1)
        inner = partition_spef.get(pin)
        if inner is None:
            fail(f"partition port {port} has no parasitics in the partition's SPEF")
        for other, value in inner["by_net"].items():
            coupled[f"{instance}/{other}"] += value
    return dict(coupled)


# LIBERTY
def max_transitions(paths):
    """max_transition by (cell, pin) and each library's default, in ns."""
    limits = {}
    for path in paths:
        default = None
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell, pin = match.group(2), None
                        limits.setdefault((cell, None), default)
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r"\s*(default_max_transition|max_transition)\s*:\s*\"?([\d.eE+-]+)\"?", line)
                if not match:
                    continue
                value = float(match.group(2))
                if match.group(1) == "default_max_transition":
                    default = value
                elif cell is not None:
                    limits[(cell, pin)] = value
        if default is None:
            fail(f"{path} has no default_max_transition")
        for key, value in list(limits.items()):
            if value is None:
                limits[key] = default
    return limits


def limit_of(limits, cell, pin):
    bus = pin.split("[")[0]
    for key in ((cell, pin), (cell, bus), (cell, None)):
        if limits.get(key) is not None:
            return limits[key]
    return None


def number(text):
    if text in ("", None):
        return None
    value = float(text)
    return value if math.isfinite(value) else None


def read_list(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty list {path}")
    return [line for line in path.read_text().splitlines() if line.strip()]


def read_timing(folder):
    nets_path, pins_path = folder / "nets.csv", folder / "pins.csv"
    for path in (nets_path, pins_path):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing or empty timing table {path}")
    with open(nets_path) as handle:
        nets = {row["net"]: row for row in csv.DictReader(handle)}
    pins = defaultdict(list)
    with open(pins_path) as handle:
        for row in csv.DictReader(handle):
            pins[row["net"]].append(row)
    return nets, pins


def read_drivers(path):
    """Sharpest and slowest driver edge of every top net at the slow corner, in ns."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty driver table {path}")
    edges = {}
    with open(path) as handle:
        for row in csv.DictReader(handle):
            slews = [number(row[key]) for key in ("slew_rise", "slew_fall") if number(row[key])]
            if slews:
                low, high = edges.get(row["net"], (min(slews), max(slews)))
                edges[row["net"]] = (min(low, *slews), max(high, *slews))
    if not edges:
        fail(f"{path} holds no driver slew")
    return edges


LOAD_HEADER = ["net", "load", "endpoint", "cell", "lib_pin", "class", "clocks"]
LOAD_CLASSES = ("sampled", "asynchronous", "clock", "port", "unchecked")
AGGRESSOR_HEADER = ["net", "driver", "kind", "clocks", "arrival_min", "arrival_max", "arrival_max_rise",
                    "arrival_max_fall", "arrival_min_rise", "arrival_min_fall", "slew_min", "slew_max"]
AGGRESSOR_KINDS = ("data", "clock", "static", "unclocked", "unknown", "undriven")


def read_table(path, header):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing or empty table {path}")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != header:
            fail(f"{path}: header is not {','.join(header)}")
        rows = []
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line of {len(fields)} fields")
            rows.append(dict(zip(header, fields)))
    return rows


def read_loads(path):
    """Endpoints that each net's loads reach, with their class and sampling clocks."""
    loads = defaultdict(list)
    for row in read_table(path, LOAD_HEADER):
        if row["class"] not in LOAD_CLASSES:
            fail(f"{path}: unknown load class {row['class']} at {row['endpoint']}")
        if row["class"] in ("sampled", "clock") and not row["clocks"]:
            row["class"] = "unchecked"
        loads[row["net"]].append(row)
    return loads


def read_aggressors(path, listed):
    """Kind, clocks, arrivals and slews of every listed neighbour."""
    table = {}
    for row in read_table(path, AGGRESSOR_HEADER):
        if row["kind"] not in AGGRESSOR_KINDS:
            fail(f"{path}: unknown kind {row['kind']} of neighbour {row['net']}")
        for key in AGGRESSOR_HEADER[4:]:
            row[key] = number(row[key])
        table[row["net"]] = row
    missing = sorted(set(listed) - set(table))
    if missing:
        fail(f"{path} has no row for {len(missing)} listed neighbours, such as {missing[0]}")
    return table


def switching(aggressor_late, aggressor_early, own_slew, guard):
    """Earliest start and latest end (ns) of a neighbour's edges, with the victim's own recovery.

    An edge is a ramp through its arrival over its slew / 0.8, so it starts and ends half of that
    away. The victim's holding driver then restores the net to a tenth of the glitch within one of
    its own slews. A guard widens the window at both ends.
    """
    if aggressor_late["kind"] == "clock":
        starts = [aggressor_early["arrival_min_rise"], aggressor_early["arrival_min_fall"]]
    else:
        starts = [aggressor_early["arrival_min"]]
    ends = [aggressor_late["arrival_max"]]
    late_slew, early_slew = aggressor_late["slew_max"], aggressor_early["slew_max"]
    if None in starts + ends + [late_slew, early_slew]:
        return None
    return min(starts) - early_slew / 1.6 - guard, max(ends) + late_slew / 1.6 + own_slew + guard


def stage(pins, side):
    """Worst load (slew, slack) and the delay from the driver's latest input to that load."""
    arrival = "arrival_max" if side == "max" else "arrival_min"
    loads = [row for row in pins if row["role"] == "load" and number(row[arrival]) is not None]
    inputs = [number(row[arrival]) for row in pins if row["role"] == "driver_input" and number(row[arrival]) is not None]
    if not loads:
        return None
    if side == "max":
        end = max(number(row[arrival]) for row in loads)
        start = max(inputs) if inputs else None
    else:
        end = min(number(row[arrival]) for row in loads)
        start = min(inputs) if inputs else None
    return end - start if start is not None else None


def slack(pins, side):
    values = [number(row[f"slack_{side}"]) for row in pins if number(row[f"slack_{side}"]) is not None]
    return min(values) if values else None


def distribution(values, edges):
    rows = []
    for low, high in zip(edges, edges[1:]):
        rows.append((low, high, sum(low <= value < high for value in values)))
    return rows


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def show(value, digits=3):
    return "n/a" if value is None else f"{value:.{digits}f}"


# STAGES
def select(args):
    components, nets, units = read_def(args.definition)
    width, height = macro_size(args.lef, args.partition)
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master != args.partition:
            continue
        w, h = (width, height) if orient in ("N", "S", "FN", "FS") else (height, width)
        boxes[name] = (x / units, y / units, x / units + w, y / units + h)
    if not boxes:
        fail(f"{args.definition} places no {args.partition}")

    chosen = {}
    for name, net in nets.items():
        if net["use"] != "SIGNAL":
            continue
        into = sorted(f"{instance}/{pin}" for instance, pin in net["pins"] if instance in boxes)
        over = defaultdict(float)
        for segment in net["segments"]:
            for partition, box in boxes.items():
                length = inside(segment, box)
                if length is not None and segment[0] == "TopMetal1":
                    over[partition] += length
        if into or over:
            chosen[name] = {"into": into, "over": dict(over)}
    if not chosen:
        fail("no net runs into or over a partition")

    runs = parallel_runs(nets, set(chosen))
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "nets.txt").write_text("".join(f"{name}\n" for name in sorted(chosen)))
    write_csv(args.out / "selected_nets.csv", ["net", "partition_pins", "over_partition_um"],
              [(name, " ".join(item["into"]),
                " ".join(f"{key}:{value:.1f}" for key, value in sorted(item["over"].items())))
               for name, item in sorted(chosen.items())])
    write_csv(args.out / "runs_all.csv", ["net", "neighbour", "neighbour_use", "layer", "parallel_um"],
              [(victim, other, nets[other]["use"], layer, f"{length:.2f}")
               for (victim, other, layer), length in sorted(runs.items(), key=lambda item: -item[1])])
    # Every neighbour of a chosen net in either extraction, for the timing runs to
    # give its clocks and switching window.
    top_spef = read_spef(args.top_spef)
    partition_spef = read_spef(args.partition_spef)
    aggressors = set()
    for name, item in chosen.items():
        if name in top_spef:
            aggressors.update(neighbours(name, item["into"], top_spef, partition_spef))
    (args.out / "aggressors.txt").write_text("".join(f"{name}\n" for name in sorted(aggressors)))
    print(f"crosstalk_report: {len(chosen)} nets into or over {len(boxes)} partitions, "
          f"{len(runs)} neighbour runs on {', '.join(LAYERS)}, {len(aggressors)} neighbours in the extractions")


def report(args):
    out = args.out
    selected = {}
    selected_path = out / "selected_nets.csv"
    if not selected_path.is_file() or selected_path.stat().st_size == 0:
        fail(f"missing net selection {selected_path}")
    with open(selected_path) as handle:
        for row in csv.DictReader(handle):
            selected[row["net"]] = row
    runs = []
    with open(out / "runs_all.csv") as handle:
        for row in csv.DictReader(handle):
            runs.append(row)

    limits_toml = tomllib.loads(Path(args.limits).read_text())
    signoff_slew = limits_toml.get("timing", {}).get("max_slew_ns")
    limits = max_transitions(args.liberty)
    top_spef = read_spef(args.top_spef)
    partition_spef = read_spef(args.partition_spef)
    timing = {tag: read_timing(out / tag) for tag in ("slow_nominal", "slow_miller", "fast_nominal", "fast_miller")}
    # Nets held constant in func mode (scan enables) take their edges from shift mode.
    edges = read_drivers(out / "slow_shift" / "drivers.csv")
    edges.update(read_drivers(out / "slow_nominal" / "drivers.csv"))
    sharpest = min(low for low, _ in edges.values())
    endpoint_table = read_loads(out / "slow_nominal" / "loads.csv")
    listed = [line.strip() for line in read_list(out / "aggressors.txt")]
    neighbour_tables = {tag: read_aggressors(out / tag / "aggressors.csv", listed)
                        for tag in ("slow_nominal", "slow_miller", "fast_miller")}

    # PER NET
    rows = []
    unloaded = []
    for name in sorted(selected):
        for tag, (nets, pins) in timing.items():
            if name not in nets:
                fail(f"net {name} is missing from the {tag} timing tables")
        nets, pins = timing["slow_nominal"]
        loads = [row for row in pins[name] if row["role"] == "load"]
        if not loads:
            unloaded.append(name)
            continue
        if name not in top_spef:
            fail(f"net {name} has no parasitics in {args.top_spef}")
        worst = None
        for row in loads:
            slew = max(value for value in (number(row["slew_rise"]), number(row["slew_fall"]), 0.0)
                       if value is not None)
            limit = limit_of(limits, row["cell"], row["lib_pin"])
            if limit is None:
                fail(f"no max_transition for {row['cell']}/{row['lib_pin']} at {row['pin']}")
            if worst is None or slew / limit > worst[0] / worst[1]:
                worst = (slew, limit, row["pin"])

        coupling = top_spef[name]["coupling"]
        wire = top_spef[name]["total"]
        ports = selected[name]["partition_pins"].split()
        for port in ports:
            inner = partition_spef.get(port.split("/", 1)[1])
            if inner is None:
                fail(f"partition port {port} has no parasitics in {args.partition_spef}")
            coupling += inner["coupling"]
        total = number(nets[name]["capacitance"])
        if not total:
            fail(f"net {name} has no capacitance in the timing tables")
        share = coupling / total
        by_net = top_spef[name]["by_net"]
        aggressor = max(by_net, key=by_net.get) if by_net else ""

        # Holding driver: R from its slower edge into the whole load (10-90% = 2.2 RC).
        # Each neighbour injects Cc * Vdd / ramp through it, the ramp being the
        # neighbour's sharper edge over 0.8 of the swing. Couplings inside the
        # partition and to neighbours without a known driver take the sharpest edge
        # of the top.
        own = [edges[name][1]] if name in edges else []
        if not own:
            fail(f"net {name} has no driver slew")
        holding = own[0] / (2.2 * total)
        injected = 0.0
        for other, value in by_net.items():
            ramp = (edges[other][0] if other in edges else sharpest) / 0.8
            injected += value / ramp
        injected += (coupling - top_spef[name]["coupling"]) / (sharpest / 0.8)
        held = min(VDD * share, holding * injected * VDD)

        late = stage(pins[name], "max")
        late_miller = stage(timing["slow_miller"][1][name], "max")
        early = stage(timing["fast_nominal"][1][name], "min")
        early_miller = stage(timing["fast_miller"][1][name], "min")
        delta_late = late_miller - late if None not in (late, late_miller) else None
        delta_early = early - early_miller if None not in (early, early_miller) else None
        rows.append({
            "net": name, "kind": "into and over" if selected[name]["over_partition_um"] else "into" if ports else "over", "ports": " ".join(ports),
            "over_um": selected[name]["over_partition_um"],
            "slew": worst[0], "limit": worst[1], "slew_pin": worst[2],
            "total_ff": total * 1000, "wire_ff": wire * 1000, "coupling_ff": coupling * 1000,
            "share": share, "glitch": VDD * share, "held": held, "holding_ohm": holding * 1000,
            "aggressor": aggressor,
            "aggressor_ff": by_net.get(aggressor, 0.0) * 1000,
            "setup": slack(pins[name], "max"), "setup_miller": slack(timing["slow_miller"][1][name], "max"),
            "hold": slack(timing["fast_nominal"][1][name], "min"),
            "hold_miller": slack(timing["fast_miller"][1][name], "min"),
            "delta_late": delta_late, "delta_early": delta_early,
        })
    if not rows:
        fail("no selected net has a load")

    # LOAD AND NEIGHBOUR CLASSES
    # A net whose loads all sample in one clock, and which is timed there, takes
    # a glitch only from a neighbour that can switch near the capture edge: one
    # in another clock or in none, one of unknown kind, and one in the same clock
    # whose switching window, from its own timing with coupling doubled (late,
    # slow) and removed (early, fast), overlaps the loads' required window. Every
    # other net keeps the full bound.
    late_pins, early_pins = timing["slow_miller"][1], timing["fast_miller"][1]
    late_table, early_table = neighbour_tables["slow_miller"], neighbour_tables["fast_miller"]
    nominal_table = neighbour_tables["slow_nominal"]
    pairs = []
    for row in rows:
        name = row["net"]
        if name not in endpoint_table:
            fail(f"net {name} has no row in the load table")
        endpoints = endpoint_table[name]
        row["load_classes"] = defaultdict(int)
        for item in endpoints:
            label = item["class"] if item["class"] != "sampled" else f"sampled in {item['clocks']}"
            row["load_classes"][label] += 1
        unclocked = [item for item in endpoints if item["class"] != "sampled"]
        row["acting"] = unclocked[0]["endpoint"] if unclocked else ""
        sampled_loads = {item["load"] for item in endpoints} - {item["load"] for item in unclocked}
        clocks = {clock for item in endpoints if item["class"] == "sampled" for clock in item["clocks"].split()}
        late = [number(item["required_max"]) for item in late_pins[name] if item["pin"] in sampled_loads]
        early = [number(item["required_min"]) for item in early_pins[name] if item["pin"] in sampled_loads]
        row["required_max"] = min(late) if late and None not in late else None
        row["required_min"] = max(early) if early and None not in early else None
        if unclocked:
            row["class"] = "acts without a clock"
        elif row["required_max"] is None or row["required_min"] is None:
            row["class"] = "untimed in func"
        else:
            row["class"] = f"sampled in {' '.join(sorted(clocks))}"
        own = edges[name][1]

        counted = injected = 0.0
        row["by_class"] = defaultdict(float)
        row["covered"] = 0
        row["setup_margin"] = row["hold_margin"] = None
        timed = row["required_max"] is not None and row["required_min"] is not None and len(clocks) == 1
        for other, value in neighbours(name, row["ports"].split(), top_spef, partition_spef).items():
            if other not in nominal_table:
                fail(f"neighbour {other} of net {name} is not in {out / 'aggressors.txt'}")
            entry = nominal_table[other]
            kind, other_clocks = entry["kind"], entry["clocks"]
            margins = (None, None)
            if kind == "static":
                label, status = "static", "held"
            elif kind in ("unknown", "undriven"):
                label, status = "unknown", "asynchronous"
            elif kind == "unclocked":
                label, status = "unclocked", "asynchronous"
            else:
                label = other_clocks + (" tree" if kind == "clock" else "")
                status = "asynchronous"
                if set(other_clocks.split()) == clocks:
                    status = "victim untimed"
                    if timed:
                        status = "near the edge"
                        window = switching(late_table[other], early_table[other], own, args.window_guard)
                        if window is not None:
                            start, end = window
                            margins = (row["required_max"] - end, start - row["required_min"])
                            if min(margins) >= 0:
                                status = "covered"
                                row["covered"] += 1
                                if row["setup_margin"] is None or margins[0] < row["setup_margin"]:
                                    row["setup_margin"] = margins[0]
                                if row["hold_margin"] is None or margins[1] < row["hold_margin"]:
                                    row["hold_margin"] = margins[1]
            row["by_class"][f"{label}, {status}"] += value
            pairs.append((name, other, value, label, status, *margins))
            if status in ("asynchronous", "near the edge", "victim untimed"):
                counted += value
                slew = entry["slew_min"] if entry["slew_min"] else sharpest
                injected += value / (slew / 0.8)
        total = row["total_ff"] / 1000
        holding = row["holding_ohm"] / 1000
        row["counted_share"] = counted / total
        row["counted_held"] = min(VDD * counted / total, holding * injected * VDD)
        row["full"] = not row["class"].startswith("sampled")
        row["judged_share"] = row["share"] if row["full"] else row["counted_share"]
        row["judged_held"] = row["held"] if row["full"] else row["counted_held"]

    # RULE
    # A glitch on a net that acts without a clock, or that the mode leaves
    # untimed, is judged with every neighbour switching. On a net sampled in one
    # clock it is judged from the neighbours that can switch near the capture edge.
    slew_share = args.slew_share
    breaks = []
    for row in rows:
        row["sensitive"] = row["full"]
        reasons = []
        reference = min(row["limit"], signoff_slew) if signoff_slew else row["limit"]
        if row["slew"] > slew_share * reference:
            reasons.append("slew")
        if row["judged_share"] > args.coupling_share and row["judged_held"] > args.glitch_share * VDD:
            reasons.append("glitch")
        if row["delta_late"] is not None and row["setup"] is not None and row["delta_late"] >= row["setup"]:
            reasons.append("setup")
        if row["delta_early"] is not None and row["hold"] is not None and row["delta_early"] >= row["hold"]:
            reasons.append("hold")
        for side in ("setup_miller", "hold_miller"):
            if row[side] is not None and row[side] < 0:
                reasons.append(side)
        row["breaks"] = " ".join(reasons)
        if reasons:
            breaks.append(row)

    header = ["net", "kind", "partition_pins", "over_partition_um", "worst_load_slew_ns", "max_transition_ns",
              "worst_load_pin", "total_cap_ff", "top_wire_cap_ff", "coupling_cap_ff", "coupling_share",
              "glitch_charge_sharing_v", "holding_driver_ohm", "glitch_held_v", "largest_aggressor", "largest_aggressor_ff", "setup_slack_ns", "setup_slack_miller_ns",
              "delta_delay_late_ns", "hold_slack_fast_ns", "hold_slack_fast_miller_ns", "delta_delay_early_ns",
              "glitch_sensitive", "load_class", "load_endpoints", "required_max_ns", "required_min_ns",
              "near_edge_share", "glitch_near_edge_v", "covered_neighbours", "window_setup_margin_ns",
              "window_hold_margin_ns", "breaks"]
    write_csv(out / "nets.csv", header, [
        (row["net"], row["kind"], row["ports"], row["over_um"], show(row["slew"]), show(row["limit"]), row["slew_pin"],
         show(row["total_ff"], 2), show(row["wire_ff"], 2), show(row["coupling_ff"], 2), show(row["share"], 4),
         show(row["glitch"]), show(row["holding_ohm"], 0), show(row["held"]), row["aggressor"], show(row["aggressor_ff"], 2), show(row["setup"]),
         show(row["setup_miller"]), show(row["delta_late"], 4), show(row["hold"]), show(row["hold_miller"]),
         show(row["delta_early"], 4), "yes" if row["sensitive"] else "no", row["class"],
         " ".join(f"{label.replace(' ', '_')}:{count}" for label, count in sorted(row["load_classes"].items())),
         show(row["required_max"]), show(row["required_min"]), show(row["counted_share"], 4), show(row["counted_held"]),
         row["covered"], show(row["setup_margin"]), show(row["hold_margin"]), row["breaks"]) for row in rows])
    write_csv(out / "neighbours.csv", ["net", "neighbour", "coupling_ff", "neighbour_class", "status",
                                         "window_setup_margin_ns", "window_hold_margin_ns"],
              [(name, other, f"{value * 1000:.3f}", label, status, show(setup), show(hold))
               for name, other, value, label, status, setup, hold in pairs])

    # RUNS WITH THEIR COUPLING
    longest = defaultdict(list)
    for run in runs:
        if run["net"] in selected:
            longest[run["layer"]].append(run)
    top_runs = []
    for layer in LAYERS:
        ranked = sorted(longest[layer], key=lambda run: -float(run["parallel_um"]))
        seen = set()
        for run in ranked:
            pair = frozenset((run["net"], run["neighbour"]))
            if pair in seen:
                continue
            seen.add(pair)
            coupled = top_spef.get(run["net"], {}).get("by_net", {}).get(run["neighbour"], 0.0) * 1000
            top_runs.append((layer, run["net"], run["neighbour"], run["neighbour_use"], float(run["parallel_um"]),
                             coupled))
            if len(seen) == 20:
                break
    write_csv(out / "runs_longest.csv", ["layer", "net", "neighbour", "neighbour_use", "parallel_um",
                                         "pair_coupling_ff"],
              [(layer, net, other, use, f"{length:.1f}", f"{coupled:.2f}")
               for layer, net, other, use, length, coupled in top_runs])

    # SUMMARY
    lines = [f"# generated by make crosstalk-report (scripts/crosstalk_report.py, scripts/crosstalk_timing.tcl) "
             f"from the layout of run {args.run}",
             f"# inputs: the top's routed DEF, netlist and SPEF of run {args.run} and the partition's netlist and SPEF "
             f"of run {args.partition_run}", ""]
    into = sum(bool(row["ports"]) for row in rows)
    over = sum(bool(row["over_um"]) for row in rows)
    lines += [f"Nets: {len(rows)} top-level signal nets with loads, {into} with a pin on a partition instance and "
              f"{over} with TopMetal1 wires over a partition outline. {len(unloaded)} partition outputs without a load "
              "at the top are left out.",
              "Timing: flat netlists of both levels with their own SPEF, func mode, slow corner (setup, slews) and "
              "fast corner (hold).", ""]
    lines.append("TRANSITIONS AT THE LOADS (slow corner)")
    lines.append(f"sign-off limit timing.max_slew_ns: {signoff_slew if signoff_slew else 'not set'}, "
                 "so the library's max_transition at each load pin applies")
    ratios = [row["slew"] / row["limit"] for row in rows]
    for low, high, count in distribution(ratios, [0, 0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.8, 1.0, 99]):
        lines.append(f"  slew / max_transition {low:4.1f} to {high:4.1f}: {count:6d}")
    slews = [row["slew"] for row in rows]
    for low, high, count in distribution(slews, [0, 0.1, 0.2, 0.3, 0.5, 0.75, 1.0, 1.5, 2.0, 99]):
        lines.append(f"  slew {low:4.2f} to {high:5.2f} ns: {count:6d}")
    lines.append("  worst 20: net, worst load pin, slew ns, max_transition ns, setup slack ns")
    for row in sorted(rows, key=lambda row: -row["slew"] / row["limit"])[:20]:
        lines.append(f"    {row['net']:40s} {row['slew_pin']:40s} {row['slew']:6.3f} {row['limit']:6.3f} "
                     f"{show(row['setup']):>7s}")
    lines.append("")

    lines.append("PARALLEL RUNS (DEF wires, same layer, centre lines at most one pitch apart)")
    for layer, shape in LAYERS.items():
        spacing = shape["pitch"] - shape["width"]
        lines.append(f"  {layer}: {shape['direction']}, pitch {shape['pitch']} um, width {shape['width']} um, "
                     f"neighbour at {spacing:.2f} um edge to edge")
    lines.append("  longest 20 per layer: layer, net, neighbour (use), parallel um, their coupling in the SPEF fF")
    for layer, net, other, use, length, coupled in top_runs:
        lines.append(f"    {layer:9s} {net:38s} {other:38s} {use:6s} {length:8.1f} {coupled:7.2f}")
    lines.append("")

    lines.append("COUPLING SHARE (top SPEF coupling capacitors, plus those of the partition's port nets)")
    for low, high, count in distribution([row["share"] for row in rows], [0, 0.05, 0.1, 0.15, 0.2, 0.3, 0.5, 1.01]):
        lines.append(f"  share {low:4.2f} to {high:4.2f}: {count:6d}")
    lines.append("  largest 20: net, coupling fF, total fF, share, glitch V, largest neighbour (fF)")
    for row in sorted(rows, key=lambda row: -row["share"])[:20]:
        lines.append(f"    {row['net']:40s} {row['coupling_ff']:7.2f} {row['total_ff']:7.2f} {row['share']:6.3f} "
                     f"{row['glitch']:6.3f}  {row['aggressor']} ({row['aggressor_ff']:.2f})")
    lines.append("")

    lines.append(f"NOISE AND DELAY BOUNDS (glitch = {VDD} V x Cc / Ctotal; delta delay = stage delay with coupling x "
                 f"{MILLER:.0f} minus nominal, slow; nominal minus coupling x 0, fast)")
    glitches = [row["glitch"] for row in rows]
    lines.append(f"  charge sharing, no holding driver: max {max(glitches):.3f} V, "
                 f"{sum(value > args.glitch_share * VDD for value in glitches)} nets above {args.glitch_share:.0%} "
                 f"of {VDD} V")
    held = [row["held"] for row in rows]
    lines.append(f"  with the holding driver (R from its slower edge, neighbours at their sharper edge): max "
                 f"{max(held):.3f} V, {sum(value > args.glitch_share * VDD for value in held)} nets above "
                 f"{args.glitch_share:.0%} of {VDD} V")
    for low, high, count in distribution(held, [0, 0.05, 0.1, 0.15, 0.2, 0.24, 0.3, 0.5, 2]):
        lines.append(f"    glitch {low:4.2f} to {high:4.2f} V: {count:6d}")
    lines.append("  largest 20 with the holding driver: net, glitch V, holding ohm, charge sharing V, largest "
                 "neighbour")
    for row in sorted(rows, key=lambda row: -row["held"])[:20]:
        lines.append(f"    {row['net']:40s} {row['held']:6.3f} {row['holding_ohm']:7.0f} {row['glitch']:6.3f}  "
                     f"{row['aggressor']}")
    late = [row for row in rows if row["delta_late"] is not None and row["setup"] is not None]
    early = [row for row in rows if row["delta_early"] is not None and row["hold"] is not None]
    if late:
        worst_late = max(late, key=lambda row: row["delta_late"])
        tightest = min(late, key=lambda row: row["setup"] - row["delta_late"])
        lines.append(f"  late delta delay max {worst_late['delta_late']:.4f} ns on {worst_late['net']}; "
                     f"least setup slack left {tightest['setup'] - tightest['delta_late']:.3f} ns on "
                     f"{tightest['net']}")
    if early:
        worst_early = max(early, key=lambda row: row["delta_early"])
        tightest = min(early, key=lambda row: row["hold"] - row["delta_early"])
        lines.append(f"  early delta delay max {worst_early['delta_early']:.4f} ns on {worst_early['net']}; "
                     f"least hold slack left {tightest['hold'] - tightest['delta_early']:.3f} ns on {tightest['net']}")
    for side, label in (("setup_miller", "setup, slow, every coupling x 2"),
                        ("hold_miller", "hold, fast, every coupling x 0")):
        values = [row[side] for row in rows if row[side] is not None]
        lines.append(f"  worst {label}: {min(values):.3f} ns over {len(values)} nets")
    lines.append("")

    rule_v = args.glitch_share * VDD
    lines.append("GLITCH BY LOAD CLASS (func; each load followed through combinational cells, into the partition, to "
                 "the pins that use the value)")
    lines.append("  sampled in a clock: every endpoint is a data pin with a check on that clock's edge, and the net is "
                 "timed; judged from the neighbours that can switch near the capture edge")
    lines.append("  acts without a clock: some endpoint is a set or clear, a latch input, a clock pin, a port or a pin "
                 "without a check; judged with every neighbour switching")
    lines.append("  untimed in func: sampled, but the mode leaves the net without a required time (case analysis); "
                 "judged with every neighbour switching")
    lines.append("  class, nets, worst glitch as judged V, nets above the rule")
    for label in sorted({row["class"] for row in rows}):
        members = [row for row in rows if row["class"] == label]
        worst = max(members, key=lambda row: row["judged_held"])
        over = sum(row["judged_share"] > args.coupling_share and row["judged_held"] > rule_v for row in members)
        lines.append(f"    {label:24s} {len(members):5d}  {worst['judged_held']:6.3f} ({worst['net']})  {over:4d}")
    lines.append("  neighbour coupling over all nets by the neighbour's clock and its status, fF (pairs)")
    totals = defaultdict(lambda: [0.0, 0])
    for _, _, value, label, status, _, _ in pairs:
        totals[label, status][0] += value * 1000
        totals[label, status][1] += 1
    labels = [label for clock in args.clocks for label in (clock, f"{clock} tree")] + ["static", "unclocked", "unknown"]
    labels += sorted({label for label, _ in totals} - set(labels))
    for label in labels:
        entries = sorted((key for key in totals if key[0] == label), key=lambda key: -totals[key][0])
        if not entries:
            lines.append(f"    {label + ', none':36s} {0.0:10.1f} (0)")
        for key in entries:
            lines.append(f"    {', '.join(key):36s} {totals[key][0]:10.1f} ({totals[key][1]})")
    covered = [row for row in rows if row["setup_margin"] is not None]
    if covered:
        setup_row = min(covered, key=lambda row: row["setup_margin"])
        hold_row = min(covered, key=lambda row: row["hold_margin"])
        lines.append(f"  neighbours in the sampling clock whose switching window clears the loads' required window: "
                     f"{sum(row['covered'] for row in rows)}; least margin to setup {setup_row['setup_margin']:.3f} ns "
                     f"on {setup_row['net']} (slow, coupling x 2), to hold {hold_row['hold_margin']:.3f} ns on "
                     f"{hold_row['net']} (fast, coupling x 0)")
    sampled = [row for row in rows if not row["full"]]
    if sampled:
        worst = max(sampled, key=lambda row: row["counted_held"])
        lines.append(f"  nets sampled in a clock: {len(sampled)}; glitch from neighbours near the edge max "
                     f"{worst['counted_held']:.3f} V on {worst['net']} (share {worst['counted_share']:.3f}), "
                     f"{sum(row['counted_held'] > rule_v for row in sampled)} above {rule_v:.2f} V")
    lines.append("")

    detail = [row for row in rows if row["full"] or any(
        re.sub(r"\[\d+\]$", "", port.split("/", 1)[1]) in args.asynchronous_ports for port in row["ports"].split())]
    lines.append(f"  nets judged with every neighbour, and nets into the partition ports named as asynchronous "
                 f"({' '.join(args.asynchronous_ports)}): {len(detail)}")
    for row in sorted(detail, key=lambda row: -row["judged_held"]):
        classes = ", ".join(f"{label} {count}" for label, count in sorted(row["load_classes"].items()))
        lines.append(f"    {row['net']:12s} {row['ports']:30s} {row['class']}; endpoints: {classes}")
        if row["acting"]:
            lines.append(f"      acting without a clock: {row['acting']}")
        lines.append(f"      every neighbour: share {row['share']:.3f}, glitch {row['held']:.3f} V "
                     f"(holding {row['holding_ohm']:.0f} ohm, largest neighbour {row['aggressor']} "
                     f"{row['aggressor_ff']:.2f} fF)")
        lines.append(f"      neighbours near the edge: share {row['counted_share']:.3f}, glitch "
                     f"{row['counted_held']:.3f} V; judged {row['judged_held']:.3f} V")
        parts = ", ".join(f"{key} {value * 1000:.1f}" for key, value in sorted(row["by_class"].items(),
                                                                               key=lambda item: -item[1]))
        lines.append(f"      neighbours, fF: {parts}")
        if row["setup_margin"] is not None:
            lines.append(f"      covered in the sampling clock: {row['covered']}, least window margin "
                         f"{row['setup_margin']:.3f} ns to setup, {row['hold_margin']:.3f} ns to hold; own slack "
                         f"{show(row['setup_miller'])} ns setup (slow, x 2), {show(row['hold_miller'])} ns hold "
                         f"(fast, x 0)")
    lines.append("")

    lines.append(f"RULE: every net's load slew within {slew_share:.0%} of max_transition, and slack met with every "
                 "coupling x 2 (setup, slow) and x 0 (hold, fast), so that each net's delta delay is below its slack. "
                 f"Every net keeps a coupling share below {args.coupling_share:.0%} or a glitch with its holding "
                 f"driver below {args.glitch_share:.0%} of {VDD} V, with every neighbour switching where a load acts "
                 "without a clock or the mode leaves the net untimed, and with the neighbours that can switch near "
                 "the capture edge where every load samples in one clock.")
    lines.append(f"  nets that break it: {len(breaks)}")
    for row in sorted(breaks, key=lambda row: -row["judged_held"]):
        lines.append(f"    {row['net']:40s} {row['breaks']:14s} ports {row['ports']}, {row['class']}, slew "
                     f"{row['slew']:.3f} ns, share {row['judged_share']:.3f}, glitch {row['judged_held']:.3f} V, "
                     f"holding {row['holding_ohm']:.0f} ohm, neighbour {row['aggressor']}")
    lines += ["", "NOT COVERED",
              "  clock nets (USE CLOCK, with their own spacing rule) are neither victims here nor left out as neighbours",
              "  the top's extraction sees the partitions as abstracts, so TopMetal1 over a partition has no coupling "
              "to the partition's own Metal5 wires",
              "  both glitch figures are upper bounds with every neighbour switching at once in one direction",
              "  load classes and switching windows are those of func mode; shift mode, with the resets held inactive, "
              "is not judged",
              "  nets inside a partition past its first cell (the net from a port buffer to its register) are the "
              "partition's own"]
    (out / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"crosstalk_report: {len(breaks)} of {len(rows)} nets break the rule")


def main():
    parser = argparse.ArgumentParser(description="Crosstalk figures of the top-level nets into and over partitions.")
    commands = parser.add_subparsers(dest="command", required=True)
    nets = commands.add_parser("select")
    nets.add_argument("--def", dest="definition", required=True, type=Path)
    nets.add_argument("--lef", required=True, type=Path)
    nets.add_argument("--partition", required=True)
    nets.add_argument("--out", required=True, type=Path)
    nets.add_argument("--top-spef", required=True, type=Path)
    nets.add_argument("--partition-spef", required=True, type=Path)
    summary = commands.add_parser("report")
    summary.add_argument("--out", required=True, type=Path)
    summary.add_argument("--top-spef", required=True, type=Path)
    summary.add_argument("--partition-spef", required=True, type=Path)
    summary.add_argument("--liberty", required=True, nargs="+", type=Path)
    summary.add_argument("--limits", required=True, type=Path)
    summary.add_argument("--run", required=True)
    summary.add_argument("--partition-run", required=True)
    summary.add_argument("--slew-share", type=float, default=0.5)
    summary.add_argument("--coupling-share", type=float, default=0.2)
    summary.add_argument("--glitch-share", type=float, default=0.2)
    summary.add_argument("--asynchronous-ports", nargs="+", default=[], help="partition ports listed in detail")
    summary.add_argument("--clocks", nargs="+", required=True, help="the design's clocks, each listed as a class")
    summary.add_argument("--window-guard", type=float, default=0.0,
                         help="ns added at both ends of a neighbour's switching window")
    args = parser.parse_args()
    for value in vars(args).values():
        for path in value if isinstance(value, list) else [value]:
            if isinstance(path, Path) and path.suffix and not path.is_file():
                fail(f"missing input {path}")
    select(args) if args.command == "select" else report(args)


if __name__ == "__main__":
    main()
