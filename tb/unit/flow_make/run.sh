#!/usr/bin/env bash
# Place-and-route stage and seed runner
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$(pwd -P)
python=${PYTHON:-/usr/bin/python3}
abort() { echo "flow_make: $1"; echo "0 passed, 1 failed"; exit 1; }

# Clear what a calling make passes down, because its command-line variables reach the environment
# and would override the defaults of the Makefile under test.
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES FORCE NEXTPNR_STUB_MODE VARIANTS SEED SEEDS
work=$(mktemp -d "${TMPDIR:-/tmp}/flow_make.XXXXXX") || abort "no temporary folder"
trap 'rm -rf "$work"' EXIT
copy=$work/tree
mkdir -p "$copy" "$work/bin" "$work/logs"

# copy the checkout's files, or the whole tree outside a checkout
echo "flow_make: copying the tree to $copy"
if [ "$(git -C "$root" rev-parse --show-toplevel 2>/dev/null)" = "$root" ]; then
    git -C "$root" ls-files -z --cached --others --exclude-standard \
        | (cd "$root" && tar --null --ignore-failed-read -T - -cf - 2>/dev/null) \
        | tar -C "$copy" -xf -
else
    tar -C "$root" --exclude=./build -cf - . | tar -C "$copy" -xf -
fi
[ -f "$copy/Makefile" ] || abort "the copy has no Makefile"

# put a stub nextpnr-ecp5 first on PATH and a dummy netlist in place
mkdir -p "$copy/build/synth"
echo '{"creator": "flow test netlist", "modules": {}}' > "$copy/build/synth/rfg_A.json"
cat > "$work/bin/nextpnr-ecp5" <<EOF
#!/bin/sh
exec "$python" "$root/tb/unit/flow_make/nextpnr_stub.py" "\$@"
EOF
chmod +x "$work/bin/nextpnr-ecp5"
export PATH="$work/bin:$PATH"
export NEXTPNR_STUB_CALLS=$work/calls
touch "$NEXTPNR_STUB_CALLS"

passed=0
failed=0
result() {
    local name=$1 status=$2 detail=$3
    if [ "$status" -eq 0 ]; then
        echo "flow_make: pass  $name"
        passed=$((passed + 1))
    else
        echo "flow_make: FAIL  $name ($detail)"
        tail -6 "$log" | sed 's/^/flow_make:   | /'
        failed=$((failed + 1))
    fi
}

# run a command in the copy, keeping its output and the number of stub calls before it
run() {
    local name=$1
    shift
    log=$work/logs/$name.log
    calls_before=$(wc -l < "$NEXTPNR_STUB_CALLS")
    (cd "$copy" && "$@") > "$log" 2>&1
    status=$?
}
called() { [ "$(wc -l < "$NEXTPNR_STUB_CALLS")" -gt "$calls_before" ]; }
says() { grep -qE -- "$1" "$log"; }

# route seed 1
echo "flow_make: make -o synth pnr SEED=1"
run route make -o synth pnr SEED=1
[ $status -eq 0 ] && called && says "stage pnr-A-1: running" \
    && tail -1 "$NEXTPNR_STUB_CALLS" | grep -q -- "--seed 1 "
result "route of seed 1 reaches nextpnr and passes" $? "exit $status"

# route again with the same inputs
run kept make -o synth pnr SEED=1
[ $status -eq 0 ] && ! called && says "stage pnr-A-1: inputs unchanged, kept"
result "unchanged inputs keep the stage" $? "exit $status"

# change each input's content
for input in scripts/hold_check.py scripts/pnr.sh scripts/timing_summary.py constraints/rfg.lpf \
        build/synth/rfg_A.json; do
    if [ "$input" = build/synth/rfg_A.json ]; then
        echo '{"creator": "flow test netlist, second", "modules": {}}' > "$copy/$input"
    else
        echo "# changed content" >> "$copy/$input"
    fi
    run "changed-${input//\//_}" make -o synth pnr SEED=1
    [ $status -eq 0 ] && called && says "stage pnr-A-1: running"
    result "a change of $input routes again" $? "exit $status"
