#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from stage_margins import CHECKS, CORNERS, MODES, read_signoff

FILLS = ("left_out", "grounded")


class MarginError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Adds each endpoint's slack change from grounded fill to sign-off's slack on its worst endpoints.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--timing", required=True, type=Path,
                        help="folder of MODE_CORNER_FILL_CHECK.tsv endpoint slacks from scripts/fill_timing.tcl")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--layers", required=True, type=Path, help="folder of layers_FILL.tsv")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


# INPUTS
def read_endpoints(path, spef, mode, corner):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise MarginError(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3 or lines[-1] != "end":
        raise MarginError(f"{path} is cut short")
    header = lines[0].split()
    if len(header) != 8 or header[:4] != ["#", spef, mode, corner]:
        raise MarginError(f"{path} was not timed on {spef} in {mode} at {corner}")
    slacks = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            endpoint, slack = fields[0], float(fields[1])
        except (IndexError, ValueError):
            raise MarginError(f"{path}:{number}: cannot read '{line}'")
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    return slacks, (int(header[5]), int(header[7]))


def read_layers(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise MarginError(f"cannot read {path}: {error.strerror}")
    if len(lines) < 3 or lines[0] != "layer\tsegments\twire_um\tcapacitance_ff" or lines[-1] != "end":
        raise MarginError(f"{path} is cut short or has no header")
    layers = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        try:
            layers[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
        except (IndexError, ValueError):
            raise MarginError(f"{path}:{number}: cannot read '{line}'")
    return layers


# SLACK
def compare_group(args, mode, check, corner, failures, rows):
    timed = {}
    annotation = {}
    for fill in FILLS:
        path = args.timing / f"{mode}_{corner}_{fill}_{check}.tsv"
        timed[fill], annotation[fill] = read_endpoints(path, f"{fill}_{corner}.spef", mode, corner)
        if not timed[fill]:
            raise MarginError(f"{path} has no endpoints")
    if annotation["left_out"] != annotation["grounded"]:
        raise MarginError(f"{mode} {corner}: unannotated drivers differ between the extractions "
                          f"({annotation['left_out']} and {annotation['grounded']})")
    signoff = read_signoff(args.signoff, mode, check, corner)
    worst = sorted(signoff, key=signoff.get)[:args.count]
    if len(worst) < args.count:
        print(f"note: {mode} {check} {corner} has only {len(worst)} sign-off endpoints")
    group = {"signoff": None, "delta": None, "filled": None, "unmatched": 0, "timers": 0.0}
    for endpoint in worst:
        if endpoint not in timed["left_out"] or endpoint not in timed["grounded"]:
            failures.append(f"{mode} {check} {corner}: {endpoint} is not timed on both extractions")
            group["unmatched"] += 1
            continue
        delta = timed["grounded"][endpoint] - timed["left_out"][endpoint]
        filled = signoff[endpoint] + delta
        rows.append(f"{mode}\t{check}\t{corner}\t{endpoint}\t{signoff[endpoint]:.4f}\t{timed['left_out'][endpoint]:.4f}"
                    f"\t{timed['grounded'][endpoint]:.4f}\t{delta:+.4f}\t{filled:.4f}")
        for key, value in (("signoff", signoff[endpoint]), ("delta", delta), ("filled", filled)):
            if group[key] is None or value < group[key][0]:
                group[key] = (value, endpoint)
        group["timers"] = max(group["timers"], abs(timed["left_out"][endpoint] - signoff[endpoint]))
        if filled < 0:
            failures.append(f"{mode} {check} {corner}: {endpoint} {filled:.4f} ns with fill")

    # Every endpoint of the filled timing, so that one outside sign-off's list is not missed.
    changes = {endpoint: slack - timed["left_out"][endpoint]
               for endpoint, slack in timed["grounded"].items() if endpoint in timed["left_out"]}
    every = min(changes.items(), key=lambda item: item[1])
    lowest = min(timed["grounded"].items(), key=lambda item: item[1])
    if lowest[1] < 0:
        failures.append(f"{mode} {check} {corner}: {lowest[0]} {lowest[1]:.4f} ns in the filled timing")
    group.update(count=len(worst), every=every, lowest=lowest)
    return group


# LAYERS
def layer_table(args, failures):
    tables = {fill: read_layers(args.layers / f"layers_{fill}.tsv") for fill in FILLS}
    if list(tables["left_out"]) != list(tables["grounded"]):
        raise MarginError("the two layer tables list different layers")
    lines = [f"{'layer':<10} {'wire um':>10} {'C without fill pF':>18} {'C grounded fill pF':>19} {'change %':>9}"]
    totals = [0.0, 0.0]
    for layer, (segments, wire, without) in tables["left_out"].items():
        other_segments, other_wire, grounded = tables["grounded"][layer]
        if (segments, round(wire)) != (other_segments, round(other_wire)):
            failures.append(f"{layer}: the two extractions hold different wires")
        totals[0] += without
        totals[1] += grounded
        change = f"{100 * (grounded - without) / without:+.1f}" if without else "-"
        lines.append(f"{layer:<10} {wire:>10.0f} {without / 1e3:>18.2f} {grounded / 1e3:>19.2f} {change:>9}")
    if not totals[0]:
        raise MarginError("no capacitance on any layer")
    lines.append(f"{'total':<10} {'':>10} {totals[0] / 1e3:>18.2f} {totals[1] / 1e3:>19.2f} "
                 f"{100 * (totals[1] - totals[0]) / totals[0]:>+9.1f}")
    return lines


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    rows = ["mode\tcheck\tcorner\tendpoint\tsignoff_ns\tleft_out_ns\tgrounded_ns\tdelta_ns\tfilled_ns"]
    groups = []
    try:
        for mode in MODES:
            for check in CHECKS:
                for corner in CORNERS:
                    groups.append((mode, check, corner, compare_group(args, mode, check, corner, failures, rows)))
        layers = layer_table(args, failures)
    except MarginError as error:
        sys.exit(f"fill_margins: {error}")

    # REPORT
    text = [args.title, ""] if args.title else []
    text.append(f"SLACK WITH GROUNDED FILL, {args.level} (ns, sign-off's {args.count} worst endpoints of each group)")
    text.append(f"{'mode':<6} {'check':<6} {'corner':<6} {'signoff':>8} {'delta':>8} {'filled':>8} {'timers':>7} "
                f"{'all delta':>9} {'all filled':>10}  endpoint of the worst filled slack")
    for mode, check, corner, group in groups:
        if group["filled"] is None:
            text.append(f"{mode:<6} {check:<6} {corner:<6} no endpoint matched")
            continue
        text.append(f"{mode:<6} {check:<6} {corner:<6} {group['signoff'][0]:>8.3f} {group['delta'][0]:>+8.4f} "
                    f"{group['filled'][0]:>8.3f} {group['timers']:>7.3f} {group['every'][1]:>+9.4f} "
                    f"{group['lowest'][1]:>10.3f}  {group['filled'][1]}")
    text.append("")
    text.append("delta is the largest loss of slack among the endpoints when the fill is grounded, and filled is "
                "sign-off's slack plus each endpoint's own delta. timers is the largest difference between sign-off's "
                "slack and this timing without fill. The all columns take every endpoint of this timing: the largest "
                "loss, and the lowest slack with grounded fill.")
    text.append("")
    text.append("CAPACITANCE BY LAYER (signal and clock wires, nominal corner)")
    text.extend(layers)
    text.append("")
    for failure in failures:
        text.append(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    text.append(f"fill_margins: {verdict} ({len(failures)} failures)")
    (args.out / "summary.txt").write_text("\n".join(text) + "\n")
    (args.out / "endpoints.tsv").write_text("\n".join(rows) + "\n")
    print("\n".join(text))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
