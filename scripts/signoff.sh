#!/usr/bin/env bash
# builds the release database and the clock mux ECO on it to GDS, runs the sign-off
# command and the own checks on the ECO's final database,
# keeps going after a failure, and ends on one summary line
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    local start=$SECONDS
    if "$@" >"build/signoff_all/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "== $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name FAILED in $((SECONDS - start)) s; last lines:"
        tail -n 40 "build/signoff_all/$name.log"
    fi
    grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "build/signoff_all/$name.log" || true
}

step flow_gds make gds
step eco_gds make eco-gds
step eco_synth make eco-synth
step signoff signoff run signoff/link_tx_eco.toml -j "${SIGNOFF_JOBS:-8}"
step clock_table make eco-clocks
step enable_checks make eco-enable-checks
step records make eco-records
step scan_shift python3 scripts/scan_shift.py build/eco/final/6_final.v --out build/checks/scan_final
step slvt_share openroad -exit -no_splash -python scripts/slvt_share.py build/eco/final/6_final.odb
step four_state bash tests/four_state/run.sh build/eco/src/rtl/tx_clock_mux.sv

if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
test "$failed" -eq 0
