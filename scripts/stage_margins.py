#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

# Sign-off's own folders, by corner, and its side of each check
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SIGNOFF_SIDES = {"setup": "max", "hold": "min"}


def parse_args():
    parser = argparse.ArgumentParser(
        description="Compares global-route slack with signed-off slack on the worst sign-off endpoints.")
    parser.add_argument("--early", required=True, type=Path, help="endpoint slacks at global route")
    parser.add_argument("--signoff", required=True, type=Path,
                        help="endpoint slacks of the signed-off layout, or a sign-off run's folder")
    parser.add_argument("--mode", default="func", help="sign-off mode whose slacks are compared")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--limit", type=float, default=0.3, help="largest difference in ns")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def read_slacks(path):
    if not path.exists():
        sys.exit(f"error: {path} does not exist")
    slacks = {}
    for line in path.read_text().splitlines():
        endpoint, slack = line.rsplit("\t", 1)
        slacks[endpoint] = float(slack)
    if not slacks:
        sys.exit(f"error: {path} has no endpoints")
    return slacks


def read_signoff(folder, mode, check, corner):
    path = folder / "timing" / mode / SIGNOFF_CORNERS[corner] / "sta.tsv"
    if not path.exists():
        sys.exit(f"error: {path} does not exist")
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == SIGNOFF_SIDES[check]:
            endpoint, slack = fields[5], float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"error: {path} has no {check} slacks")
    return slacks


def main():
    args = parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0
    lines = ["check\tcorner\tendpoint\tglobal_route_ns\tsignoff_ns\tdifference_ns"]
    summary = []
    for check in CHECKS:
        for corner in CORNERS:
            early = read_slacks(args.early / f"endpoints_{check}_{corner}.tsv")
            if (args.signoff / "timing").is_dir():
                late = read_signoff(args.signoff, args.mode, check, corner)
            else:
                late = read_slacks(args.signoff / f"endpoints_{check}_{corner}.tsv")
            worst = sorted(late, key=late.get)[:args.count]
            largest = 0.0
            for endpoint in worst:
                if endpoint not in early:
                    print(f"FAIL {check} {corner}: {endpoint} is not timed at global route")
                    failed += 1
                    continue
                difference = early[endpoint] - late[endpoint]
                largest = max(largest, abs(difference))
                lines.append(f"{check}\t{corner}\t{endpoint}\t{early[endpoint]:.3f}\t{late[endpoint]:.3f}"
                             f"\t{difference:+.3f}")
                if abs(difference) > args.limit:
                    failed += 1
            summary.append(f"{check:5} {corner:4}  worst sign-off {late[worst[0]]:+.3f} ns, "
                           f"largest difference {largest:.3f} ns over {len(worst)} endpoints")
    (args.out / "stage_margins.tsv").write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    print(f"stage_margins: {'FAIL' if failed else 'PASS'} ({failed} endpoints beyond {args.limit} ns)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
