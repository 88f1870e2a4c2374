#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

NAMED = ("register", "clock_gate", "macro", "block")
CLOCK_THROUGH = ("buffer", "inverter")
GROUPS = ("clock", "registers", "logic", "srams", "leakage")
GROUP_TITLES = {"clock": "clock network", "registers": "registers", "logic": "combinational logic",
                "srams": "SRAMs", "leakage": "leakage", "blocks": "hardened blocks"}
SIGNOFF_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                   "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
TIMER_GROUPS = {"Sequential": "sequential", "Combinational": "combinational", "Clock": "clock", "Macro": "macro",
                "Pad": "pad", "Total": "total"}
LIMIT_PCT = 2.0


class BreakdownError(Exception):
    pass


# INPUTS
def read_table(path, header):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != header:
        raise BreakdownError(f"{path}: the header is not {' '.join(header)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise BreakdownError(f"{path} line {number}: unparsed row")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    return rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise BreakdownError(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise BreakdownError(f"{where}: '{text}' is not finite")
    return value


def read_json(path, what):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise BreakdownError(f"cannot read {what} {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{what} {path} is not JSON: {error}")


def find_figures(report, path):
    found = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(found, dict) or "power_mw" not in found:
        raise BreakdownError(f"{path}: no power_mw in its figures")
    figures = {}
    for key in SIGNOFF_FIGURES:
        if key in found and found[key] is not None:
            figures[key] = number(found[key], f"{path} {key}")
    return figures


def read_window(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    window = {}
    for line in lines:
        key, _, value = line.partition(" ")
        if key not in ("bench", "scope", "window_ns", "window_ps") or not value:
            raise BreakdownError(f"{path}: unparsed line '{line}'")
        window[key] = value
    if set(window) != {"bench", "scope", "window_ns", "window_ps"}:
        raise BreakdownError(f"{path}: incomplete")
    return window


def read_timer_groups(path):
    report = read_json(path, "timer report")
    groups = {}
    for title, key in TIMER_GROUPS.items():
        if title not in report:
            raise BreakdownError(f"{path}: no {title} group")
        groups[key] = {part: number(report[title][part], f"{path} {title}") * 1e3
                       for part in ("internal", "switching", "leakage", "total")}
    return groups


# NETLIST
def split_name(name):
    return re.split(r"\.(?![^\[]*\])", name)


def unit_of(name, level, block=False):
    parts = split_name(name)
    for index, part in enumerate(parts if block else parts[:-1]):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return level


def build(instances_rows, pin_rows):
    instances = {}
    for row in instances_rows:
        where = f"instance {row['instance']}"
        if row["instance"] in instances:
            raise BreakdownError(f"{where} is listed twice")
        instances[row["instance"]] = {
            "cell": row["cell"], "kind": row["kind"], "internal": number(row["internal_w"], where) * 1e3,
            "switching": number(row["switching_w"], where) * 1e3, "leakage": number(row["leakage_w"], where) * 1e3,
            "inputs": [], "outputs": [], "pins": {},
        }
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for row in pin_rows:
        instance = instances.get(row["instance"])
        if instance is None:
            raise BreakdownError(f"pin {row['instance']}/{row['pin']} of no listed instance")
        density = number(row["density"], f"pin {row['instance']}/{row['pin']}")
        instance["pins"][row["pin"]] = {"net": row["net"], "density": density, "origin": row["origin"]}
        if not row["net"]:
            continue
        if row["direction"] == "input":
            instance["inputs"].append(row["net"])
            loads[row["net"]].append((row["instance"], row["pin"], row["register_clock"] == "1"))
        else:
            instance["outputs"].append(row["net"])
            drivers[row["net"]].append(row["instance"])
            if row["direction"] != "output":
                loads[row["net"]].append((row["instance"], row["pin"], False))
    return instances, drivers, loads


# CLOCK NETWORK
def trace_clocks(instances, loads, sources):
    label = {net: None for net in sources}
    frontier = list(sources)
    clock_cells = set()
    clocked = {}
    into_logic = set()
    while frontier:
        net = frontier.pop()
        for name, pin, register_clock in loads.get(net, []):
            instance = instances[name]
            kind = instance["kind"]
            if kind in CLOCK_THROUGH or (kind == "clock_gate" and pin == "CLK"):
                if name in clock_cells:
                    continue
                clock_cells.add(name)
                gate = name if kind == "clock_gate" else label[net]
                for output in instance["outputs"]:
                    if output not in label:
                        label[output] = gate
                        frontier.append(output)
            elif kind in ("register", "macro", "block") and (register_clock or kind == "block"):
                clocked.setdefault(name, label[net])
            elif kind == "logic":
                into_logic.add(name)
    return clock_cells, clocked, into_logic


# ATTRIBUTION
def attribute(instances, drivers, loads, level):
    def named_unit(name):
        return unit_of(name, level, instances[name]["kind"] == "block")

    named = sorted((name for name, instance in instances.items() if instance["kind"] in NAMED),
                   key=lambda name: (named_unit(name), name))
    if not named:
        raise BreakdownError("no register, clock gate or macro in the netlist")
    bit = {name: 1 << index for index, name in enumerate(named)}
    ranges = {}
    for index, name in enumerate(named):
        unit = named_unit(name)
        low, _ = ranges.get(unit, (index, index))
        ranges[unit] = (low, index + 1)

    def cone(start, neighbours):
        reach = {}
        for root in start:
            if root in reach:
                continue
            stack = [(root, iter(neighbours(root)))]
            on_path = {root}
            partial = {root: 0}
            while stack:
                name, pending = stack[-1]
                advanced = False
                for other in pending:
                    if other in bit:
                        partial[name] |= bit[other]
                    elif other in reach:
                        partial[name] |= reach[other]
                    elif other in on_path:
                        raise BreakdownError(f"combinational loop through {other}")
                    else:
                        on_path.add(other)
                        partial[other] = 0
                        stack.append((other, iter(neighbours(other))))
                        advanced = True
                        break
                if not advanced:
                    stack.pop()
                    on_path.discard(name)
                    reach[name] = partial.pop(name)
                    if stack:
                        partial[stack[-1][0]] |= reach[name]
        return reach

    def fanout(name):
        for net in instances[name]["outputs"]:
            for load, _, _ in loads.get(net, []):
                yield load

    def fanin(name):
        for net in instances[name]["inputs"]:
            for driver in drivers.get(net, []):
                yield driver

    unnamed = [name for name in instances if name not in bit]
    forward = cone(unnamed, fanout)
    lonely = [name for name in unnamed if not forward[name]]
    backward = cone(lonely, fanin) if lonely else {}

    shares = {}
    rules = defaultdict(int)
    for name in unnamed:
        reach = forward[name] or backward.get(name, 0)
        rule = "output cone" if forward[name] else ("input cone" if reach else "unassigned")
        weights = {}
        for unit, (low, high) in ranges.items():
            count = ((reach >> low) & ((1 << (high - low)) - 1)).bit_count()
            if count:
                weights[unit] = count
        total = sum(weights.values())
        if total:
            shares[name] = {unit: count / total for unit, count in weights.items()}
            rules[rule + (", one unit" if len(weights) == 1 else ", split")] += 1
        else:
            shares[name] = {"unassigned": 1.0}
            rules[rule] += 1
    for name in named:
        shares[name] = {named_unit(name): 1.0}
        rules["named"] += 1
    return shares, dict(rules)


def group_of(name, instance, clock_cells):
    kind = instance["kind"]
    if kind == "block":
        return "blocks"
    if kind == "macro":
        return "srams"
    if name in clock_cells or kind == "clock_gate":
        return "clock"
    if kind == "register":
        return "registers"
    return "logic"


def timer_group_of(name, instance, clock_cells):
    group = group_of(name, instance, clock_cells)
    return {"blocks": "macro", "srams": "macro", "clock": "clock", "registers": "sequential"}.get(group,
                                                                                                "combinational")


# REPORT
def breakdown(arguments):
    instances, drivers, loads = build(
        read_table(arguments.instances, ["instance", "cell", "kind", "internal_w", "switching_w", "leakage_w"]),
        read_table(arguments.pins, ["instance", "pin", "direction", "net", "clock", "register_clock", "density",
                                    "duty", "origin"]))
    clocks = read_table(arguments.clocks, ["clock", "period_ns", "source"])
    activity = read_json(arguments.activity, "activity summary")
    window = read_window(arguments.window)
    timer = read_timer_groups(arguments.timer)
    ungated_timer = read_timer_groups(arguments.timer_ungated)
    signoff = find_figures(read_json(arguments.signoff, "sign-off report"), arguments.signoff)
    level = arguments.level

    unannotated = [f"{name}/{pin}" for name, instance in instances.items() for pin, data in instance["pins"].items()
                   if data["net"] and data["origin"] not in ("saif", "clock")]
    if unannotated:
        raise BreakdownError(f"{len(unannotated)} connected pins took no activity from the file, "
                             f"such as {unannotated[0]}")

    sources = {row["source"] for row in clocks}
    clock_cells, clocked, into_logic = trace_clocks(instances, loads, sources)
    shares, rules = attribute(instances, drivers, loads, level)

    # BLOCKS
    blocks = [name for name, instance in instances.items() if instance["kind"] == "block"]
    block_mw = None
    block_source = None
    if blocks:
        if not arguments.partition_report:
            raise BreakdownError(f"{len(blocks)} hardened blocks but no --partition-report")
        partition_figures = find_figures(read_json(arguments.partition_report, "partition report"),
                                         arguments.partition_report)
        block_mw = partition_figures["power_mw"]
        block_source = arguments.partition_report_name or str(arguments.partition_report)

    # GROUPS AND UNITS
    groups = defaultdict(float)
    timer_style = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    srams = []
    block_rows = []
    for name, instance in instances.items():
        group = group_of(name, instance, clock_cells)
        dynamic = instance["internal"] + instance["switching"]
        if group == "blocks":
            block_rows.append({"instance": name, "cell": instance["cell"], "unit": unit_of(name, level, True),
                               "power_mw": block_mw, "view_power_mw": dynamic + instance["leakage"]})
            groups["blocks"] += block_mw
            timer_style["macro"] += block_mw
            continue
        groups[group] += dynamic
        groups["leakage"] += instance["leakage"]
        timer_style[timer_group_of(name, instance, clock_cells)] += dynamic + instance["leakage"]
        if group == "srams":
            srams.append({"instance": name, "cell": instance["cell"], "unit": unit_of(name, level),
                          "dynamic_mw": dynamic, "leakage_mw": instance["leakage"],
                          "power_mw": dynamic + instance["leakage"]})
            continue
        for unit, share in shares[name].items():
            row = units[unit]
            row[group] += dynamic * share
            row["leakage"] += instance["leakage"] * share
            row["total"] += (dynamic + instance["leakage"]) * share
            row["cells"] += share
            if len(shares[name]) > 1:
                row["split_in"] += (dynamic + instance["leakage"]) * share
            if instance["kind"] == "register":
                row["register_count"] += 1
    total = sum(groups.values())
    own_total = sum(instance["internal"] + instance["switching"] + instance["leakage"]
                    for instance in instances.values() if instance["kind"] != "block")
    if abs(own_total + (block_mw or 0) * len(blocks) - total) > 1e-9 * max(total, 1):
        raise BreakdownError("the groups do not add up to the total")
    unit_sum = sum(row["total"] for row in units.values()) + sum(sram["power_mw"] for sram in srams) \
        + sum(block["power_mw"] for block in block_rows)
    if abs(unit_sum - total) > 1e-6 * max(total, 1):
        raise BreakdownError("the units do not add up to the total")

    # CLOCK GATES
    gates = []
    behind = defaultdict(lambda: defaultdict(int))
    ungated = defaultdict(int)
    for name, gate in clocked.items():
        kind = instances[name]["kind"]
        if kind == "register":
            if gate is None:
                ungated[unit_of(name, level)] += 1
            else:
                behind[gate][unit_of(name, level)] += 1
        elif gate is not None:
            behind[gate][kind + ":"] += 1
    registers = [name for name, instance in instances.items() if instance["kind"] == "register"]
    unclocked = [name for name in registers if name not in clocked]
    for name, instance in sorted(instances.items()):
        if instance["kind"] != "clock_gate":
            continue
        pins = instance["pins"]
        if "CLK" not in pins or "GCLK" not in pins:
            raise BreakdownError(f"clock gate {name} has no CLK or GCLK pin")
        clock_density = pins["CLK"]["density"]
        if clock_density <= 0:
            raise BreakdownError(f"clock gate {name}: its CLK never toggles in the window")
        counts = behind.get(name, {})
        gates.append({
            "instance": name, "unit": unit_of(name, level), "cell": instance["cell"],
            "registers": sum(count for key, count in counts.items() if ":" not in key),
            "register_units": {key: count for key, count in counts.items() if ":" not in key},
            "other_sinks": {key.rstrip(":"): count for key, count in counts.items() if ":" in key},
            "open_pct": 100.0 * pins["GCLK"]["density"] / clock_density,
            "reached_from_clock": name in clock_cells,
        })

    # COMPARISON
    mine = {
        "power_mw": total,
        "internal_power_mw": sum(i["internal"] for i in instances.values() if i["kind"] != "block"),
        "switching_power_mw": sum(i["switching"] for i in instances.values() if i["kind"] != "block"),
        "leakage_power_mw": groups["leakage"],
        "clock_power_mw": timer_style["clock"],
        "sequential_power_mw": timer_style["sequential"],
        "combinational_power_mw": timer_style["combinational"],
        "macro_power_mw": timer_style["macro"],
        "pad_power_mw": 0.0,
    }
    # The ungated run changes only register clock pins, so the timer's change
    # in total is what the clock gates save at the registers.
    gating_saving = ungated_timer["total"]["total"] - timer["total"]["total"]
    comparison = []
    for key in SIGNOFF_FIGURES:
        if key not in signoff:
            continue
        ours = mine[key]
        difference = 100.0 * (ours - signoff[key]) / signoff[key] if signoff[key] else None
        comparison.append({"figure": key, "report": ours, "signoff": signoff[key], "difference_pct": difference,
                           "beyond_limit": difference is not None and abs(difference) > LIMIT_PCT})

    result = {
        "level": level, "title": arguments.title, "bench": window["bench"], "scope": window["scope"],
        "window_ns": [float(value) for value in window["window_ns"].split()],
        "activity": activity, "total_mw": total, "groups_mw": dict(groups),
        "timer_groups_mw": timer, "timer_ungated_mw": ungated_timer, "timer_style_mw": dict(timer_style),
        "gating_saving_mw": gating_saving,
        "units": {unit: dict(row) for unit, row in units.items()}, "srams": srams, "blocks": block_rows,
        "block_source": block_source, "clock_gates": gates, "ungated_registers": dict(ungated),
        "registers": len(registers), "unclocked_registers": len(unclocked),
        "clock_cells": len(clock_cells), "clock_into_logic": sorted(into_logic), "rules": rules,
        "signoff": signoff, "signoff_report": arguments.signoff_name or str(arguments.signoff), "comparison": comparison,
        "explanations": read_explanations(arguments.explanations, level),
    }
    Path(arguments.json).write_text(json.dumps(result, indent=1) + "\n")
    Path(arguments.text).write_text(summary_text(result))
    print(f"power_breakdown: {level} {total:.3f} mW (sign-off {signoff['power_mw']:.3f} mW), "
          f"{arguments.text} and {arguments.json}")


def read_explanations(path, level):
    if not path:
        return {}
    explanations = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 2)
        if len(fields) != 3 or fields[1] not in SIGNOFF_FIGURES:
            raise BreakdownError(f"{path}: unparsed line '{line}'")
        if fields[0] == level:
            explanations[fields[1]] = fields[2].strip()
    return explanations


def table(header, rows, aligns):
    cells = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    lines = []
    for number, row in enumerate(cells):
        parts = [value.ljust(width) if align == "<" else value.rjust(width)
                 for value, width, align in zip(row, widths, aligns)]
        lines.append("  ".join(parts).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n"


def mw(value):
    return "-" if value is None else f"{value:.3f}"


def summary_text(result):
    total = result["total_mw"]
    out = [result["title"], ""]
    start, end = result["window_ns"]
    activity = result["activity"]
    out.append(f"Level {result['level']}, workload {result['bench']}, window {start:.1f} to {end:.1f} ns "
               f"({(end - start) / 1e3:.2f} us), activity of {result['scope']}, typical corner.")
    out.append(f"Activity on {activity['annotated_pins']} of {activity['connected_pins']} connected pins "
               f"({activity['annotated_pct']:.2f}%), from {activity['nets']} nets.")
    out.append(f"Total {total:.3f} mW.")
    out.append("")

    # GROUPS
    out.append("POWER BY GROUP")
    rows = []
    for group in GROUPS + ("blocks",):
        if group in result["groups_mw"]:
            value = result["groups_mw"][group]
            rows.append([GROUP_TITLES[group], mw(value), f"{100 * value / total:.1f}"])
    rows.append(["total", mw(total), "100.0"])
    out.append(table(["group", "mW", "%"], rows, "<>>"))
    out.append("The clock network is every buffer and inverter that the clock ports reach through buffers, "
               "inverters and clock gates, and the clock gates themselves, with the switching of the nets they "
               "drive. Registers are the other sequential cells, with their internal power (clock pin included) "
               "and the switching of their outputs. Combinational logic is every other standard cell, tie and "
               "delay cells included. SRAMs are the memory macros' internal power and the switching of their "
               "outputs. Leakage is that of every cell and macro, and none of it is in the other groups.")
    if result["blocks"]:
        out.append(f"Each hardened block counts as its own sign-off run gives it ({result['blocks'][0]['power_mw']:.3f} "
                   f"mW, power_mw of {result['block_source']}), as sign-off does by default, and is left out of "
                   "the other groups.")
    out.append("")

    # UNITS
    out.append("POWER BY UNIT (mW)")
    rows = []
    ordered = sorted(result["units"].items(), key=lambda item: -item[1]["total"])
    for unit, row in ordered:
        rows.append([unit, "logic", f"{row.get('cells', 0):.0f}", f"{row.get('register_count', 0):.0f}",
                     mw(row.get("clock", 0)), mw(row.get("registers", 0)), mw(row.get("logic", 0)), "",
                     mw(row.get("leakage", 0)), mw(row["total"]), mw(row.get("split_in", 0))])
    for sram in sorted(result["srams"], key=lambda item: item["instance"]):
        rows.append([sram["instance"], "SRAM", "1", "", "", "", "", mw(sram["dynamic_mw"]), mw(sram["leakage_mw"]),
                     mw(sram["power_mw"]), ""])
    for block in sorted(result["blocks"], key=lambda item: item["instance"]):
        rows.append([block["instance"], "block", "1", "", "", "", "", "", "", mw(block["power_mw"]), ""])
    rows.append(["total", "", "", "", "", "", "", "", "", mw(total), ""])
    out.append(table(["unit or instance", "kind", "cells", "regs", "clock", "registers", "logic", "SRAM",
                      "leakage", "total", "split in"], rows, "<<>>>>>>>>>"))
    rules = result["rules"]
    out.append("Registers, clock gates, SRAMs and hardened blocks keep their RTL names and belong to the unit that "
               "their name begins with (the first instance named u_*, with any generate block before it). Every "
               "other cell goes to the units whose named cells its output cone reaches through unnamed cells, "
               "split in proportion to the number of named cells reached in each. A cell whose output cone "
               "reaches no named cell (an output port driver) goes by its input cone the same way. 'split in' is "
               "the part of a unit's total that came from cells shared with other units. A unit's logic row "
               "holds everything of the unit but its SRAMs, which have rows of their own, and at the top a "
               "block's row is its sign-off figure alone, while the top's cells that reach only that block are in "
               "the block's logic row.")
    out.append("Cells by rule: " + ", ".join(f"{key} {value}" for key, value in sorted(rules.items())) + ".")
    if result["blocks"]:
        rows = [[block["instance"], block["cell"], mw(block["power_mw"]), mw(block["view_power_mw"])]
                for block in sorted(result["blocks"], key=lambda item: item["instance"])]
        out.append("")
        out.append(table(["block", "cell", "counted", "timing view"], rows, "<<>>"))
        out.append("The counted figure is the block's own sign-off run. The timing view's figure, which the timer "
                   "gives the instance, is shown and not counted.")
    out.append("")

    # GATES
    out.append("CLOCK GATES")
    rows = []
    for gate in result["clock_gates"]:
        units = ", ".join(f"{unit} {count}" for unit, count in sorted(gate["register_units"].items()))
        others = ", ".join(f"{count} {kind}" for kind, count in sorted(gate["other_sinks"].items()))
        rows.append([gate["instance"], gate["registers"], units, others, f"{gate['open_pct']:.1f}"])
    out.append(table(["gate", "regs", "registers behind it by unit", "other sinks", "open %"], rows, "<><<>"))
    out.append("A gate's registers are those whose clock pin its output reaches through buffers and inverters, "
               "and a gate behind another counts for the inner one. Open % is the toggle count of GCLK over that "
               "of CLK in the window, which is the share of workload cycles in which the gate is open.")
    out.append("")
    rows = []
    units_with_registers = defaultdict(int)
    for gate in result["clock_gates"]:
        for unit, count in gate["register_units"].items():
            units_with_registers[unit] += count
    for unit in sorted(set(units_with_registers) | set(result["ungated_registers"])):
        rows.append([unit, units_with_registers.get(unit, 0), result["ungated_registers"].get(unit, 0)])
    rows.append(["total", sum(units_with_registers.values()), sum(result["ungated_registers"].values())])
    out.append(table(["unit", "gated regs", "regs no gate reaches"], rows, "<>>"))
    if result["unclocked_registers"]:
        out.append(f"{result['unclocked_registers']} registers take no clock from a clock port.")
    if result["clock_into_logic"]:
        out.append(f"The clock reaches {len(result['clock_into_logic'])} logic cells, which are not traced further.")
    out.append(f"With every register clock pin at its clock's full rate the timer gives "
               f"{result['gating_saving_mw']:.3f} mW more, which is what the gates save at the registers' clock "
               "pins (the gated clock nets and buffers are not included).")
    out.append("")

    # SIGN-OFF
    out.append("AGAINST SIGN-OFF")
    rows = [[entry["figure"], mw(entry["report"]), mw(entry["signoff"]), percent(entry["difference_pct"])]
            for entry in result["comparison"]]
    out.append(table(["figure", "report", "sign-off", "diff %"], rows, "<>>>"))
    out.append(f"Sign-off's figures are those of {result['signoff_report']}. The report's clock, sequential, "
               "combinational and macro figures are its own cells grouped as the timer groups them, leakage "
               "included, and its internal, switching and leakage figures are those of the level's own cells. "
               "The timer's own grouping of the run:")
    timer = result["timer_groups_mw"]
    rows = [[key, mw(timer[key]["internal"]), mw(timer[key]["switching"]), mw(timer[key]["leakage"]),
             mw(timer[key]["total"])] for key in ("clock", "sequential", "combinational", "macro", "total")]
    out.append(table(["group", "internal", "switching", "leakage", "total"], rows, "<>>>>"))
    for entry in result["comparison"]:
        if entry["beyond_limit"]:
            reason = result["explanations"].get(entry["figure"], "No reason is recorded for this figure.")
            out.append(f"{entry['figure']} differs by {entry['difference_pct']:+.1f}%. {reason}")
    return "\n".join(out).rstrip() + "\n"


def percent(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="power by group, unit and clock gate")
    parser.add_argument("--level", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--timer", required=True, help="the timer's power report (JSON)")
    parser.add_argument("--timer-ungated", required=True, help="the same with register clock pins ungated")
    parser.add_argument("--activity", required=True, help="summary of the activity conversion")
    parser.add_argument("--window", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json of the same layout")
    parser.add_argument("--signoff-name", help="where the report came from, for the summary")
    parser.add_argument("--partition-report", help="sign-off's report.json of the hardened block")
    parser.add_argument("--partition-report-name", help="where that report came from, for the summary")
    parser.add_argument("--explanations", help="reasons for figures that differ from sign-off's")
    parser.add_argument("--text", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()
    try:
        breakdown(arguments)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
