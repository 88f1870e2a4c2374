#!/usr/bin/env python3
import argparse
import hashlib
import os
import shutil
import sys
from pathlib import Path

# Results of the layout flow, in the order in which its stages write them.
FLOW_STAGES = [
    "1_synth", "2_1_floorplan", "2_2_floorplan_macro", "2_3_floorplan_tapcell", "2_4_floorplan_pdn",
    "2_floorplan", "3_1_place_gp_skip_io", "3_2_place_iop", "3_3_place_gp", "3_4_place_resized",
    "3_5_place_dp", "3_place", "4_1_cts", "4_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "5_route",
    "6_1_fill", "6_final",
]


def files_of(path):
    if path.is_dir():
        return sorted(p for p in path.rglob("*") if p.is_file())
    return [path]


def shown(path):
    try:
        return str(path.resolve().relative_to(Path.cwd().resolve()))
    except ValueError:
        return str(path)


def digest(inputs, values):
    lines = []
    for given in inputs:
        path = Path(given)
        if not path.exists():
            sys.exit(f"stage_inputs: input {given} does not exist")
        for file in files_of(path):
            lines.append(f"{hashlib.sha256(file.read_bytes()).hexdigest()}  {shown(file)}")
    lines += [f"value  {value}" for value in values]
    return "\n".join(lines) + "\n"


def newest_input(inputs):
    return max(file.stat().st_mtime_ns for given in inputs for file in files_of(Path(given)))


def changes(old, new):
    before = {line.split("  ", 1)[1]: line for line in old.splitlines() if "  " in line}
    after = {line.split("  ", 1)[1]: line for line in new.splitlines() if "  " in line}
    names = [name for name in after if before.get(name) != after[name]]
    names += [name for name in before if name not in after]
    return ", ".join(names[:6]) + (f" and {len(names) - 6} more" if len(names) > 6 else "")


def remove(paths):
    for path in paths:
        if path.is_dir():
            shutil.rmtree(path)
        elif path.exists():
            path.unlink()


def main():
    parser = argparse.ArgumentParser(description="Rerun a build step when its inputs change in content.")
    parser.add_argument("--flow", nargs=2, metavar=("RESULTS", "STAGE"),
                        help="a stage of the layout flow; its result and every later one are removed on a change")
    parser.add_argument("--stamp", type=Path, help="a record that a make rule depends on; rewritten only on a change")
    parser.add_argument("--result", type=Path, help="the file that the rule under --stamp makes")
    parser.add_argument("--also", type=Path, action="append", default=[],
                        help="files or folders removed with a flow stage's result")
    parser.add_argument("--value", action="append", default=[], help="a setting that counts as an input")
    parser.add_argument("inputs", nargs="*")
    args = parser.parse_args()
    if bool(args.flow) == bool(args.stamp) or (args.stamp and not args.result):
        parser.error("give --flow RESULTS STAGE, or --stamp RECORD with --result FILE")

    if args.flow:
        results, stage = Path(args.flow[0]), args.flow[1]
        if stage not in FLOW_STAGES:
            parser.error(f"unknown stage {stage}")
        result = results / f"{stage}.odb"
        record = results / f"{stage}.inputs"
        later = [results / f"{name}.odb" for name in FLOW_STAGES[FLOW_STAGES.index(stage) + 1:]]
        name = stage
    else:
        result, record, later, name = args.result, args.stamp, [], args.result.name

    new = digest(args.inputs, args.value)
    old = record.read_text() if record.exists() else None
    if old == new:
        return

    # A result from before records were kept is taken as it is when it is newer than
    # every input, as the date rules did.
    adopt = old is None and result.exists() and result.stat().st_mtime_ns >= newest_input(args.inputs)
    record.parent.mkdir(parents=True, exist_ok=True)
    record.write_text(new)
    if adopt:
        if args.stamp:
            mtime = result.stat().st_mtime_ns
            os.utime(record, ns=(mtime, mtime))
        print(f"{name}: inputs recorded, result kept")
        return

    reason = "no record of its inputs" if old is None else f"changed: {changes(old, new)}"
    if args.flow:
        if result.exists():
            remove([result] + later + args.also)
            print(f"{name}: {reason}; removed with {len(later)} later stages")
        else:
            print(f"{name}: inputs recorded")
    else:
        print(f"{name}: {reason}")


if __name__ == "__main__":
    main()
