#!/usr/bin/env bash
# ============================================================================
# run.sh    Line coverage of the top-level testbench
# ============================================================================
set -euo pipefail

usage="usage: tests/coverage/run.sh BUILD_DIR short|full [--threshold PERCENT]"
if [ $# -ne 2 ] && { [ $# -ne 4 ] || [ "$3" != "--threshold" ]; }; then
    echo "$usage" >&2
    exit 2
fi
threshold=${4:-90}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
set_name=$2
list="$root/tests/top/$set_name.list"
[ -f "$list" ] || { echo "run.sh: no case list $list" >&2; exit 2; }

# ============================================================================
# Cases
# ============================================================================
# The top-level run builds its testbench with line coverage of the RTL, runs
# every case of the list with all of its checks and keeps each case's data.
# Cases run COVERAGE_JOBS at a time (TOP_JOBS when unset).

run_status=0
TOP_JOBS=${COVERAGE_JOBS:-${TOP_JOBS:-8}} "$root/tests/top/run.sh" "$build" "$set_name" --coverage \
    || run_status=$?

names=()
while read -r name _; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
done < "$list"

data=()
for name in "${names[@]}"; do
    [ -s "$build/cases/$name/run/coverage.dat" ] && data+=("$build/cases/$name/run/coverage.dat")
done

# ============================================================================
# Merge and table
# ============================================================================

rm -rf "$build/annotated"
if [ ${#data[@]} -eq 0 ] \
        || ! verilator_coverage --write "$build/coverage.dat" "${data[@]}" > "$build/merge.log" 2>&1 \
        || ! verilator_coverage --write-info "$build/coverage.info" "$build/coverage.dat" >> "$build/merge.log" 2>&1 \
        || ! verilator_coverage --annotate "$build/annotated" "$build/coverage.dat" >> "$build/merge.log" 2>&1; then
    cat "$build/merge.log"
    echo "FAIL coverage data could not be merged"
    exit 1
fi

table_status=0
python3 "$root/tests/coverage/coverage_table.py" --root "$root" --set "$set_name" \
    --threshold "$threshold" --uncovered "$build/uncovered.txt" "$build/coverage.info" \
    > "$build/coverage.txt" || table_status=$?
if [ ${#data[@]} -ne ${#names[@]} ]; then
    echo "FAIL coverage data of $(( ${#names[@]} - ${#data[@]} )) cases missing" >> "$build/coverage.txt"
    table_status=1
fi
if [ $run_status -ne 0 ]; then
    echo "FAIL top-level run of the $set_name set failed, see above" >> "$build/coverage.txt"
    table_status=1
fi
cat "$build/coverage.txt"
exit $table_status
