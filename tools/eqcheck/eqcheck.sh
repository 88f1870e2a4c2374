#!/bin/bash
set -u -o pipefail

top=""
netlist=""
design=""
work=""
cpus=0
threads=1
budget=1200
plant=""
blackboxes=()
clocks=()
while [ $# -gt 0 ]; do
  case "$1" in
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --blackbox) blackboxes+=(--blackbox "$2"); shift 2 ;;
    --clock) clocks+=("$2"); shift 2 ;;
    --cpus) cpus=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    --plant) plant=$2; shift 2 ;;
    *) echo "eqcheck.sh: unknown option $1"; exit 2 ;;
  esac
done
if [ -z "$top" ] || [ -z "$netlist" ] || [ -z "$design" ] || [ -z "$work" ] || [ ${#clocks[@]} -eq 0 ]; then
  echo "eqcheck.sh: --top, --netlist, --design, --work and --clock are required"
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
platform=$(realpath "${PLATFORM_DIR:?PLATFORM_DIR is not set}")
macros=${SRAM_NAMES:?SRAM_NAMES is not set}
libraries=("$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
for macro in $macros; do
  libraries+=("$platform/lib/${macro}_slow_1p08V_125C.lib")
done

# WORK FOLDER
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path with every input one folder below.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/out"
if [ ! -s "$netlist" ]; then
  echo "EQUIVALENCE FAIL: missing netlist $netlist"
  exit 1
fi
cp "$netlist" "$work/out/final.v"

# REFERENCE
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$design") || exit 1
(cd "$root" && taskset -c "$cpus" gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libraries[@]}") \
   "${blackboxes[@]}" --remove-port scan_out --findings "$work/out/findings.txt" -o "$work/out/ref.v" $files) \
  > "$work/ref.log" 2>&1
if [ $? -ne 0 ] || [ ! -s "$work/out/ref.v" ] || grep -q '^stop' "$work/out/findings.txt"; then
  tail -n 20 "$work/ref.log"
  echo "EQUIVALENCE FAIL: no reference was written for $top"
  exit 1
fi

# PLANTED FAULT
if [ -n "$plant" ]; then
  python3 "$root/tests/scan/plant_fault.py" --netlist "$work/out/final.v" --netlist "$work/out/ref.v.boxes" \
    $(printf -- '--liberty %s ' "${libraries[@]}") --top "$top" --fault "$plant" --out "$work/out/planted.v" || exit 1
  mv "$work/out/planted.v" "$work/out/final.v"
fi

# CANDIDATE
# The scan outputs carry the stitched chains, which the RTL ties low, so they
# leave the port list and become plain wires.
python3 - "$work/out/final.v" "$work/out/net.v" "$top" <<'EOF' || exit 1
import re
import sys
source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.DOTALL)
if not header:
    sys.exit(f'no module {top} in {source}')
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit(f'{top} has no port scan_out')
ports.remove('scan_out')
body = text[header.end():]
body, count = re.subn(r'\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;', r'wire \1scan_out;', body, count=1)
if count != 1:
    sys.exit(f'no output declaration of scan_out in {top}')
text = text[:header.start()] + f'module {top} (' + ',\n    '.join(ports) + ');' + body
open(target, 'w').write(text)
EOF

# JOB
quoted() { printf "'%s', " "$@" | sed 's/, $//'; }
control_rule=on
if [ ${#clocks[@]} -gt 1 ]; then
  control_rule=off
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['out/ref.v', 'out/ref.v.boxes']
  - ['out/net.v', 'out/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(quoted "${libraries[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(quoted "${clocks[@]}")]
control_rule: $control_rule
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: $budget
EOF

# PROOF
started=$(date +%s)
(cd "$work" && timeout $((budget + 120)) taskset -c "$cpus" eqcheck --config job.yaml) > "$work/run.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - started ))
grep -E 'Verdict|Found difference|diagnosis' "$work/run.log" | head -12
if [ $status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT' "$work/run.log"; then
  echo "EQUIVALENCE FAIL: $top (exit $status, ${elapsed} s, see $work/run.log)"
  exit 1
fi
echo "equivalence passed for $top in ${elapsed} s"
