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
export PYTHONPATH="$root/model"
case_timeout=${TOP_CASE_TIMEOUT:-1200}

# ============================================================================
# Build
# ============================================================================
# The flags are those of the top-level run with line coverage added. Only
# the RTL carries coverage points, the rest is excluded in coverage.vlt.

[ -f "$root/rtl/files.f" ] || { echo "run.sh: rtl/files.f missing" >&2; exit 1; }
rtl=()
while read -r file; do
    case "$file" in ''|'#'*) continue ;; esac
    [ -f "$root/$file" ] || { echo "run.sh: $file listed in rtl/files.f is missing" >&2; exit 1; }
    rtl+=("$root/$file")
done < "$root/rtl/files.f"
models=("$root"/sim/ecp5/*.sv)
testbench=("$root/tests/top/pair_channel.sv" "$root/tests/top/bringup.sv" "$root/tests/top/tb_splitter.sv"
           "$root/tests/coverage/testbench_exit.cpp")
config="$root/tests/coverage/coverage.vlt"

flags=(--binary --timing -O3 --threads 1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
       --build-jobs 2 -CFLAGS -O2 --coverage-line +define+INPUT_BRINGUP)

stamp=$( { echo "${flags[*]}"; cat "$config" "${models[@]}" "${rtl[@]}" "${testbench[@]}"; } \
         | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/tb_splitter" ] && [ "$(cat "$build/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "run.sh: tb_splitter with coverage is up to date"
else
    rm -rf "$build/obj" "$build/stamp"
    echo "run.sh: building tb_splitter with line coverage"
    started=$SECONDS
    if ! verilator "${flags[@]}" --top-module tb_splitter --Mdir "$build/obj" -o tb_splitter \
            "$config" "${models[@]}" "${rtl[@]}" "${testbench[@]}" > "$build/verilator.log" 2>&1; then
        tail -30 "$build/verilator.log"
        echo "run.sh: Verilator build failed" >&2
        exit 1
    fi
    echo "$stamp" > "$build/stamp"
    echo "run.sh: built in $((SECONDS - started)) s"
fi

# ============================================================================
# Cases
# ============================================================================
# Vectors, simulation and comparison follow the top-level run. Every case
# must pass its checks and leave its coverage data.

model_sources=("$root"/model/splitlink/*.py)

run_case() {
    local name=$1 scenario="$root/tests/cases/$1.json"
    local folder="$build/cases/$name"
    mkdir -p "$folder"
    if [ ! -f "$scenario" ]; then
        echo "FAIL $name: no scenario file tests/cases/$name.json"
        return 1
    fi

    # vectors
    local stamp
    stamp=$(cat "$scenario" "${model_sources[@]}" | sha256sum | cut -d' ' -f1)
    if [ "$(cat "$folder/vectors.stamp" 2> /dev/null)" != "$stamp" ]; then
        rm -rf "$folder/vectors" "$folder/vectors.stamp"
        if ! (cd "$root" && python3 -m splitlink.vectors "tests/cases/$name.json" "$folder/vectors") \
                > "$folder/vectors.log" 2>&1; then
            cat "$folder/vectors.log"
            echo "FAIL $name: vector generation failed"
            return 1
        fi
        echo "$stamp" > "$folder/vectors.stamp"
    fi

    # simulation
    rm -rf "$folder/run"
    mkdir -p "$folder/run"
    local started=$SECONDS status=0
    local plusargs=()
    mapfile -t plusargs < <(python3 -c 'import json, sys
for key, value in json.load(open(sys.argv[1])).get("testbench", {}).items():
    if value is True:
        print("+" + key)
    elif isinstance(value, list):
        print("+%s=%s" % (key, ",".join(str(item) for item in value)))
    elif value is not False:
        print("+%s=%s" % (key, value))' "$scenario")
    timeout "$case_timeout" "$build/obj/tb_splitter" +vectors="$folder/vectors" +output="$folder/run" \
        +verilator+coverage+file+"$folder/run/coverage.dat" "${plusargs[@]}" > "$folder/run/simulation.log" 2>&1 \
        || status=$?
    if [ $status -eq 124 ]; then
        echo "FAIL $name: simulation timed out after $case_timeout s"
        return 1
    fi
    grep -E "^(FAIL|note)" "$folder/run/simulation.log" | head -20 || true

    # comparison
    local result=0
    python3 "$root/tests/top/check_top.py" "$name" "$folder/vectors" "$folder/run" \
        > "$folder/run/check.log" 2>&1 || result=$?
    tail -1 "$folder/run/check.log"
    if [ ! -s "$folder/run/coverage.dat" ]; then
        echo "FAIL $name: no coverage data written"
        return 1
    fi
    echo "run.sh: $name in $((SECONDS - started)) s"
    [ $status -eq 0 ] && [ $result -eq 0 ]
}

started=$SECONDS
names=()
while read -r name _; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
done < "$list"

# Cases run COVERAGE_JOBS at a time (TOP_JOBS when unset), each reporting
# into its own folder, and are read back in list order.
run_job() {
    local folder="$build/cases/$1"
    mkdir -p "$folder"
    if run_case "$1" > "$folder/case.log" 2>&1; then
        echo pass > "$folder/verdict"
    else
        echo fail > "$folder/verdict"
    fi
}

jobs=${COVERAGE_JOBS:-${TOP_JOBS:-8}}
for name in "${names[@]}"; do
    rm -f "$build/cases/$name/verdict"
done
for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    run_job "$name" &
done
wait || true

failed_cases=()
data=()
for name in "${names[@]}"; do
    cat "$build/cases/$name/case.log" 2> /dev/null || true
    [ "$(cat "$build/cases/$name/verdict" 2> /dev/null)" = pass ] || failed_cases+=("$name")
    [ -s "$build/cases/$name/run/coverage.dat" ] && data+=("$build/cases/$name/run/coverage.dat")
done
echo "run.sh: $set_name set, ${#names[@]} cases in $((SECONDS - started)) s"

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
if [ ${#failed_cases[@]} -ne 0 ]; then
    echo "FAIL failing cases: ${failed_cases[*]}" >> "$build/coverage.txt"
    table_status=1
fi
cat "$build/coverage.txt"
exit $table_status
