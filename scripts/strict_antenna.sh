#!/usr/bin/env bash
# Stricter antenna check: a diode counts for a metal layer only if the net reaches it through that layer or below.
set -euo pipefail

usage() { echo "usage: $0 GDS TOPCELL OUTDIR [SLACK]" >&2; exit 2; }
[ $# -ge 3 ] || usage
gds="$(readlink -f "$1")"
topcell="$2"
out="$3"
mkdir -p "$out"
out="$(readlink -f "$out")"
slack="${4:-1.1}"
[ -f "$gds" ] || { echo "strict antenna: no GDS at $1" >&2; exit 1; }
command -v klayout >/dev/null || { echo "strict antenna: klayout not found" >&2; exit 1; }

# DERIVED DECK
# The kit's deck sets its diode flag from the whole net, so a driver that only a higher metal
# joins protects the gate at every lower layer. The copy below takes a diode into each layer's
# ratio instead, and drops the net-wide flag.
deck_dir="$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
[ -f "$deck_dir/antenna.drc" ] || { echo "strict antenna: kit deck not found" >&2; exit 1; }
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict_antenna.drc"
for pattern in '"d" => diode, var =>' 'area(d) > 0.16 ? 0 : area' "script_dir = '$deck_dir'"; do
    grep -qF "$pattern" "$out/strict_antenna.drc" || { echo "strict antenna: deck edit missing ($pattern)" >&2; exit 1; }
done

# RUN
report="$out/antenna.lyrdb"
rm -f "$report"
klayout -b -r "$out/strict_antenna.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$report" \
    > "$out/klayout.log" 2>&1 || { tail -n 20 "$out/klayout.log" >&2; echo "strict antenna: klayout failed" >&2; exit 1; }
python3 "$(dirname "$0")/antenna_report.py" "$report" --slack "$slack" > "$out/summary.txt" || status=$?
cat "$out/summary.txt"
exit "${status:-0}"
