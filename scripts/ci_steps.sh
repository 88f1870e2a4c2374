#!/usr/bin/env bash
# Runs each make target given, in order, and counts the results.
set -u
mkdir -p build/ci
passed=0
failed=0
for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 20 "build/ci/$target.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
