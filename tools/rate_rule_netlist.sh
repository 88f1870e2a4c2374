#!/bin/bash
set -u -o pipefail

netlist=""
work=""
sources=.
cpus=0
threads=1
timeout_s=600
plusargs=(+test=rate_rule +seed=1)
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --cpus) cpus=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "rate_rule_netlist.sh: unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$netlist" ] || [ -z "$work" ]; then
  echo "rate_rule_netlist.sh: --netlist and --work are required"
  exit 2
fi

fail() {
  echo "RATE RULE NETLIST FAIL: $1"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
macros=${SRAM_NAMES:?SRAM_NAMES is not set}

# SNAPSHOT
# The flow may write a new netlist while the bench runs, so it is copied first.
rm -rf "$work"
mkdir -p "$work/inputs"
[ -s "$netlist" ] || fail "missing netlist $netlist"
cp "$netlist" "$work/inputs/band_beamformer.v"

# FILE LIST
{
  echo "$sources/tb/hengelo_bf_guard_ref_pkg.sv"
  echo "$sources/tb/rate_rule_tb.sv"
  echo "$work/inputs/band_beamformer.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in $macros RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} > "$work/files.f"
while read -r file; do
  [ -s "$file" ] || fail "missing source $file"
done < "$work/files.f"

# SIMULATION
started=$(date +%s)
timeout "$timeout_s" taskset -c "$cpus" poppy sim --threads "$threads" --top rate_rule_tb -nospecify \
  -f "$work/files.f" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - started ))
grep -E '^ERROR|error:|FATAL' "$work/sim.log" | head -5
grep -E '^LANES|^test |rises over busy|least slot margin|^guard|^BENCH' "$work/sim.log"
[ $status -ne 124 ] || fail "the bench ran past ${timeout_s} s (see $work/sim.log)"
if [ $status -ne 0 ] || [ "$(grep -v '^\s*$' "$work/sim.log" | tail -n 1)" != "BENCH PASS" ] \
   || grep -q 'BENCH FAIL' "$work/sim.log"; then
  fail "${plusargs[*]} on $netlist (exit $status, ${elapsed} s, see $work/sim.log)"
fi
echo "rate rule bench passed on $netlist in ${elapsed} s (${plusargs[*]})"
