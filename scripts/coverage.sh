#!/usr/bin/env bash
# RTL line coverage of the top-level testbench
# Usage: scripts/coverage.sh [--merge-only]
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
limit=${COVERAGE_LIMIT:-90}
out=build/coverage
data=$out/data

fail() {
  echo "coverage: $*"
  echo "0 passed, 1 failed"
  exit 1
}

# check the tools
for tool in verilator verilator_coverage awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

# name the commit and any local changes
if commit=$(git rev-parse --short HEAD 2> /dev/null); then
  changed=$(git status --porcelain -- rtl tb model | wc -l)
else
  commit="unknown (not a git checkout)"
  changed=0
fi
echo "coverage: release check of RTL line coverage (limit $limit %), commit $commit"
[ "$changed" -gt 0 ] && echo "coverage: $changed files under rtl, tb or model differ from $commit"

# run the four CI scenarios with line coverage
scenarios=(closed resets clocks reads)
mkdir -p "$out"
if [ "${1:-}" != --merge-only ]; then
  rm -rf "$data"
  mkdir -p "$data"
  echo "coverage: building and running tb/top/run.sh with COVERAGE=1 (about 5 minutes)"
  COVERAGE=1 COVERAGE_DIR=$data timeout "${COVERAGE_TIMEOUT:-1800}" tb/top/run.sh 2>&1 |
    tee "$out/run.log" | grep --line-buffered -E '^(top:|== |[0-9]+ passed, [0-9]+ failed)' | sed -u 's/^/  /'
  status=${PIPESTATUS[0]}
  [ "$status" -eq 124 ] && fail "tb/top/run.sh timed out (see $out/run.log)"
  [ "$status" -eq 0 ] || fail "tb/top/run.sh failed with status $status, so its coverage is not a release figure (see $out/run.log)"
fi

# check that every scenario wrote its data
files=()
for scenario in "${scenarios[@]}"; do
  [ -s "$data/$scenario.dat" ] || fail "coverage data $data/$scenario.dat is missing or empty"
  files+=("$data/$scenario.dat")
done

# check that no data file was cut short, because verilator_coverage reads a partial file silently
points=()
for file in "${files[@]}"; do
  count=$(awk 'NR == 1 && !/^# SystemC::Coverage-3$/ { exit 1 } NR > 1 && !/^C \047.*\047 [0-9]+$/ { exit 1 } END { print NR - 1 }' "$file") ||
    fail "$file is malformed or cut short"
  points+=("$count")
done
[ "$(printf '%s\n' "${points[@]}" | sort -u | wc -l)" -eq 1 ] ||
  fail "the data files hold different numbers of points (${points[*]}), so one of them is incomplete"
echo "coverage: ${#files[@]} data files with ${points[0]} points each"

# merge into lcov info and annotated sources
echo "coverage: merging ${scenarios[*]}"
rm -rf "$out/annotate" "$out/top.info"
verilator_coverage --write "$out/top.dat" "${files[@]}" > "$out/merge.log" 2>&1 ||
  fail "verilator_coverage --write failed (see $out/merge.log)"
verilator_coverage --write-info "$out/top.info" "$out/top.dat" >> "$out/merge.log" 2>&1 ||
  fail "verilator_coverage --write-info failed (see $out/merge.log)"
verilator_coverage --annotate "$out/annotate" --annotate-min 1 "$out/top.dat" >> "$out/merge.log" 2>&1 ||
  fail "verilator_coverage --annotate failed (see $out/merge.log)"
[ -s "$out/top.info" ] || fail "$out/top.info is missing or empty"

# tabulate lines per RTL file
rm -f "$out/table.txt" "$out/rows.txt" "$out/uncovered.txt"
# leave out generated sources, which say so in their first line
find rtl -name '*.v' | sort | while read -r source; do
  head -1 "$source" | grep -qi 'generated' || echo "$source"
done > "$out/sources.txt"
find rtl -name '*.v' | sort | while read -r source; do
  head -1 "$source" | grep -qi 'generated' && echo "$source"
done > "$out/generated.txt"
echo "coverage: generated sources left out: $(tr '\n' ' ' < "$out/generated.txt")"
awk -v sources="$out/sources.txt" -v generated="$out/generated.txt" -v rows="$out/rows.txt" -v table="$out/table.txt" -v uncovered="$out/uncovered.txt" -v limit="$limit" '
  function close_range() {
    if (first != "") ranges[file] = ranges[file] (ranges[file] == "" ? "" : ", ") (first == last ? first : first "-" last)
    first = ""
  }
  BEGIN { while ((getline source < generated) > 0) skipped[source] = 1 }
  /^SF:/ { file = substr($0, 4); first = ""; next }
  /^DA:/ {
    split(substr($0, 4), field, ",")
    if (file !~ /^rtl\// || file in skipped) next
    lines[file]++
    if (field[2] > 0) { hit[file]++; close_range() }
    else { if (first == "") first = field[1]; last = field[1] }
    next
  }
  /^end_of_record$/ { close_range(); next }
  /^(TN|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):/ { next }
  { print "coverage: unparsed line " NR " in the info file: " $0; bad = 1 }
  END {
    if (bad) exit 3
    while ((getline source < sources) > 0) listed[source] = 1
    for (f in lines) listed[f] = 1
    for (f in listed) {
      if (f in lines) {
        printf "%-30s %7d %7d %7.1f%%\n", f, lines[f], hit[f], 100 * hit[f] / lines[f] | "sort > " rows
        total += lines[f]; covered += hit[f]
        if (hit[f] < lines[f]) printf "%6.1f %s: %s\n", 100 * hit[f] / lines[f], f, ranges[f] > uncovered
      } else
        printf "%-30s %7s %7s %8s\n", f, "-", "-", "no lines" | "sort > " rows
    }
    close("sort > " rows)
    if (total == 0) { print "coverage: no RTL line in the info file"; exit 3 }
    printf "%-30s %7s %7s %8s\n", "File", "Lines", "Hit", "Covered" > table
    while ((getline row < rows) > 0) print row > table
    printf "%-30s %7d %7d %7.1f%%\n", "total", total, covered, 100 * covered / total > table
    exit (100 * covered / total >= limit) ? 0 : 1
  }
' "$out/top.info"
verdict=$?
[ "$verdict" -le 1 ] || fail "the info file could not be tabulated"
touch "$out/uncovered.txt"

# print the table and the least-covered files
echo "coverage: lines of each RTL file hit by closed, resets, clocks and reads (tb/primitives excluded)"
sed 's/^/  /' "$out/table.txt"
echo "coverage: files without line points are not elaborated in variant A or hold no procedural code"
echo "coverage: least-covered files and their uncovered lines (annotated sources in $out/annotate)"
sort -n "$out/uncovered.txt" | head -"${COVERAGE_LIST:-6}" | sed 's/^/  /'

total=$(awk '$1 == "total" { print $4 }' "$out/table.txt")
if [ "$verdict" -ne 0 ]; then
  echo "coverage: FAIL, total $total is below the release limit of $limit % (release check, not CI)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "coverage: PASS, total $total meets the release limit of $limit % (release check, not CI)"
echo "1 passed, 0 failed"
