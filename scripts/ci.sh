#!/usr/bin/env bash
# runs every CI step, keeps going after a failure, and ends on one summary line
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 40 "build/ci/$name.log"
    fi
    grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "build/ci/$name.log" || true
}

step model_tests make test
step unit_tests make unit
step signoff_bench make mutants
step clock_pulse bash tests/run_clock_pulse.sh
step flow_place make place
step signoff_early make early
step floorplan_rules make check-floorplan
step scan_shift make scan-shift
step four_state make four-state
step slvt_share make slvt-share

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
