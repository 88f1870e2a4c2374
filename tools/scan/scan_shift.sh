#!/bin/bash
set -u -o pipefail

top=""
work=""
cpus=0
threads=1
plant=""
timeout_s=900
netlists=()
trace_options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --clock|--reset) trace_options+=("$1" "$2"); shift 2 ;;
    --cpus) cpus=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    --timeout) timeout_s=$2; shift 2 ;;
    *) echo "scan_shift.sh: unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$top" ] || [ -z "$work" ] || [ ${#netlists[@]} -eq 0 ]; then
  echo "scan_shift.sh: --top, --work and --netlist are required"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
macros=${SRAM_NAMES:?SRAM_NAMES is not set}
libraries=(--liberty "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  libraries+=(--liberty "$platform/lib/${macro}_slow_1p08V_125C.lib")
done

# SNAPSHOT
# The flow may rerun while the check runs, so the netlists are copied first.
rm -rf "$work"
mkdir -p "$work/inputs"
copies=()
for netlist in "${netlists[@]}"; do
  if [ ! -s "$netlist" ]; then
    echo "SCAN SHIFT FAIL: missing netlist $netlist"
    exit 1
  fi
  copy="$work/inputs/netlist_$(( ${#copies[@]} / 2 )).v"
  cp "$netlist" "$copy"
  copies+=(--netlist "$copy")
done

if [ -n "$plant" ]; then
  python3 "$root/tests/scan/plant_fault.py" "${copies[@]}" "${libraries[@]}" --top "$top" --fault "$plant" \
    --out "$work/inputs/planted.v" || exit 1
  copies[1]="$work/inputs/planted.v"
fi

# CHAINS
started=$(date +%s)
taskset -c "$cpus" python3 "$root/tests/scan/scan_chains.py" "${copies[@]}" "${libraries[@]}" --top "$top" \
  "${trace_options[@]}" --chains "$work/chains.json" --testbench "$work/scan_shift_tb.sv" | tee "$work/trace.log"
if [ $? -ne 0 ]; then
  echo "SCAN SHIFT FAIL: the chains could not be traced (see $work/trace.log)"
  exit 1
fi

# SIMULATION
{
  echo "$work/scan_shift_tb.sv"
  for (( index = 1; index < ${#copies[@]}; index += 2 )); do
    echo "${copies[$index]}"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  for macro in $macros RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
    echo "$kit/sg13g2_sram/verilog/$macro.v"
  done
} > "$work/files.f"

timeout "$timeout_s" taskset -c "$cpus" poppy sim --threads "$threads" --top scan_shift_tb -nospecify \
  -f "$work/files.f" > "$work/sim.log" 2>&1
status=$?
grep -E 'MISMATCH|^chain|SCAN SHIFT|rror|FATAL' "$work/sim.log" | head -40
elapsed=$(( $(date +%s) - started ))
if [ $status -eq 124 ]; then
  echo "SCAN SHIFT FAIL: the simulation ran past ${timeout_s} s"
  exit 1
fi
if [ $status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' "$work/sim.log"; then
  echo "SCAN SHIFT FAIL: $top (exit $status, ${elapsed} s, see $work/sim.log)"
  exit 1
fi
echo "scan shift passed for $top in ${elapsed} s"
