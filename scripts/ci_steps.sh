#!/usr/bin/env bash
set -u
mkdir -p build/ci
rm -f build/ci/*.result

# LANES
weights=()
lanes=()
while [ $# -gt 0 ]; do
    if [ "$1" != --lane ] || [ $# -lt 3 ]; then
        echo "usage: $0 --lane WEIGHT 'STEP...' [--lane WEIGHT 'STEP...' ...]"
        echo "0 passed, 1 failed"
        exit 1
    fi
    weights+=("$2")
    lanes+=("$3")
    shift 3
done
total=0
steps=0
for index in "${!lanes[@]}"; do
    total=$((total + weights[index]))
    steps=$((steps + $(wc -w <<< "${lanes[index]}")))
done

# CORES
# CI takes the cores that it was started on unless CI_CPUS names others.
affinity=${CI_CPUS:-$(taskset -cp $$ | sed 's/.*: //')}
cores=()
for range in ${affinity//,/ }; do
    cores+=($(seq "${range%-*}" "${range#*-}"))
done
if [ ${#cores[@]} -eq 0 ] || [ "$total" -le 0 ]; then
    echo "no cores to run on (${affinity:-none}) or no lane weight"
    echo "0 passed, $steps failed"
    exit 1
fi

# Each lane takes its rounded share of the cores, the last lane what is left. With fewer
# cores than lanes, the lanes share them.
span() {
    local first=$1 count=$2 list="" start="" previous="" core index
    for ((index = first; index <= first + count; index++)); do
        core=""
        [ "$index" -lt $((first + count)) ] && core=${cores[index % ${#cores[@]}]}
        if [ -n "$start" ] && [ "$core" != $((previous + 1)) ]; then
            [ "$start" = "$previous" ] && list="$list,$start" || list="$list,$start-$previous"
            start=""
        fi
        [ -z "$start" ] && start=$core
        previous=$core
    done
    echo "${list#,}"
}

lane_cpus=()
lane_counts=()
first=0
for index in "${!lanes[@]}"; do
    if [ "$index" -eq $((${#lanes[@]} - 1)) ]; then
        count=$((${#cores[@]} - first))
    else
        count=$(((2 * weights[index] * ${#cores[@]} + total) / (2 * total)))
    fi
    [ "$count" -ge 1 ] || count=1
    lane_cpus+=("$(span "$first" "$count")")
    lane_counts+=("$count")
    first=$((first + count))
done

# STEPS
# A step's own pins and thread counts are replaced by its lane's, since a nested taskset
# would otherwise move it onto cores of another lane.
report() {
    (
        flock 9
        echo "$1"
        if [ -n "${2:-}" ]; then
            tail -n 20 "$2" | sed 's/^/    /'
        fi
    ) 9>build/ci/.print
}

run_lane() {
    local cpus=$1 count=$2 step start line log settings
    shift 2
    settings=(SIGNOFF_CORES="$count" FLOW_THREADS="$count" BAND_CPUS="$cpus" TOP_THREADS="$count"
              TOP_CPUS="$cpus" CHECK_THREADS="$count" CHECK_CPUS="$cpus")
    for step in "$@"; do
        log=build/ci/$step.log
        start=$(date +%s)
        echo "taskset -c $cpus make $step ${settings[*]}" > "$log"
        if taskset -c "$cpus" make --no-print-directory "$step" "${settings[@]}" >> "$log" 2>&1; then
            line="PASS $step ($(( $(date +%s) - start )) s)"
            report "$line"
        else
            line="FAIL $step ($(( $(date +%s) - start )) s)"
            report "$line" "$log"
        fi
        echo "$line" > "build/ci/$step.result"
    done
}

for index in "${!lanes[@]}"; do
    echo "lane $((index + 1)) on cores ${lane_cpus[index]}: ${lanes[index]}"
done
for index in "${!lanes[@]}"; do
    run_lane "${lane_cpus[index]}" "${lane_counts[index]}" ${lanes[index]} &
done
wait

# RESULTS
# A step without a result never ran, and counts as failed.
passed=0
failed=0
for lane in "${lanes[@]}"; do
    for step in $lane; do
        if grep -q '^PASS ' "build/ci/$step.result" 2>/dev/null; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            [ -f "build/ci/$step.result" ] || echo "FAIL $step (0 s)"$'\n'"    no result: its lane stopped first"
        fi
    done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
