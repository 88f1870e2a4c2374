#!/bin/bash
set -u -o pipefail

design=""
config=""
work=""
scope=""
cpus=0
threads=1
timeout_s=1200
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --design) design=$2; shift 2 ;;
    --config) config=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --scope) scope=$2; shift 2 ;;
    --cpus) cpus=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    *) echo "power_activity.sh: unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$design" ] || [ -z "$config" ] || [ -z "$work" ] || [ -z "$scope" ] || [ ${#netlists[@]} -eq 0 ]; then
  echo "power_activity.sh: --design, --config, --work, --scope and --netlist are required"
  exit 2
fi

fail() {
  echo "POWER ACTIVITY FAIL: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
macros=${SRAM_NAMES:?SRAM_NAMES is not set}
for file in "$design" "$config"; do
  [ -s "$file" ] || fail "missing input $file"
done

# SNAPSHOT
rm -rf "$work"
mkdir -p "$work/inputs"
copies=()
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "missing netlist $netlist"
  copy="$work/inputs/netlist_${#copies[@]}.v"
  cp "$netlist" "$copy"
  copies+=("$copy")
done

# WORKLOAD
# The run, the window and the clock period come from the sign-off configuration
# and the design description, so that the activity is that of sign-off's workload.
python3 - "$design" "$config" "${copies[@]}" > "$work/plan.txt" <<'EOF' || fail "no workload in $config or $design"
import json, re, sys, tomllib

def power_of(path):
    config = tomllib.load(open(path, "rb"))
    if "power" in config:
        return config["power"]
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        found = power_of(name)
        if found is not None:
            return found
    return None

design = json.load(open(sys.argv[1]))
power = power_of(sys.argv[2])
if power is None or not {"workload", "from_ns", "to_ns"} <= set(power):
    sys.exit(f"{sys.argv[2]}: no [power] workload and window")
for key, value in (("corner", "typ_1p20V_25C"), ("mode", "func")):
    if power.get(key, value) != value:
        sys.exit(f"{sys.argv[2]}: [power] {key} is {power[key]}, not {value}")
if "macro_mw" in power:
    sys.exit(f"{sys.argv[2]}: [power] macro_mw replaces the blocks' own runs")
defined = set()
for netlist in sys.argv[3:]:
    defined |= set(re.findall(r"^module\s+(\w+)", open(netlist).read(), re.M))
sources = []
for name in design["files"]:
    modules = set(re.findall(r"^module\s+(\w+)", open(name).read(), re.M))
    if not modules & defined:
        sources.append(name)
print("top", design["bench"]["top"])
print("plusargs", " ".join("+" + word for word in power["workload"].split(",")))
print("period", design["clocks"][0]["period_ns"])
print("from", power["from_ns"])
print("to", power["to_ns"])
print("sources", " ".join(sources + design["bench"]["files"]))
EOF
field() { sed -n "s/^$1 //p" "$work/plan.txt"; }
bench_top=$(field top)
plusargs=$(field plusargs)
period=$(field period)
from_figure=$(field from)
to_figure=$(field to)

{
  for source in $(field sources); do echo "$source"; done
  printf '%s\n' "${copies[@]}"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in $macros RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || fail "missing source $file"
done < "$work/files.f"

simulate() {
  timeout "$timeout_s" taskset -c "$cpus" poppy sim --threads "$threads" --top "$bench_top" -nospecify \
    -f "$work/files.f" $plusargs +period_ns=$period "$@"
}

# WHOLE RUN
# The netlist must pass the workload, and its own figures give the window.
simulate --status "$work/bench.status" --status-ended > "$work/bench.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "the workload ran past ${timeout_s} s (see $work/bench.log)"
if [ $status -ne 0 ] || [ "$(grep -v '^\s*$' "$work/bench.log" | tail -n 1)" != "BENCH PASS" ] \
   || grep -q 'BENCH FAIL' "$work/bench.log"; then
  fail "the workload failed on the netlist (exit $status, see $work/bench.log)"
fi
# A window bound is a time in ns or the name of a figure that the bench prints.
figure() {
  if [[ $1 =~ ^[0-9.]+$ ]]; then
    echo "$1"
  else
    sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$work/bench.log" | tail -n 1
  fi
}
start_ns=$(figure "$from_figure")
end_ns=$(figure "$to_figure")
[ -n "$start_ns" ] && [ -n "$end_ns" ] || fail "the bench printed no FIGURE $from_figure or $to_figure"
start_ticks=$(python3 -c "print(round($start_ns * 1000))")
end_ticks=$(python3 -c "print(round($end_ns * 1000))")
[ "$end_ticks" -gt "$start_ticks" ] || fail "empty window $start_ns to $end_ns ns"

# WINDOW
# The second run stops at the window's end, so the activity covers exactly the
# window. Its ticks are picoseconds, the bench's precision.
simulate --activity "$work/activity.saif" --activity-scope "$bench_top.$scope" --activity-from "$start_ticks" \
  -timeout "$end_ticks" --status "$work/window.status" --status-ended > "$work/window.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "the window run ran past ${timeout_s} s (see $work/window.log)"
# The stop is reported at the last event before the window's end.
stopped=$(sed -n 's/^timeout \([0-9]*\)$/\1/p' "$work/window.status")
[ -n "$stopped" ] && python3 -c "import sys; sys.exit(not $end_ticks - $period * 1000 <= $stopped <= $end_ticks)" \
  || fail "the window run did not stop at $end_ticks ps (exit $status, see $work/window.status)"
if grep -Eq 'BENCH FAIL|^ERROR' "$work/window.log"; then
  fail "the window run failed (see $work/window.log)"
fi
[ -s "$work/activity.saif" ] || fail "no activity written (see $work/window.log)"

{
  echo "bench $bench_top $plusargs +period_ns=$period"
  echo "scope $bench_top/${scope//./\/}"
  echo "window_ns $start_ns $end_ns"
  echo "window_ps $start_ticks $end_ticks"
} > "$work/window.txt"
echo "power activity: $bench_top.$scope from $start_ns to $end_ns ns in $work/activity.saif"