done

# planted failures, forced past the stamp
NEXTPNR_STUB_MODE=hold FORCE=1 run hold make -o synth pnr SEED=1
[ $status -ne 0 ] && called && says "^hold: FAIL"
result "a hold violation in the log fails the route" $? "exit $status"

NEXTPNR_STUB_MODE=slow_crossing FORCE=1 run slow make -o synth pnr SEED=1
[ $status -ne 0 ] && called && says "^hold: met" && says "^FAIL .* ns, bound "
result "a crossing over its bound fails the route" $? "exit $status"

NEXTPNR_STUB_MODE=error FORCE=1 run error make -o synth pnr SEED=1
[ $status -ne 0 ] && called
result "a nextpnr error fails the route" $? "exit $status"

# a failed route leaves no stamp
run after make -o synth pnr SEED=1
[ $status -eq 0 ] && called && says "stage pnr-A-1: running"
result "a failed route is run again" $? "exit $status"

# crossing check of every seed
echo "flow_make: make crossings"
run crossings-1 make crossings SEEDS=1
single=$status
result "make crossings passes on the routed seed 1" $single "exit $single"

run crossings-unrouted make crossings SEEDS="1 2"
[ $single -eq 0 ] && [ $status -ne 0 ]
result "make crossings fails on a seed without a routed report" $? "exit $status with seed 2 unrouted"

NEXTPNR_STUB_MODE=slow_crossing run route-2 make -o synth pnr SEED=2
run crossings-slow make crossings SEEDS="1 2"
[ $single -eq 0 ] && [ -f "$copy/build/pnr/A-2/report.json" ] && [ $status -ne 0 ]
result "make crossings checks every seed" $? "exit $status with a crossing over its bound on seed 2"

# seed runner
echo "flow_make: scripts/seeds.sh"
run seeds-one-failed scripts/seeds.sh "1 2 3 4" \
    sh -c 'echo "seed {} output"; sleep 0.$((5 - {})); exit $(({} == 3 ? 3 : 0))'
expected="seed 1: passed
seed 2: passed
seed 3: failed (exit 3)
seed 4: passed
seeds: 3 passed, 1 failed"
lines=$(grep -E '^seed [0-9]+: (passed|failed)|^seeds: [0-9]+ passed' "$log")
[ $status -ne 0 ] && [ "$lines" = "$expected" ] && grep -q "seed 3 output" "$copy/build/logs/seed-3.log"
result "one failing seed of four fails the run" $? "exit $status"

run seeds-passed scripts/seeds.sh "1 2 3 4" sh -c 'echo "seed {} output"'
[ $status -eq 0 ] && [ "$(grep -c -E '^seed [0-9]+: passed$' "$log")" -eq 4 ] \
    && says "^seeds: 4 passed, 0 failed$"
result "four passing seeds pass" $? "exit $status"

run seeds-none scripts/seeds.sh "" true
[ -f "$copy/scripts/seeds.sh" ] && [ $status -ne 0 ] && [ $status -ne 126 ] && [ $status -ne 127 ]
result "an empty seed list fails" $? "exit $status"

# each seed waits until all four have started, which only a parallel run allows
mkdir -p "$work/started"
run seeds-parallel scripts/seeds.sh "1 2 3 4" sh -c 'touch "$0/{}"
    for i in $(seq 40); do [ $(ls "$0" | wc -l) -ge 4 ] && exit 0; sleep 0.05; done; exit 1' "$work/started"
[ $status -eq 0 ] && says "^seeds: 4 passed, 0 failed$"
result "seeds run in parallel" $? "exit $status"

# release recipe
log=$work/logs/release-recipe.log
awk '/^release:/ { recipe = 1; next } recipe && !/^\t/ { recipe = 0 } recipe' "$copy/Makefile" \
    > "$log"
grep -q "scripts/seeds.sh" "$log"
result "the release runs its seeds through scripts/seeds.sh" $? "no scripts/seeds.sh in the release recipe"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
