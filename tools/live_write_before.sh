#!/bin/bash
# The live DET_SHIFT tests on the RTL before the detector carried its shift with the power
# (tests/live_write/before_repair.patch), where each must fail, and on the RTL as it stands,
# where each must pass.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${LIVE_WORK:?LIVE_WORK is not set}
cpu=${LIVE_CPU:-0}
before_patch=${LIVE_PATCH:-$root/tests/live_write/before_repair.patch}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work/before" "$work/after"
cp -r rtl tb "$work/before/"
cp -r rtl tb "$work/after/"
patch -s -p1 -d "$work/before" -i "$before_patch" || { echo "$before_patch does not apply"; exit 1; }

RUNS=("band_live_write_tb +test=det_shift +seed=1" "hengelo_bf_guard_tb +test=det_shift_toggle +seed=1")

files() {
    local folder=$1
    ls "$folder"/rtl/*.sv
    echo "$folder/tb/hengelo_bf_guard_ref_pkg.sv"
    echo "$folder/tb/clock_gate_monitor.sv"
    echo "$folder/tb/hengelo_bf_guard_tb.sv"
    echo "$folder/tb/band_live_write_tb.sv"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                 RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
        echo "$kit/sg13g2_sram/verilog/$macro.v"
    done
}

# A run passes only on its BENCH PASS line with exit 0; one that gives no verdict at all stops the check.
errors=0
for side in before after; do
    files "$work/$side" > "$work/$side/files.f"
    index=0
    for run in "${RUNS[@]}"; do
        index=$((index + 1))
        log="$work/$side/run_$index.log"
        # shellcheck disable=SC2086
        timeout 600 taskset -c "$cpu" poppy sim --threads 1 -DFUNCTIONAL -f "$work/$side/files.f" --top $run > "$log" 2>&1
        status=$?
        if grep -q '^BENCH PASS' "$log" && [ $status -eq 0 ]; then
            verdict=pass
        elif grep -q 'BENCH FAIL\|ERROR' "$log"; then
            verdict=fail
        else
            echo "$side: $run gave no verdict (exit $status, see $log)"
            exit 1
        fi
        first=$(grep -m1 'ERROR' "$log")
        echo "$side: $run: $verdict${first:+ ($first)}"
        if [ "$side" = before ] && [ $verdict = pass ]; then errors=$((errors + 1)); fi
        if [ "$side" = after ] && [ $verdict = fail ]; then errors=$((errors + 1)); fi
    done
done
if [ $errors -ne 0 ]; then
    echo "live DET_SHIFT tests: $errors runs against expectation: FAIL"
    exit 1
fi
echo "live DET_SHIFT tests: each fails before the repair and passes after it: PASS"
