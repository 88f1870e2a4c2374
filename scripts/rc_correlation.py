#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_PCT = 5.0

# A layer with less routed wire than this is not compared. Such a layer holds only
# pin-access stubs and jogs, whose line ends and few neighbours set its average, so
# the average moves from layout to layout and says nothing of a long wire there.
MIN_WIRE_UM = 10000.0

# Sign-off reads the nominal extraction with these factors on wire capacitance.
SIGNOFF_CAPACITANCE = {"slow": 1.12, "fast": 0.88}

# Extraction keeps one segment per wire shape, so that each segment lies on one layer.
# A segment's capacitance with a Miller factor of 1 holds its coupling once, as the
# timer grounds it.
EXTRACT = """
{lefs}
read_def {definition}
{fill}
define_process_corner -ext_model_index 0 X
extract_parasitics -max_res 0 -no_merge_via_res -ext_model_file {rules}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach layer {{{layers}}} {{
    set length($layer) 0.0
    set resistance($layer) 0.0
    set capacitance($layer) 0.0
}}
foreach net [[ord::get_db_block] getNets] {{
    if {{[$net getSigType] ni {{SIGNAL CLOCK}}}} continue
    set wire [$net getWire]
    if {{$wire eq "NULL"}} continue
    foreach rseg [$net getRSegs] {{
        set shape [$wire getShape [$rseg getShapeId]]
        if {{![$shape isSegment]}} continue
        set layer [[$shape getTechLayer] getName]
        if {{![info exists length($layer)]}} {{
            error "signal wire on $layer, which is not a signal layer of this level"
        }}
        set length($layer) [expr {{$length($layer) + double(max([$shape getDX], [$shape getDY])) / $dbu}}]
        set resistance($layer) [expr {{$resistance($layer) + [$rseg getResistance 0]}}]
        set capacitance($layer) [expr {{$capacitance($layer) + [$rseg getCapacitance 0 1.0]}}]
    }}
}}
foreach layer {{{layers}}} {{
    puts "LAYER $layer $length($layer) $resistance($layer) $capacitance($layer)"
}}
puts "LAYERS END"
"""


# Extraction leaves fill shapes out, so each is made a shape of a grounded supply net,
# which is the worst case for a wire's capacitance.
GROUNDED_FILL = """
set block [ord::get_db_block]
set fill_net [odb::dbNet_create $block FILL_GROUND]
$fill_net setSpecial
$fill_net setSigType GROUND
set fill_wire [odb::dbSWire_create $fill_net ROUTED]
set fill_count 0
foreach fill [$block getFills] {
    set box [$fill getRect]
    odb::dbSBox_create $fill_wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    odb::dbFill_destroy $fill
    incr fill_count
}
puts "FILL $fill_count"
"""


def parse_args():
    parser = argparse.ArgumentParser(description="Compares the flow's layer RC with extraction of the routed block.")
    parser.add_argument("--def", dest="definition", required=True, type=Path, help="routed DEF")
    parser.add_argument("--platform", required=True, type=Path, help="run-time platform folder")
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--layers", required=True, help="signal layers of the level, lowest first")
    parser.add_argument("--level", default="partition", help="the flow's set of wire values")
    parser.add_argument("--fill", choices=["grounded", "left-out"], default="grounded",
                        help="fill shapes tied to ground, or left out as sign-off's extraction leaves them")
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
    scale = float(dict(zip(words[0::2], words[1::2]))[corner])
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


