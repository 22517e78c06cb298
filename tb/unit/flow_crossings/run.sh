#!/usr/bin/env bash
# Routed crossing check on the clocking-check design: a good table passes, a planted bad bound, a
# bound wider than a period and an unlisted pair fail
set -uo pipefail
cd "$(dirname "$0")/../../.."
report=build/io/clocking/report.json
python=${PYTHON:-/usr/bin/python3}
mkdir -p build/logs

# place and route the clocking check, unless its inputs are unchanged
scripts/stage clocking-check flow/clocking/clocking_check.v flow/clocking/run.sh scripts/pinplan.py \
    constraints/rfg.lpf -- flow/clocking/run.sh > build/logs/flow-clocking.log 2>&1 \
    || { echo "crossings: clocking check failed to run"; tail -5 build/logs/flow-clocking.log; echo "0 passed, 1 failed"; exit 1; }
[ -f "$report" ] || { echo "crossings: no report at $report"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
expect() {
    local name=$1 want=$2 table=$3 reason=${4:-}
    local log=build/logs/flow-crossings-$name.log
    if "$python" scripts/check_crossings.py "$report" "$table" > "$log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    tail -1 "$log" | sed "s/^/crossings: $name: /"

    # a failure must also give its reason, when one is named
    if [ -n "$reason" ] && [ "$got" = fail ] && ! grep -qE -- "$reason" "$log"; then
        got="fail without '$reason'"
    fi
    if [ "$got" = "$want" ]; then
        echo "crossings: pass  $name ($got as expected)"
        passed=$((passed + 1))
    else
        echo "crossings: FAIL  $name ($got, expected $want)"
        failed=$((failed + 1))
    fi
}

expect bounds pass tests/cases/crossings/clocking_check.tsv
expect bad_bound fail tests/cases/crossings/clocking_check_bad_bound.tsv
expect unlisted fail tests/cases/crossings/clocking_check_unlisted.tsv
expect wide_bound fail tests/cases/crossings/clocking_check_wide_bound.tsv "ref_clk.*above one period"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
