#!/usr/bin/env bash
# runs every CI step, keeps going after a failure, and ends on one summary line
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Steps run side by side, so each prints its result in one write when it ends, and
# returns the status of its command.
step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    local status=0
    "$@" >"build/ci/$name.log" 2>&1 || status=$?
    local result
    if [ "$status" -eq 0 ]; then
        result="== $name passed in $((SECONDS - start)) s"
    else
        result="== $name FAILED in $((SECONDS - start)) s; last lines:
$(tail -n 40 "build/ci/$name.log")"
    fi
    local verdict
    verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "build/ci/$name.log")
    printf '%s\n' "$result" ${verdict:+"$verdict"}
    return "$status"
}

count() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$1")
    fi
}

# The machine has 15 cores. make place takes the 8 of FLOW_CORES (flow/flow.mk) and the
# mutants 5, which leaves 2 for the short steps (unit_tests runs two benches at once).
# The clock pulse builds run verilator on 4 cores, so they wait for the mutants, and the
# ECO bench takes 2 of the mutants' cores once they are done.
step flow_place make place &
place_pid=$!
step signoff_bench make mutants SIGNOFF_JOBS=5 &
bench_pid=$!

# short steps, one at a time
step model_tests make test
count model_tests $?
step unit_tests make unit
count unit_tests $?
step four_state make four-state
count four_state $?

# patched copy of the RTL and tests for the ECO steps
step eco_src make eco-src
count eco_src $?
step eco_unit_tests env RTL=build/eco/src/rtl OUT=build/eco/unit bash tests/unit/cdc_run.sh
count eco_unit_tests $?

wait "$bench_pid"
count signoff_bench $?
step eco_bench make eco-bench SIGNOFF_JOBS=2 &
eco_bench_pid=$!
step clock_pulse bash tests/run_clock_pulse.sh
count clock_pulse $?
step eco_clock_pulse env RTL=build/eco/src/rtl BENCH=build/eco/src/tests/clock_pulse_tb.sv \
    OUT=build/eco/tb/clock_pulse bash tests/run_clock_pulse.sh
count eco_clock_pulse $?
step clock_events env BENCH=tests/clock_events_tb.sv TOP=clock_events_tb bash tests/run_clock_pulse.sh
count clock_events $?
step eco_clock_events env RTL=build/eco/src/rtl BENCH=tests/clock_events_tb.sv TOP=clock_events_tb \
    OUT=build/eco/tb/clock_events bash tests/run_clock_pulse.sh
count eco_clock_events $?

wait "$place_pid"
place_status=$?
count flow_place $place_status

# steps on the placed database, beside the ECO bench at most, so the early run keeps
# SIGNOFF_JOBS (8)
# Each make below is told that the placed database is old (-o), so that it does not
# hash the stage stamps again. Four makes rewriting the same stamp files at once could
# corrupt a stamp and start synthesis and placement over.
placed=$(make -s --no-print-directory --eval='ci-placed: ; @echo $(PLACED_ODB)' ci-placed)
placed_steps=(signoff_early floorplan_rules scan_shift slvt_share)
if [ "$place_status" -eq 0 ]; then
    step signoff_early make -o "$placed" early &
    placed_pids=($!)
    step floorplan_rules make -o "$placed" check-floorplan &
    placed_pids+=($!)
    step scan_shift make -o "$placed" scan-shift &
    placed_pids+=($!)
    step slvt_share make -o "$placed" slvt-share &
    placed_pids+=($!)
    for index in "${!placed_steps[@]}"; do
        wait "${placed_pids[$index]}"
        count "${placed_steps[$index]}" $?
    done
else
    for name in "${placed_steps[@]}"; do
        echo "not run: flow_place failed" >"build/ci/$name.log"
        echo "== $name FAILED: not run, flow_place failed"
        count "$name" 1
    done
fi

wait "$eco_bench_pid"
count eco_bench $?

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
