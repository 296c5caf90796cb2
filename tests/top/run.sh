#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the top-level testbench on a case list
# ============================================================================
set -euo pipefail

if [ $# -lt 2 ] || { [ $# -ge 3 ] && [ "$3" != "--plant-fault" ]; }; then
    echo "usage: tests/top/run.sh BUILD_DIR short|full [--plant-fault]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
list="$root/tests/top/$2.list"
[ -f "$list" ] || { echo "run.sh: no case list $list" >&2; exit 2; }
export PYTHONPATH="$root/model"
case_timeout=${TOP_CASE_TIMEOUT:-1200}

# ============================================================================
# Build
# ============================================================================
# The simulation is rebuilt only when a source file or a flag has changed.

[ -f "$root/rtl/files.f" ] || { echo "run.sh: rtl/files.f missing" >&2; exit 1; }
rtl=()
while read -r file; do
    case "$file" in ''|'#'*) continue ;; esac
    [ -f "$root/$file" ] || { echo "run.sh: $file listed in rtl/files.f is missing" >&2; exit 1; }
    rtl+=("$root/$file")
done < "$root/rtl/files.f"
models=("$root"/sim/ecp5/*.sv)
testbench=("$root/tests/top/tb_splitter.sv" "$root/tests/top/testbench_exit.cpp")

flags=(--binary --timing -O3 --threads 1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
       --build-jobs 2 -CFLAGS -O2)

build_once() {
    local folder=$1 top=$2
    shift 2
    local stamp
    stamp=$( { echo "${flags[*]} $top"; cat "$@"; } | sha256sum | cut -d' ' -f1)
    if [ -x "$folder/obj/$top" ] && [ "$(cat "$folder/stamp" 2> /dev/null)" = "$stamp" ]; then
        echo "run.sh: $top is up to date"
        return 0
    fi
    rm -rf "$folder/obj" "$folder/stamp"
    mkdir -p "$folder"
    echo "run.sh: building $top"
    local started=$SECONDS
    if ! verilator "${flags[@]}" --top-module "$top" --Mdir "$folder/obj" -o "$top" "$@" \
            > "$folder/verilator.log" 2>&1; then
        tail -30 "$folder/verilator.log"
        echo "run.sh: Verilator build of $top failed" >&2
        return 1
    fi
    echo "$stamp" > "$folder/stamp"
    echo "run.sh: built $top in $((SECONDS - started)) s"
}

build_once "$build/models" tb_ecp5_models "${models[@]}" "$root/tests/top/tb_ecp5_models.sv" \
    "$root/tests/top/testbench_exit.cpp"
build_once "$build/top" tb_splitter "${models[@]}" "${rtl[@]}" "${testbench[@]}"

# ============================================================================
# Primitive models
# ============================================================================

model_status=0
"$build/models/obj/tb_ecp5_models" > "$build/models/run.log" 2>&1 || model_status=$?
grep -E "^FAIL|passed" "$build/models/run.log" || true
if [ $model_status -ne 0 ]; then
    echo "run.sh: ECP5 model check failed"
fi

# ============================================================================
# Cases
# ============================================================================

model_sources=("$root"/model/splitlink/*.py)
total_passed=0
total_failed=0
cases_passed=0
cases_failed=0
failed_cases=()

run_case() {
    local name=$1 scenario="$root/tests/cases/$1.json"
    local folder="$build/cases/$name"
    mkdir -p "$folder"
    if [ ! -f "$scenario" ]; then
        echo "FAIL $name: no scenario file tests/cases/$name.json"
        return 1
    fi

    # vectors, regenerated when the scenario or the model changed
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
    timeout "$case_timeout" "$build/top/obj/tb_splitter" +vectors="$folder/vectors" +output="$folder/run" \
        > "$folder/run/simulation.log" 2>&1 || status=$?
    local elapsed=$((SECONDS - started))
    if [ $status -eq 124 ]; then
        echo "FAIL $name: simulation timed out after $case_timeout s"
        return 1
    fi
    grep -E "^(FAIL|note)" "$folder/run/simulation.log" | head -20 || true

    # comparison with the model
    local result=0
    python3 "$root/tests/top/check_top.py" "$name" "$folder/vectors" "$folder/run" \
        > "$folder/run/check.log" 2>&1 || result=$?
    cat "$folder/run/check.log"
    local summary
    summary=$(tail -1 "$folder/run/check.log")
    [[ "$summary" =~ :\ ([0-9]+)\ passed,\ ([0-9]+)\ failed ]] || result=1
    local cycles
    cycles=$(awk '$1 == "cycles" {print $2}' "$folder/run/testbench.txt" 2> /dev/null || echo 0)
    echo "run.sh: $name simulated $(awk -v c="${cycles:-0}" 'BEGIN {printf "%.0f", c / 140}') us in $elapsed s"
    [ $status -eq 0 ] && [ $result -eq 0 ]
}

# One case in the background, its report in case.log and its verdict in
# verdict, so cases can run side by side.
run_job() {
    local name=$1 folder="$build/cases/$1"
    mkdir -p "$folder"
    rm -f "$folder/verdict"
    if run_case "$name" > "$folder/case.log" 2>&1; then
        echo pass > "$folder/verdict"
    else
        echo fail > "$folder/verdict"
    fi
}

started=$SECONDS
names=()
while read -r name _; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
done < "$list"

# Cases run TOP_JOBS at a time, in list order, so the longest go first in
# the list. A planted-fault run sets TOP_FAIL_FAST=1 and runs them one at a
# time up to the first failing case, because one failure already catches the
# fault.
jobs=${TOP_JOBS:-4}
[ "${TOP_FAIL_FAST:-0}" = 1 ] && jobs=1
for name in "${names[@]}"; do
    rm -f "$build/cases/$name/verdict"
done
for name in "${names[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n || true
    done
    run_job "$name" &
    if [ "${TOP_FAIL_FAST:-0}" = 1 ]; then
        wait || true
        [ "$(cat "$build/cases/$name/verdict" 2> /dev/null)" = pass ] || break
    fi
done
wait || true

ran=0
for name in "${names[@]}"; do
    folder="$build/cases/$name"
    [ -f "$folder/verdict" ] || continue
    ran=$((ran + 1))
    cat "$folder/case.log"
    summary=$(tail -1 "$folder/run/check.log" 2> /dev/null || true)
    if [[ "$summary" =~ :\ ([0-9]+)\ passed,\ ([0-9]+)\ failed ]]; then
        total_passed=$((total_passed + BASH_REMATCH[1]))
        total_failed=$((total_failed + BASH_REMATCH[2]))
    else
        total_failed=$((total_failed + 1))
    fi
    if [ "$(cat "$folder/verdict")" = pass ]; then
        cases_passed=$((cases_passed + 1))
    else
        cases_failed=$((cases_failed + 1))
        failed_cases+=("$name")
    fi
done

echo "run.sh: $2 set, ${#names[@]} cases in $((SECONDS - started)) s"
[ ${#failed_cases[@]} -eq 0 ] || echo "run.sh: failing cases: ${failed_cases[*]}"
echo "cases: $cases_passed passed, $cases_failed failed"
echo "$total_passed passed, $total_failed failed"

status=0
if [ $model_status -ne 0 ] || [ $cases_failed -ne 0 ] || [ $total_failed -ne 0 ] || [ $cases_passed -eq 0 ]; then
    status=1
fi
if [ $# -lt 3 ]; then
    exit $status
fi

# ============================================================================
# Planted faults
# ============================================================================
# The faults are planted in copies of the inputs of each check. Every one
# must be caught, whatever the outcome of the normal run above.

plant_status=0
python3 "$root/tests/top/plant_faults.py" --build "$build" --root "$root" "${names[0]}" || plant_status=$?
if [ $plant_status -eq 0 ]; then
    echo "run.sh: every planted fault caught"
else
    echo "run.sh: a planted fault was NOT caught"
fi
exit $plant_status
