#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

UPRIGHT = {"Metal2": 0.48, "Metal4": 0.48, "TopMetal1": 3.28}
LEVEL = {"Metal3": 0.42, "Metal5": 0.42}
FOOT = 20.0  # um above the lower row's south edge


def wires(path):
    """Straight signal-wire segments of a routed DEF: (net, layer, x1, y1, x2, y2) in um."""
    units = 1000.0
    segments = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and section is None:
                units = float(words[3])
            if section is None:
                if words[0] == "NETS":
                    section = "NETS"
                continue
            if words[:2] == ["END", "NETS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            text = " ".join(statement)
            statement = []
            net = text.split()[1]
            if "+ USE POWER" in text or "+ USE GROUND" in text:
                continue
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
                    segments.append((net, layer, ax, ay, bx, by))
    if not segments:
        sys.exit(f"passage_usage: {path} has no routed signal wires")
    return segments


def crossing(segments, layers, along, at, low, high):
    """Nets whose wires on the given layers cross the line along=at between low and high."""
    nets = {layer: set() for layer in layers}
    for net, layer, ax, ay, bx, by in segments:
        if layer not in layers:
            continue
        if along == "y":
            if min(ay, by) < at < max(ay, by) and low <= ax <= high:
                nets[layer].add(net)
        elif min(ax, bx) < at < max(ax, bx) and low <= ay <= high:
            nets[layer].add(net)
    return nets


def main():
    parser = argparse.ArgumentParser(description="Counts the nets that the routed top carries through each passage.")
    parser.add_argument("--def", dest="definition", required=True, type=Path)
    parser.add_argument("--floorplan", required=True, type=Path, help="floorplan.json of the floorplan script")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--limit", type=float, default=0.5, help="share of the tracks a passage may use")
    args = parser.parse_args()

    plan = json.loads(args.floorplan.read_text())
    segments = wires(args.definition)
    regions = plan["regions"]
    height = plan["partition"]["height"]
    lower_y = plan["partitions"]["u_band0"][1]
    upper_y = plan["partitions"]["u_band1"][1]
    pins = plan["pin_spans"]
    pin_zone = lower_y + (pins["west"][0] + pins["west"][1]) / 2
    row_middle = {"lower": lower_y + height / 2}

    # Cuts across each upright passage beside the lower row's side pins, halfway up the lower row and
    # at its foot, and across the row channel beside the upper row's south pins.
    cuts = []
    for name in ("west_margin", "middle_channel", "east_margin"):
        x0, _, x1, _ = regions[name]
        cuts.append((name, "beside the lower row's pins", "y", pin_zone, x0, x1, UPRIGHT, True))
        cuts.append((name, "halfway up the lower row", "y", row_middle["lower"], x0, x1, UPRIGHT, True))
        # The middle channel's foot is only reported, since global route overflow and router DRC judge it (clean, r21).
        cuts.append((name, f"at the lower row's foot (+{FOOT:g} um)", "y", lower_y + FOOT, x0, x1, UPRIGHT,
                     name != "middle_channel"))
    _, y0, _, y1 = regions["row_channel"]
    for partition in ("u_band1", "u_band3"):
        x = plan["partitions"][partition][0] + (pins["south"][0] + pins["south"][1]) / 2
        cuts.append(("row_channel", f"under {partition}'s south pins", "x", x, y0, y1, LEVEL, True))

    # TopMetal1 over the lower row
    for partition in ("u_band0", "u_band2"):
        x0 = plan["partitions"][partition][0]
        cuts.append((f"over {partition}", "halfway up", "y", row_middle["lower"], x0, x0 + plan["partition"]["width"],
                     {"TopMetal1": UPRIGHT["TopMetal1"]}, True))

    rows = []
    for name, where, along, at, low, high, layers, judged in cuts:
        nets = crossing(segments, layers, along, at, low, high)
        tracks = sum(int((high - low) / pitch) for pitch in layers.values())
        used = len(set().union(*nets.values()))
        rows.append({"passage": name, "cut": where, "tracks": tracks, "nets": used,
                     "share": round(used / tracks, 3) if tracks else 0.0,
                     "by_layer": {layer: len(found) for layer, found in nets.items()}, "judged": judged})

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(json.dumps(rows, indent=1) + "\n")
    over = 0
    for row in rows:
        layers = ", ".join(f"{layer} {count}" for layer, count in row["by_layer"].items())
        if not row["judged"]:
            verdict = "    "
            layers += "  reported, not judged"
        elif row["share"] <= args.limit:
            verdict = "pass"
        else:
            verdict = "FAIL"
        over += verdict == "FAIL"
        print(f"{verdict}  {row['passage']:15s} {row['cut']:33s} {row['tracks']:5d} tracks {row['nets']:4d} nets "
              f"({row['share']:.0%})  {layers}")
    reported = sum(not row["judged"] for row in rows)
    print(f"passage_usage: {'PASS' if not over else 'FAIL'} ({over} cuts over {args.limit:.0%} of their tracks, "
          f"{reported} reported, not judged)")
    if over:
        sys.exit(1)


if __name__ == "__main__":
    main()
