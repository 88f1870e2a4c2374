#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

# Sign-off's own folders, by corner, and its side of each check
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIGNOFF_SIDES = {"setup": "max", "hold": "min"}


def parse_args():
    parser = argparse.ArgumentParser(
        description="Compares global-route slack with signed-off slack on the worst sign-off endpoints.")
    parser.add_argument("--level", required=True, help="name of the level in the report")
    parser.add_argument("--early", required=True, type=Path,
                        help="the global-route stage's timing folder, one folder a mode")
    parser.add_argument("--signoff", required=True, type=Path, help="the sign-off run's folder")
    parser.add_argument("--extracted", type=Path,
                        help="the router's timing of the routed level on each corner's extraction, one folder a mode; "
                             "splits each difference into the estimate's part and the timers' part")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit", type=float, default=0.3, help="largest difference in ns")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def fail(message):
    sys.exit(f"error: {message}")


def read_early(folder, check, corner, extracted=False):
    summary = folder / f"summary_{corner}.txt"
    if not summary.exists():
        fail(f"{summary} does not exist")
    parasitics = summary.read_text().splitlines()[0] if summary.read_text() else ""
    if not extracted and parasitics != "parasitics global_route":
        fail(f"{folder} was not timed on the global-route estimate")
    if extracted and not parasitics.endswith(f"_{corner}.spef"):
        fail(f"{folder} was not timed on the {corner} corner's extraction")
    path = folder / f"endpoints_{check}_{corner}.tsv"
    if not path.exists():
        fail(f"{path} does not exist")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            endpoint, slack = fields[0], float(fields[1])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path} has no endpoints")
    return slacks


def read_signoff(folder, mode, check, corner):
    path = folder / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    if not path.exists():
        fail(f"{path} does not exist")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        fail(f"{path} is cut short")
    slacks = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != SIGNOFF_SIDES[check]:
            continue
        try:
            endpoint, slack = fields[5], float(fields[4])
        except (IndexError, ValueError):
            fail(f"{path}:{number}: cannot read '{line}'")
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        fail(f"{path} has no {check} slacks")
    return slacks


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    beyond_total = 0
    split = args.extracted is not None
    lines = ["mode\tcheck\tcorner\tendpoint\tglobal_route_ns\tsignoff_ns\tdifference_ns"
             + ("\textracted_ns\testimate_ns\ttimers_ns" if split else "")]
    summary = ["level\tmode\tcheck\tcorner\tendpoints\tworst_signoff_ns\tlargest_difference_ns\tbeyond_limit"
               + ("\tlargest_estimate_ns\tlargest_timers_ns" if split else "")]
    for mode in MODES:
        for check in CHECKS:
            for corner in CORNERS:
                early = read_early(args.early / mode, check, corner)
                late = read_signoff(args.signoff, mode, check, corner)
                routed = read_early(args.extracted / mode, check, corner, extracted=True) if split else {}
                worst = sorted(late, key=late.get)[:args.count]
                largest = largest_estimate = largest_timers = 0.0
                beyond = 0
                for endpoint in worst:
                    if endpoint not in early or (split and endpoint not in routed):
                        print(f"FAIL {mode} {check} {corner}: {endpoint} is not timed at global route"
                              f"{' or on the extraction' if split else ''}")
                        beyond += 1
                        continue
                    difference = early[endpoint] - late[endpoint]
                    if abs(difference) > abs(largest):
                        largest = difference
                    if abs(difference) > args.limit:
                        beyond += 1
                    line = (f"{mode}\t{check}\t{corner}\t{endpoint}\t{early[endpoint]:.3f}"
                            f"\t{late[endpoint]:.3f}\t{difference:+.3f}")
                    if split:
                        estimate = early[endpoint] - routed[endpoint]
                        timers = routed[endpoint] - late[endpoint]
                        largest_estimate = max(largest_estimate, estimate, key=abs)
                        largest_timers = max(largest_timers, timers, key=abs)
                        line += f"\t{routed[endpoint]:.3f}\t{estimate:+.3f}\t{timers:+.3f}"
                    lines.append(line)
                beyond_total += beyond
                row = (f"{args.level}\t{mode}\t{check}\t{corner}\t{len(worst)}\t{late[worst[0]]:+.3f}"
                       f"\t{largest:+.3f}\t{beyond}")
                if split:
                    row += f"\t{largest_estimate:+.3f}\t{largest_timers:+.3f}"
                summary.append(row)
    (args.out / "stage_margins.tsv").write_text("\n".join(lines) + "\n")
    (args.out / "summary.tsv").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    verdict = "FAIL" if beyond_total else "PASS"
    print(f"stage_margins: {verdict} ({beyond_total} endpoints beyond {args.limit} ns)")
    sys.exit(1 if beyond_total else 0)


if __name__ == "__main__":
    main()
