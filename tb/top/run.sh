#!/usr/bin/env bash
# Top-level testbench, CI subset: four scenarios in parallel
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# build with line coverage on request, apart from the CI build
coverage_dir=
if [ "${COVERAGE:-0}" = 1 ]; then
  export TOP_BUILD=${TOP_BUILD:-build/coverage/top}
  coverage_dir=${COVERAGE_DIR:-build/coverage/data}
  mkdir -p "$coverage_dir"
fi
tb/top/build.sh || { echo "top: build failed"; echo "0 passed, 1 failed"; exit 1; }

out=build/tb/top
[ -n "$coverage_dir" ] && out=$TOP_BUILD
scenarios=(closed resets clocks reads)
echo "top: running ${scenarios[*]}"
pids=()
for scenario in "${scenarios[@]}"; do
  coverage=()
  if [ -n "$coverage_dir" ]; then
    rm -f "$coverage_dir/$scenario.dat"
    coverage=("+verilator+coverage+file+$coverage_dir/$scenario.dat")
  fi
  "$out/top_tb" "$scenario" 1 "${coverage[@]}" > "$out/$scenario.log" 2>&1 &
  pids+=($!)
done

# report each scenario as it ends
passed=0
failed=0
for index in "${!scenarios[@]}"; do
  scenario=${scenarios[$index]}
  wait "${pids[$index]}"
  status=$?
  log=$out/$scenario.log
  echo "== $scenario (exit $status)"
  grep -E '^(PASS|FAIL|  MISMATCH|interface|  [a-zA-Z]+ ?[a-zA-Z]* [0-9])|^top ' "$log" | grep -v '^  MISMATCH' | sed 's/^/   /'
  mismatches=$(grep -c '^  MISMATCH' "$log")
  [ "$mismatches" -gt 0 ] && grep '^  MISMATCH' "$log" | head -5 | sed 's/^/   /'
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "   no count line: the scenario crashed or timed out"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
