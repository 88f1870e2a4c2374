#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sources=${FOUR_STATE_SOURCES:-.}
build=${FOUR_STATE_BUILD:-build/four_state}
mkdir -p "$build"
cpus=${FOUR_STATE_CPUS:-0}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref

# FILE LIST
{
  ls "$sources"/rtl/*_pkg.sv 2>/dev/null
  ls "$sources"/rtl/*.sv | grep -v '_pkg\.sv$'
  echo "$sources/tb/hengelo_bf_ref_pkg.sv"
  echo "$sources/tb/hengelo_bf_xcheck_tb.sv"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} > "$build/files.f"

simulate() {
  taskset -c "$cpus" poppy sim --threads 1 --top hengelo_bf_xcheck_tb -DFUNCTIONAL -f "$build/files.f" "$@"
}

# The run is repeated with an X forced onto u_band2.cfg_ready, which must fail, or the check is blind.
# With --plant only that run is made, and its failure is the script's result.
if [ "${1:-}" = "--plant" ]; then
  simulate +plant_x > "$build/planted.log" 2>&1
  planted=$?
  grep -E 'FOUR-STATE|unknown' "$build/planted.log" | head -12
  echo "planted X run: exit $planted"
  exit $planted
fi

simulate > "$build/clean.log" 2>&1
clean=$?
grep -E 'FOUR-STATE|beams of|unknown|rror' "$build/clean.log" | head -12
if [ $clean -ne 0 ] || ! grep -q 'FOUR-STATE PASS' "$build/clean.log"; then
  echo "four-state check FAILED (see $build/clean.log)"
  exit 1
fi

simulate +plant_x > "$build/planted.log" 2>&1
planted=$?
if [ $planted -eq 0 ] || ! grep -q 'u_band2.cfg_ready is unknown' "$build/planted.log"; then
  echo "four-state check FAILED: the planted X on u_band2.cfg_ready was not caught (see $build/planted.log)"
  exit 1
fi
echo "four-state check PASSED (the planted X was caught)"
