#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# HELD SETTINGS
# Each row: level, file, label, pattern with a value group, bound, value, reason.
# Every line that the pattern matches must keep to the bound, and at least one must match.
# "at most" and "at least" compare numbers, "is" compares the text.
BAND_SDC = "constraints/band_beamformer.sdc"
TOP_SDC = "constraints/hengelo_bf.sdc"
BAND_CONFIG = "flow/band_beamformer/config.mk"
TOP_CONFIG = "flow/hengelo_bf/config.mk"
BAND_POST_CTS = "flow/band_beamformer/post_cts.tcl"
TOP_POST_CTS = "flow/hengelo_bf/post_cts.tcl"
TOP_POST_GRT = "flow/hengelo_bf/post_global_route.tcl"
BAND_MAKE = "tools/flow.mk"
TOP_MAKE = "tools/flow_top.mk"


def make_variable(name):
    return rf"^(?:export\s+)?(?:override\s+)?{name}\s*(?P<operator>[:?+]?=)\s*(?P<value>.*?)\s*$"


LAYOUT_ONLY = r"^if \{!\[info exists ::SIGNOFF_ROLE\]\} \{$"
TRANSITION = r"^set_max_transition\s+(?P<value>\S+)\s+\[current_design\]$"
FANOUT = r"^set_max_fanout\s+(?P<value>\S+)\s+\[current_design\]$"

SETTINGS = [
    ("partition", BAND_SDC, "transition limit in the layout flow", TRANSITION, "at most", 0.5,
     "global route misprices a net by up to a third"),
    ("partition", BAND_SDC, "fanout limit", FANOUT, "at most", 8,
     "kit's limit, which the tree builder reads only here"),
    ("partition", BAND_CONFIG, "SLEW_MARGIN", make_variable("SLEW_MARGIN"), "at least", 20,
     "repair aims 20% under the transition limit"),
    ("partition", BAND_CONFIG, "HOLD_SLACK_MARGIN", make_variable("HOLD_SLACK_MARGIN"), "at least", 0.1,
     "hold into the SRAMs at the fast corner (r12)"),
    ("partition", BAND_CONFIG, "SETUP_SLACK_MARGIN", make_variable("SETUP_SLACK_MARGIN"), "at least", 0.05,
     "technology baseline's margin"),
    ("partition", BAND_CONFIG, "CTS_CLUSTER_SIZE", make_variable("CTS_CLUSTER_SIZE"), "at most", 8,
     "kit's fanout limit at the tree's leaves"),
    ("partition", BAND_MAKE, "leaf size in the tree options",
     r"^BAND_CTS_ARGS\s*:?=.*-sink_clustering_size\s+(?P<value>\S+)", "at most", 8,
     "the tree options replace CTS_CLUSTER_SIZE"),
    ("partition", BAND_CONFIG, "POST_CTS_TCL", make_variable("POST_CTS_TCL"), "is", "$(FLOW_DIR)/post_cts.tcl",
     "the hook holds the SRAM hold margin"),
    ("partition", BAND_POST_CTS, "hold uncertainty at the SRAM clock pins",
     r"^set_clock_uncertainty\s+-hold\s+(?P<value>\S+)\s+\$sram_clocks$", "at least", 0.2,
     "kernel table read -0.011 ns with 0.1 (r12)"),

    ("top", TOP_SDC, "transition limit in the layout flow", TRANSITION, "at most", 0.5,
     "global route misprices a net by up to a third"),
    ("top", TOP_SDC, "fanout limit", FANOUT, "at most", 8,
     "11 leaf buffers on pclk without it (R24)"),
    ("top", TOP_SDC, "port hold budget", r"^set\s+port_hold_min\s+(?P<value>\S+)$", "at most", -0.2,
     "0.2 ns of skew tolerance at every port (r39)"),
    ("top", TOP_CONFIG, "SLEW_MARGIN", make_variable("SLEW_MARGIN"), "at least", 20,
     "repair aims 20% under the transition limit"),
    ("top", TOP_CONFIG, "HOLD_SLACK_MARGIN", make_variable("HOLD_SLACK_MARGIN"), "at least", 0.15,
     "routing takes hold from the scan links (r17, r18)"),
    ("top", TOP_CONFIG, "CTS_CLUSTER_SIZE", make_variable("CTS_CLUSTER_SIZE"), "at most", 8,
     "kit's fanout limit at the tree's leaves"),
    ("top", TOP_CONFIG, "POST_CTS_TCL", make_variable("POST_CTS_TCL"), "is", "$(TOP_FLOW)/post_cts.tcl",
     "the hook holds the port and partition hold margins"),
    ("top", TOP_CONFIG, "POST_GLOBAL_ROUTE_TCL", make_variable("POST_GLOBAL_ROUTE_TCL"), "is",
     "$(TOP_FLOW)/post_global_route.tcl", "the hook holds the antenna margin"),
    ("top", TOP_POST_CTS, "extra hold at the pixel outputs",
     r"^set_output_delay\s+\{\*\}\$::at_clk\s+-min\s+\[expr\s+\{\$::port_hold_min\s+-\s+(?P<value>\S+)\}\]\s+"
     r"\[get_ports\s+\{pix_valid\s+pix_data\[\*\]\}\]$", "at least", 0.13,
     "flat timing read 0.023 ns under the tolerance with 0.05 (r65)"),
    ("top", TOP_POST_CTS, "extra hold at the clk scan outputs",
     r"^set_output_delay\s+\{\*\}\$::at_clk\s+-min\s+\[expr\s+\{\$::port_hold_min\s+-\s+(?P<value>\S+)\}\]\s+"
     r"\$::scan_clk_out$", "at least", 0.1,
     "partitions' scan outputs lost up to 0.11 ns (R30)"),
    ("top", TOP_POST_CTS, "hold uncertainty at the partitions' clock pins",
     r"^set_clock_uncertainty\s+-hold\s+(?P<value>\S+)\s+\[get_pins\s+u_band\*/clk\]$", "at least", 0.15,
     "global-route repair took up to 0.12 ns (R30)"),
    ("top", TOP_POST_GRT, "antenna ratio margin", r"^repair_antennas\s+.*-ratio_margin\s+(?P<value>\S+)",
     "at least", 30, "sign-off reads the nets into the partitions more strictly"),
]

