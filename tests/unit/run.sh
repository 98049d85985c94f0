#!/bin/sh
# unit benches of both clock domains, with the planted faults that each must reject
root=$(cd "$(dirname "$0")/../.." && pwd)
status=0

bash "$root/tests/unit/cdc_run.sh" || status=1
sh "$root/tests/unit/run_tx_tests.sh" --faults || status=1

exit $status
