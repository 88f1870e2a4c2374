#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

LEVELS = ("partition", "top", "flat")
HEADER = ["level", "corner", "clock", "quantity", "value"]


class ReportError(Exception):
    pass


def read_fragment(path, level, corner):
    if not path.is_file() or path.stat().st_size == 0:
        raise ReportError(f"{path}: missing or empty")
    values = {}
    with path.open(newline="") as handle:
        reader = csv.reader(handle)
        if next(reader, None) != HEADER:
            raise ReportError(f"{path}: header is not {','.join(HEADER)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 5 or row[0] != level or row[1] != corner:
                raise ReportError(f"{path}:{number}: unparsed line {','.join(row)}")
            values[(row[2], row[3])] = row[4]
    if values.get(("-", "end")) != "done":
        raise ReportError(f"{path}: no end row, so the session stopped early")
    return values


def number(values, clock, quantity, path):
    text = values.get((clock, quantity))
    if text is None:
        raise ReportError(f"{path}: no {quantity} for clock {clock}")
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{path}: {quantity} of clock {clock} is not a number: {text}") from None


def span(values, clock, key, path):
    low = number(values, clock, f"{key}.min", path)
    high = number(values, clock, f"{key}.max", path)
    return low, high


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def pair_text(values, clock, key, path):
    if number(values, clock, f"{key}.count", path) == 0:
        return "none"
    low = number(values, clock, f"{key}.most_negative", path)
    high = number(values, clock, f"{key}.most_positive", path)
    return f"{low:+.3f}/{high:+.3f}"


def level_rows(level, corner, values, clocks, path):
    rows = []
    for clock in clocks:
        register_low, register_high = span(values, clock, "registers", path)
        row = [corner, clock, int(number(values, clock, "registers.count", path)),
               f"{register_low:.3f}/{register_high:.3f}", f"{register_high - register_low:.3f}"]
        if (clock, "sram.count") in values:
            sram_low, sram_high = span(values, clock, "sram", path)
            row += [int(number(values, clock, "sram.count", path)), f"{sram_low:.3f}/{sram_high:.3f}",
                    f"{sram_high - sram_low:.3f}"]
        else:
            row += [0, "-", "-"]
        if level == "top":
            if (clock, "partition.count") in values:
                pin_low, pin_high = span(values, clock, "partition", path)
                row.append(f"{pin_low:.3f}/{pin_high:.3f}")
            else:
                row.append("-")
        row += [f"{number(values, clock, 'all.spread', path):.3f}", pair_text(values, clock, "pairs", path)]
        row += [int(number(values, clock, key, path)) for key in ("buffers", "inverters", "clock_gates")]
        if number(values, clock, "other_count", path) > 0:
            raise ReportError(f"{path}: clock {clock} passes other cells: {values[(clock, 'other_cells')]}")
        row.append(f"{int(number(values, clock, 'levels.min', path))}-{int(number(values, clock, 'levels.max', path))}")
        row.append(f"{number(values, clock, 'transition.max', path):.3f}")
        row.append(f"{number(values, clock, 'sink_transition.max', path):.3f}")
        rows.append(row)
    return rows


def flat_rows(corner, values, clocks, instances, path):
    rows = []
    for clock in clocks:
        row = [corner, clock]
        for kind in ("registers", "sram"):
            if (clock, f"{kind}.count") in values:
                low, high = span(values, clock, kind, path)
                row.append(f"{low:.3f}/{high:.3f}")
            else:
                row.append("-")
        for kind in ("registers", "sram"):
            spans = [span(values, clock, f"{instance}.{kind}", path)
                     for instance in instances if (clock, f"{instance}.{kind}.count") in values]
            if spans:
                low = min(item[0] for item in spans)
                high = max(item[1] for item in spans)
                row.append(f"{low:.3f}/{high:.3f}")
            else:
                row.append("-")
        low, high = span(values, clock, "all", path)
        row += [int(number(values, clock, "all.count", path)), f"{low:.3f}/{high:.3f}", f"{high - low:.3f}",
                pair_text(values, clock, "pairs", path), pair_text(values, clock, "crossing", path)]
        rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-clocks", nargs="+", required=True)
    parser.add_argument("--top-clocks", nargs="+", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--csv", required=True, type=Path)
    arguments = parser.parse_args()

    try:
        fragments = {}
        for level in LEVELS:
            for corner in arguments.corners:
                path = arguments.dir / f"{level}_{corner}.csv"
                fragments[level, corner] = (path, read_fragment(path, level, corner))

        lines = [arguments.title, ""]
        lines.append("Mode func, propagated clocks, each corner with its own Liberty and its own SPEF")
        lines.append("(the extraction with the corner's capacitance scale). Delays are nominal, with the")
        lines.append("OCV derates removed. Times in ns. Spread is the global spread, largest minus least")
        lines.append("arrival. Pair skew is capture minus launch arrival over the register and SRAM pairs")
        lines.append("of the worst setup paths into every endpoint (least/most). Levels count the cells")
        lines.append("from the port to a sink. Transition is the worst over the tree and at the sinks.")

        headings = {
            "partition": ["corner", "clock", "regs", "reg min/max", "spread", "srams", "sram min/max", "spread",
                          "all spread", "pair skew", "bufs", "invs", "gates", "levels", "trans", "sink trans"],
            "top": ["corner", "clock", "regs", "reg min/max", "spread", "srams", "sram min/max", "spread",
                    "partition pins", "all spread", "pair skew", "bufs", "invs", "gates", "levels", "trans",
                    "sink trans"],
        }
        for level, design, clocks in (("partition", arguments.partition, arguments.partition_clocks),
                                      ("top", arguments.top, arguments.top_clocks)):
            rows = [headings[level]]
            for corner in arguments.corners:
                path, values = fragments[level, corner]
                defined = values.get(("-", "clocks"), "").split()
                if sorted(defined) != sorted(clocks):
                    raise ReportError(f"{path}: clocks {defined}, expected {clocks}")
                rows += level_rows(level, corner, values, clocks, path)
            lines += ["", f"{design.upper()} ({level}, clocks {' '.join(clocks)})", ""]
            lines += table(rows)

        rows = [["corner", "clock", "top regs", "top srams", "partition regs", "partition srams", "sinks",
                 "all min/max", "spread", "pair skew", "crossing skew"]]
        for corner in arguments.corners:
            path, values = fragments["flat", corner]
            count = int(number(values, "-", "partition_instances", path))
            if count == 0:
                raise ReportError(f"{path}: no partition instance in the flat design")
            instances = [f"u_band{index}" for index in range(count)]
            rows += flat_rows(corner, values, arguments.top_clocks, instances, path)
        lines += ["", f"FLAT {arguments.top} with {arguments.partition} inside (from the top's ports)", ""]
        lines += table(rows)

        rows = [["corner"] + [f"{clock} min/max" for clock in arguments.top_clocks]]
        for corner in arguments.corners:
            path, values = fragments["flat", corner]
            row = [corner]
            for clock in arguments.top_clocks:
                low, high = span(values, clock, "all", path)
                row.append(f"{low:.3f}/{high:.3f}")
            rows.append(row)
        lines += ["", f"INSERTION DELAY AT THE PORTS OF {arguments.top.upper()} (to balance in the chip)", ""]
        lines += table(rows)
    except ReportError as error:
        print(f"clock_summary: {error}", file=sys.stderr)
        return 1

    with arguments.csv.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(HEADER)
        for level in LEVELS:
            for corner in arguments.corners:
                _, values = fragments[level, corner]
                for (clock, quantity), value in values.items():
                    writer.writerow([level, corner, clock, quantity, value])
    arguments.summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