# Where a held line may sit other than at the top level of its file.
ENCLOSING = {"transition limit in the layout flow": LAYOUT_ONLY}

# Hook margins count only between the constraints' second reading and the repair.
HOOK_ORDER = {
    BAND_POST_CTS: (r"^read_sdc\b", r"^repair_timing_helper\b"),
    TOP_POST_CTS: (r"^read_sdc\b", r"^repair_timing_helper\b"),
}

# The make includes call the flow and must not set a held variable over config.mk.
OVERRIDE_FILES = {"partition": [BAND_MAKE], "top": [TOP_MAKE, BAND_MAKE]}


def parse_args():
    parser = argparse.ArgumentParser(description="Holds the layout flow's limits and margins to their values.")
    parser.add_argument("--level", required=True, choices=["partition", "top"])
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parent.parent,
                        help="checkout to read (default: this one)")
    return parser.parse_args()


# Each code line with its number and the opening line of the block around it, if any: the
# nearest less indented line in Tcl, the innermost open conditional in make.
def code_lines(path):
    lines = []
    conditionals = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if path.suffix == ".mk":
            text = line.split("#", 1)[0].rstrip()
        else:
            text = re.sub(r"\s*;#.*$", "", line).rstrip()
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        if path.suffix == ".mk":
            word = text.split()[0]
            if word in ("ifeq", "ifneq", "ifdef", "ifndef"):
                conditionals.append(text.strip())
            elif word == "endif" and conditionals:
                conditionals.pop()
            opening = conditionals[-1] if conditionals else None
        else:
            indent = len(text) - len(text.lstrip())
            outer = (other for _, other, depth, _ in reversed(lines) if depth < indent)
            opening = next(outer, None) if indent else None
        lines.append((number, text.strip(), len(text) - len(text.lstrip()), opening))
    return lines


def between(lines, index, first, last):
    return any(re.match(first, text) for _, text, _, _ in lines[:index]) and \
        any(re.match(last, text) for _, text, _, _ in lines[index + 1:])


def judge(bound, expected, text):
    if bound == "is":
        return text == expected
    try:
        value = float(text)
    except ValueError:
        return False
    return value <= expected if bound == "at most" else value >= expected


def main():
    args = parse_args()
    failures = []

    def check(condition, text):
        print(f"{'pass' if condition else 'FAIL'}  {text}")
        if not condition:
            failures.append(text)

    cache = {}

    def read(name):
        if name not in cache:
            path = args.root / name
            cache[name] = code_lines(path) if path.is_file() else None
        return cache[name]

    # SETTINGS
    for level, name, label, pattern, bound, expected, reason in SETTINGS:
        if level != args.level:
            continue
        wanted = f"{bound} {expected}"
        lines = read(name)
        if lines is None:
            check(False, f"{label}: {name} does not exist")
            continue
        found = [(index, re.match(pattern, text)) for index, (_, text, _, _) in enumerate(lines)]
        found = [(index, match) for index, match in found if match]
        if not found:
            check(False, f"{label}: no line in {name} sets it ({wanted}, {reason})")
            continue
        for index, match in found:
            number, text, _, opening = lines[index]
            value = match.group("value")
            where = f"{name}:{number}"
            if match.groupdict().get("operator") == "+=":
                check(False, f"{label}: appended to at {where}")
            elif opening is not None and not (label in ENCLOSING and re.match(ENCLOSING[label], opening)):
                check(False, f"{label} {value} at {where} is inside '{opening}'")
            elif name in HOOK_ORDER and not between(lines, index, *HOOK_ORDER[name]):
                check(False, f"{label} {value} at {where} is not between the constraints' reading and the repair")
            else:
                check(judge(bound, expected, value), f"{label} {value}, {wanted} ({where}, {reason})")

    # OVERRIDES
    names = sorted({label for level, name, label, *_ in SETTINGS if level == args.level and name.endswith("config.mk")})
    for name in OVERRIDE_FILES[args.level]:
        lines = read(name)
        if lines is None:
            check(False, f"{name} does not exist")
            continue
        setters = [f"{variable} at {name}:{number}" for number, text, _, _ in lines for variable in names
                   if re.search(rf"(?<![\w$(]){variable}\s*[:?+]?=", text)]
        check(not setters, f"{name} sets no held variable over the config ({', '.join(setters) or 'none'})")

    print(f"check_flow_settings: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
