#!/usr/bin/env bash
# builds the release database, the clock mux ECO and the power recovery on it to GDS,
# measures the ECO database, runs the sign-off command and the own checks on the
# recovered database, keeps going after a failure, and ends on one summary line
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
jobs=${SIGNOFF_JOBS:-8}

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    local status=0
    "$@" >"build/signoff_all/$name.log" 2>&1 || status=$?
    if [ "$status" -eq 0 ]; then
        echo "== $name passed in $((SECONDS - start)) s"
    else
        echo "== $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 40 "build/signoff_all/$name.log"
    fi
    grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "build/signoff_all/$name.log" || true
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

run() {
    step "$@"
    count "$1" $?
}

# layout
run flow_gds make gds
run eco_gds make eco-src eco-gds

# the release 1.2 database of this build, for the targets of the power recovery
run eco_measure signoff run signoff/link_tx_eco.toml --only power,slack -j "$jobs" --out build/signoff/eco_measure
run eco_clock_table make eco-clocks
run eco_records make eco-records
run eco_leakage make eco-leakage

# recovered database
run power_gds make power-gds

# The views take about 40 minutes in sessions of one or two threads, so they run beside
# the sign-off command.
step views make power-views &
views_pid=$!
run signoff signoff run signoff/link_tx_power.toml -j "$jobs"
wait "$views_pid"
count views $?

run clock_table make power-clocks
run enable_checks make power-enable-checks
run records make power-records
run scan_shift python3 scripts/scan_shift.py build/power/final/6_final.v --out build/checks/scan_final
run slvt_share openroad -exit -no_splash -python scripts/slvt_share.py build/power/final/6_final.odb
run four_state bash tests/four_state/run.sh build/eco/src/rtl/tx_clock_mux.sv
run leakage make power-leakage
run power_compare python3 scripts/power_compare.py build/eco/leakage build/power/leakage \
    build/signoff/eco_measure/report.json build/signoff/link_tx-power/report.json
run power_groups_release python3 scripts/power_groups.py build/signoff/eco_measure/power/instances.tsv \
    build/eco/leakage/leakage_TT.txt.classes.tsv
run power_groups python3 scripts/power_groups.py build/signoff/link_tx-power/power/instances.tsv \
    build/power/leakage/leakage_TT.txt.classes.tsv
for session in full_slow half_slow shift_slow full_fast half_fast shift_fast; do
    run "slack_$session" python3 scripts/slack_histogram.py build/power/stage/endpoints/release_$session.txt \
        build/power/stage/endpoints/recovered_$session.txt
done

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
