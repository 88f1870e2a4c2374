#!/bin/bash
# Hand-made mutants of the element-buffer guard, each run against the guard's tests and the
# rate-rule bench until one run fails. Every mutant must be caught.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
sources=${GUARD_SOURCES:?GUARD_SOURCES is not set}
work=${GUARD_WORK:?GUARD_WORK is not set}
cpus=${GUARD_CPUS:-0}
list=${GUARD_MUTATIONS:-tests/guard/mutations.txt}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

# RUNS
# The guard bench's runs from the partition's sign-off configuration, then the rate-rule bench with RUN set
# again 1 cycle and 4,095 cycles after each clear.
python3 - > "$work/runs.txt" <<'PY'
import tomllib
config = tomllib.load(open("signoff/band_beamformer.toml", "rb"))
for bench in config["extra_bench"]:
    if bench["top"] == "hengelo_bf_guard_tb":
        for run in bench["plusargs"]:
            print("hengelo_bf_guard_tb " + run)
print("rate_rule_tb +test=rate_rule +seed=1 +rise_early=4095")
print("rate_rule_tb +test=rate_rule +seed=1 +rise_early=1")
PY

mutant() {
    local number=$1 file=$2 original=$3 mutated=$4 what=$5 core=$6 folder="$work/mutant_$1" run top status
    mkdir -p "$folder"
    cp -r "$sources/rtl" "$sources/tb" "$folder/"
    python3 - "$folder/$file" "$original" "$mutated" <<'PY' || { echo "mutant $number: text not found once in $file"; return 2; }
import sys
path, original, mutated = sys.argv[1:]
text = open(path).read()
if text.count(original) != 1:
    sys.exit(1)
open(path, "w").write(text.replace(original, mutated))
PY
    {
        ls "$folder"/rtl/*.sv
        echo "$folder/tb/hengelo_bf_guard_ref_pkg.sv"
        echo "$folder/tb/clock_gate_monitor.sv"
        echo "$folder/tb/hengelo_bf_guard_tb.sv"
        echo "$folder/tb/rate_rule_tb.sv"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        for macro in RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                     RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
            echo "$kit/sg13g2_sram/verilog/$macro.v"
        done
    } > "$folder/files.f"
    while read -r top run; do
        # shellcheck disable=SC2086
        timeout 300 taskset -c "$core" poppy sim --threads 1 --top "$top" -DFUNCTIONAL -f "$folder/files.f" $run > "$folder/run.log" 2>&1
        status=$?
        # A mutant that does not compile or crashes proves nothing about the tests.
        if [ $status -ne 124 ] && ! grep -q 'BENCH PASS\|BENCH FAIL' "$folder/run.log"; then
            echo "mutant $number gave no verdict on $top $run (exit $status, see $folder/run.log)"
            return 2
        fi
        if [ $status -eq 124 ] || grep -q 'BENCH FAIL' "$folder/run.log" || ! grep -q '^BENCH PASS' "$folder/run.log"; then
            echo "mutant $number caught by $top $run: $what"
            return 0
        fi
    done < "$work/runs.txt"
    echo "mutant $number SURVIVED: $what ($file)"
    return 1
}

# MUTANTS
# One core each, as many at a time as there are cores.
cores=()
for range in ${cpus//,/ }; do
    cores+=($(seq "${range%-*}" "${range#*-}"))
done
number=0
pids=()
while IFS='|' read -r file original mutated what; do
    case "$file" in \#*|"") continue ;; esac
    core=${cores[number % ${#cores[@]}]}
    ( mutant "$number" "$file" "$original" "$mutated" "$what" "$core" > "$work/verdict_$number.txt" 2>&1;
      echo $? > "$work/status_$number.txt" ) &
    pids+=($!)
    number=$((number + 1))
    if [ $((number % ${#cores[@]})) -eq 0 ]; then
        wait "${pids[@]}"
        pids=()
    fi
done < "$list"
wait
caught=0
for ((index = 0; index < number; index++)); do
    cat "$work/verdict_$index.txt"
    [ "$(cat "$work/status_$index.txt" 2>/dev/null)" = 0 ] && caught=$((caught + 1))
done
echo "$caught of $number guard mutants caught"
[ "$number" -gt 0 ] && [ "$caught" -eq "$number" ]
