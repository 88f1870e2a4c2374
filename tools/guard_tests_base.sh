#!/bin/bash
# The release 1.4 guard tests of the patched bench, each run on the release 1.3 RTL, where
# each must fail: pixels that differ from the model, or DROPPED read as 0.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${GUARD_WORK:?GUARD_WORK is not set}
cpus=${GUARD_CPUS:-0}
design=${GUARD_DESIGN:-designs/hengelo_bf.json}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# FILE LIST
# The RTL of release 1.3 with the patched bench. GUARD_DESIGN=designs/hengelo_bf_eco.json
# runs them on the ECO's RTL instead, where every test passes and this check must fail.
python3 - "$design" > "$work/files.f" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"]:
    print(name)
print("build/eco/sources/tb/hengelo_bf_ref_pkg.sv")
print("build/eco/sources/tb/clock_gate_monitor.sv")
print("build/eco/sources/tb/hengelo_bf_guard_tb.sv")
PY
{
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} >> "$work/files.f"

# RUNS
failed=0
caught=0
while read -r run; do
  [ -n "$run" ] || continue
  tag=$(echo "$run" | tr -c 'a-z0-9\n' '_')
  # shellcheck disable=SC2086
  timeout 300 taskset -c "$cpus" poppy sim --threads 1 --top hengelo_bf_guard_tb -DFUNCTIONAL -f "$work/files.f" $run \
    > "$work/$tag.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "TIMEOUT $run"
    failed=$((failed + 1))
  elif grep -q '^BENCH PASS' "$work/$tag.log"; then
    echo "NOT CAUGHT $run: passes on release 1.3"
    failed=$((failed + 1))
  elif ! grep -q 'BENCH FAIL\|FAIL' "$work/$tag.log"; then
    echo "NO VERDICT $run (exit $status, see $work/$tag.log)"
    failed=$((failed + 1))
  else
    caught=$((caught + 1))
    echo "fails on 1.3 as it must: $run: $(grep -m1 -E 'expected|FAIL' "$work/$tag.log" | cut -c1-150)"
  fi
done < <(python3 -c '
import tomllib
config = tomllib.load(open("signoff/band_beamformer_eco.toml", "rb"))
for bench in config["extra_bench"]:
    if bench["top"] == "hengelo_bf_guard_tb":
        for run in bench["plusargs"]:
            print(run)')
echo "$caught guard tests fail on release 1.3, $failed do not"
[ $failed -eq 0 ] && [ $caught -gt 0 ]
