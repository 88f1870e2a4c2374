import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--slack", type=float, default=1.1, help="ratio over the rule's limit that may stand")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"strict antenna: report unreadable: {error}")
if root.find("categories") is None or root.find("items") is None:
    sys.exit("strict antenna: report has no categories or items section")

# RULE LIMITS
limits = {}
for category in root.iter("category"):
    name = category.findtext("name")
    match = re.search(r"[=:]\s*([0-9.]+)\.?\s*$", category.findtext("description") or "")
    if name and match:
        limits[name] = float(match.group(1).rstrip("."))


def cumulative(rule, values):
    layer = rule.split("_", 1)[1] if "_" in rule else ""
    if rule.startswith(("Ant.b_", "Ant.e_")) and layer in METALS:
        names = METAL_RATIOS[: METALS.index(layer) + 1]
    elif rule.startswith(("Ant.d_", "Ant.f_")) and layer in VIAS:
        names = VIA_RATIOS[: VIAS.index(layer) + 1]
    else:
        return None
    if any(name not in values for name in names):
        return None
    return sum(values[name] for name in names)


# MARKERS
# A gate appears once for every layer at which its ratio is over the rule. Each gate is
# judged by its worst ratio against the rule's limit.
gates = {}
for item in root.find("items"):
    rule = (item.findtext("category") or "").strip("'")
    polygon = None
    values = {}
    for value in item.iter("value"):
        text = value.text or ""
        if text.startswith("polygon:"):
            polygon = text
        match = re.match(r"\[#(\w+)\] float: (\S+)$", text)
        if match:
            values[match.group(1)] = float(match.group(2))
    if rule not in limits:
        sys.exit(f"strict antenna: marker of unknown rule {rule}")
    ratio = cumulative(rule, values)
    factor = float("inf") if ratio is None else ratio / limits[rule]
    key = (item.findtext("cell"), polygon)
    if key not in gates or factor > gates[key][1]:
        gates[key] = (rule, factor, ratio)

failing = 0
for (cell, polygon), (rule, factor, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
    stands = factor <= args.slack
    failing += not stands
    shown = "unknown" if ratio is None else f"{ratio:.1f}"
    print(f"{'stands' if stands else 'FAIL  '} {rule} ratio {shown} (limit {limits[rule]:g}) {cell} {polygon}")
print(f"strict antenna: {len(gates)} gates marked, {failing} over {args.slack:g} x the limit")
sys.exit(1 if failing else 0)
