#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 5.0

# Sign-off reads the nominal extraction with these factors on wire capacitance.
SIGNOFF_CAPACITANCE = {"slow": 1.12, "fast": 0.88}

# Extraction keeps one segment per wire shape (no merging of resistance) and
# counts each coupling capacitance to both nets, as the timer grounds it.
EXTRACT = """
{lefs}
read_def {definition}
define_process_corner -ext_model_index 0 X
extract_parasitics -max_res 0 -no_merge_via_res -ext_model_file {rules}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
array set length {{}}
array set resistance {{}}
array set capacitance {{}}
foreach net [[ord::get_db_block] getNets] {{
    if {{[$net getSigType] ni {{SIGNAL CLOCK}}}} continue
    set wire [$net getWire]
    if {{$wire eq "NULL"}} continue
    foreach rseg [$net getRSegs] {{
        set shape [$wire getShape [$rseg getShapeId]]
        if {{![$shape isSegment]}} continue
        set layer [[$shape getTechLayer] getName]
        set coupling 0.0
        foreach ccseg [[$rseg getTargetCapNode] getCCSegs] {{
            set coupling [expr {{$coupling + [$ccseg getCapacitance 0]}}]
        }}
        if {{![info exists length($layer)]}} {{
            set length($layer) 0.0
            set resistance($layer) 0.0
            set capacitance($layer) 0.0
        }}
        set length($layer) [expr {{$length($layer) + double(max([$shape getDX], [$shape getDY])) / $dbu}}]
        set resistance($layer) [expr {{$resistance($layer) + [$rseg getResistance 0]}}]
        set capacitance($layer) [expr {{$capacitance($layer) + [$rseg getCapacitance 0 1.0] + $coupling}}]
    }}
}}
foreach layer [lsort [array names length]] {{
    puts "LAYER $layer $length($layer) $resistance($layer) $capacitance($layer)"
}}
"""


def parse_args():
    parser = argparse.ArgumentParser(description="Compares the flow's layer RC with extraction of the routed block.")
    parser.add_argument("--def", dest="definition", required=True, type=Path, help="routed DEF")
    parser.add_argument("--platform", required=True, type=Path, help="run-time platform folder")
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--layers", default="Metal2 Metal3 Metal4 Metal5", help="signal routing layers")
    parser.add_argument("--level", default="partition", help="the flow's set of wire values")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def flow_values(set_rc, corner, level):
    """The flow's per-layer values of a level at a corner, as its setRC.tcl computes them."""
    text = set_rc.read_text()
    scales = re.search(r"set capacitance_scale \{([^}]*)\}", text)
    levels = re.search(r"set layer_values \{\n(.*?)\n\}", text, re.S)
    if not scales or not levels:
        sys.exit(f"error: {set_rc} has no capacitance scale by corner or no layer values by level")
    words = scales.group(1).split()
    scale = float(dict(zip(words[0::2], words[1::2])).get(corner, 1.0))
    entries = None
    for line in levels.group(1).splitlines():
        name, _, body = line.strip().partition(" ")
        if name == level:
            entries = body
    if entries is None:
        sys.exit(f"error: {set_rc} has no values for level {level}")
    values = {}
    for match in re.finditer(r"([^\s{}]+) \{([^\s{}]+) ([^\s{}]+)\}", entries):
        values[match.group(1)] = (float(match.group(2)), float(match.group(3)) * scale)
    return values


def extract(args):
    for path in [args.definition, *args.lef]:
        if not path.exists():
            sys.exit(f"error: {path} does not exist")
    lefs = "\n".join(f"read_lef {lef}" for lef in args.lef)
    script = EXTRACT.format(lefs=lefs, definition=args.definition, rules=args.platform / "rcx_patterns.rules")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "extract.tcl"
        path.write_text(script)
        run = subprocess.run(["openroad", "-no_init", "-exit", str(path)], capture_output=True, text=True)
    (args.out / "extract.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        sys.exit(f"error: extraction failed, see {args.out / 'extract.log'}")
    measured = {}
    for line in run.stdout.splitlines():
        if line.startswith("LAYER "):
            _, layer, length, resistance, capacitance = line.split()
            measured[layer] = (float(length), float(resistance), float(capacitance))
    return measured


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    measured = extract(args)

    # Extraction is in ohm and fF, the flow's values in kohm and pF per um.
    rows = []
    failed = []
    for corner, extraction_scale in SIGNOFF_CAPACITANCE.items():
        flow = flow_values(args.platform / "setRC.tcl", corner, args.level)
        for layer in args.layers.split():
            if layer not in flow:
                failed.append(f"{corner} {layer}: the flow sets no value")
                continue
            if layer not in measured or measured[layer][0] <= 0:
                failed.append(f"{corner} {layer}: no routed wire to compare with")
                continue
            length, resistance, capacitance = measured[layer]
            extracted_r = resistance / length / 1000.0
            extracted_c = extraction_scale * capacitance / length / 1000.0
            flow_r, flow_c = flow[layer]
            error_r = 100.0 * (flow_r - extracted_r) / extracted_r
            error_c = 100.0 * (flow_c - extracted_c) / extracted_c
            rows.append((corner, layer, length, flow_r, extracted_r, error_r, flow_c, extracted_c, error_c))
            for quantity, error in (("resistance", error_r), ("capacitance", error_c)):
                if abs(error) > LIMIT_PCT:
                    failed.append(f"{corner} {layer}: {quantity} {error:+.1f}% against extraction")

    header = "corner\tlayer\twire_um\tflow_r_kohm_um\textracted_r_kohm_um\tr_error_pct\tflow_c_pf_um\textracted_c_pf_um\tc_error_pct"
    lines = [header]
    for corner, layer, length, flow_r, extracted_r, error_r, flow_c, extracted_c, error_c in rows:
        lines.append(f"{corner}\t{layer}\t{length:.0f}\t{flow_r:.5e}\t{extracted_r:.5e}\t{error_r:+.2f}"
                     f"\t{flow_c:.5e}\t{extracted_c:.5e}\t{error_c:+.2f}")
    table = "\n".join(lines) + "\n"
    (args.out / "correlation.tsv").write_text(table)
    print(table, end="")
    for failure in failed:
        print(f"FAIL {failure}")
    print(f"rc_correlation: {'FAIL' if failed else 'PASS'} (limit {LIMIT_PCT}% on {args.layers})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