def extract(args, layers):
    for path in [args.definition, *args.lef]:
        if not path.exists():
            sys.exit(f"error: {path} does not exist")
    lefs = "\n".join(f"read_lef {lef}" for lef in args.lef)
    fill = GROUNDED_FILL if args.fill == "grounded" else ""
    script = EXTRACT.format(lefs=lefs, definition=args.definition, fill=fill, rules=args.platform / "rcx_patterns.rules",
                            layers=" ".join(layers))
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "extract.tcl"
        path.write_text(script)
        run = subprocess.run(["openroad", "-no_init", "-exit", str(path)], capture_output=True, text=True)
    (args.out / "extract.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0 or "LAYERS END" not in run.stdout:
        sys.exit(f"error: extraction failed, see {args.out / 'extract.log'}")
    if args.fill == "grounded":
        counts = re.findall(r"^FILL (\d+)$", run.stdout, re.M)
        if not counts or int(counts[0]) == 0:
            sys.exit(f"error: {args.definition} holds no fill to ground")
        print(f"rc_correlation: {counts[0]} fill shapes grounded")
    measured = {}
    for line in run.stdout.splitlines():
        if line.startswith("LAYER "):
            fields = line.split()
            if len(fields) != 5:
                sys.exit(f"error: cannot read extraction line '{line}'")
            measured[fields[1]] = tuple(float(value) for value in fields[2:])
    missing = [layer for layer in layers if layer not in measured]
    if missing:
        sys.exit(f"error: extraction gave no figures for {' '.join(missing)}")
    return measured


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    layers = args.layers.split()
    measured = extract(args, layers)

    # COMPARISON
    # Extraction is in ohm and fF, the flow's values in kohm and pF per um.
    rows = []
    failed = []
    uncompared = []
    for corner, extraction_scale in SIGNOFF_CAPACITANCE.items():
        flow = flow_values(args.platform / "setRC.tcl", corner, args.level)
        for layer in layers:
            length, resistance, capacitance = measured[layer]
            if layer not in flow:
                failed.append(f"{corner} {layer}: the flow sets no value")
                continue
            flow_r, flow_c = flow[layer]
            if length < MIN_WIRE_UM:
                rows.append((corner, layer, length, flow_r, None, None, flow_c, None, None, "too little wire"))
                if corner == "slow":
                    uncompared.append(f"{layer} ({length:.0f} um)")
                continue
            extracted_r = resistance / length / 1000.0
            extracted_c = extraction_scale * capacitance / length / 1000.0
            error_r = 100.0 * (flow_r - extracted_r) / extracted_r
            error_c = 100.0 * (flow_c - extracted_c) / extracted_c
            verdict = "pass"
            for quantity, error in (("resistance", error_r), ("capacitance", error_c)):
                if abs(error) > LIMIT_PCT:
                    failed.append(f"{corner} {layer}: {quantity} {error:+.1f}% against extraction")
                    verdict = "FAIL"
            rows.append((corner, layer, length, flow_r, extracted_r, error_r, flow_c, extracted_c, error_c, verdict))

    # REPORT
    number = lambda value, form: "-" if value is None else format(value, form)
    lines = ["corner\tlayer\twire_um\tflow_r_kohm_um\textracted_r_kohm_um\tr_error_pct"
             "\tflow_c_pf_um\textracted_c_pf_um\tc_error_pct\tverdict"]
    for corner, layer, length, flow_r, extracted_r, error_r, flow_c, extracted_c, error_c, verdict in rows:
        lines.append(f"{corner}\t{layer}\t{length:.0f}\t{flow_r:.5e}\t{number(extracted_r, '.5e')}"
                     f"\t{number(error_r, '+.2f')}\t{flow_c:.5e}\t{number(extracted_c, '.5e')}"
                     f"\t{number(error_c, '+.2f')}\t{verdict}")
    table = "\n".join(lines) + "\n"
    (args.out / "correlation.tsv").write_text(table)
    print(table, end="")
    for failure in failed:
        print(f"FAIL {failure}")
    if uncompared:
        print(f"not compared, under {MIN_WIRE_UM:.0f} um of wire: {', '.join(uncompared)}")
    compared = [layer for layer in layers if measured[layer][0] >= MIN_WIRE_UM]
    if not compared:
        failed.append("no layer has enough wire to compare")
        print("FAIL no layer has enough wire to compare")
    print(f"rc_correlation: {'FAIL' if failed else 'PASS'} (R and C within {LIMIT_PCT}% on {' '.join(compared)})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
