#!/usr/bin/env bash
# Run one command per seed in parallel and collect every seed's status
# Usage: scripts/seeds.sh "SEED..." COMMAND...   ({} in COMMAND is replaced by the seed)
set -uo pipefail
seeds=($1)
shift
[ ${#seeds[@]} -gt 0 ] || { echo "seeds: no seed given" >&2; exit 2; }
[ $# -gt 0 ] || { echo "seeds: no command given" >&2; exit 2; }
mkdir -p build/logs

# start every seed
pids=()
for seed in "${seeds[@]}"; do
    command=("${@//\{\}/$seed}")
    echo "seeds: seed $seed: ${command[*]}"
    "${command[@]}" > "build/logs/seed-$seed.log" 2>&1 &
    pids+=($!)
done

# wait for each one and report all of them
passed=0
failed=0
for index in "${!seeds[@]}"; do
    wait "${pids[$index]}"
    status=$?
    if [ $status -eq 0 ]; then
        echo "seed ${seeds[$index]}: passed"
        passed=$((passed + 1))
    else
        echo "seed ${seeds[$index]}: failed (exit $status)"
        failed=$((failed + 1))
    fi
done
echo "seeds: $passed passed, $failed failed"
[ $failed -eq 0 ]
