#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the top-level testbench on a case list
# ============================================================================
set -euo pipefail

usage="usage: tests/top/run.sh BUILD_DIR LIST|LIST_FILE|CASE [--plant-fault|--plant-crossing|--plant-slot|--coverage]"
[ $# -ge 2 ] && [ $# -le 3 ] || { echo "$usage" >&2; exit 2; }
case "${3:-}" in
    ''|--plant-fault|--plant-crossing|--plant-slot|--coverage) ;;
    *) echo "$usage" >&2; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
list="$root/tests/top/$2.list"
if [ ! -f "$list" ] && [ -f "$2" ]; then
    list=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
elif [ ! -f "$list" ] && [ -f "$root/tests/cases/$2.json" ]; then
    list="$build/$2.list"
    echo "$2" > "$list"
fi
[ -f "$list" ] || { echo "run.sh: no case list tests/top/$2.list and no case tests/cases/$2.json" >&2; exit 2; }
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
testbench=("$root/tests/top/crossing_monitor.sv" "$root/tests/top/slot_monitor.sv"
           "$root/tests/top/pair_channel.sv" "$root/tests/top/bringup.sv"
           "$root/tests/top/tb_splitter.sv" "$root/tests/top/testbench_exit.cpp")

flags=(--binary --timing -O3 --threads 1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
       --build-jobs 4 -CFLAGS -O2 +define+CROSSING_MONITOR +define+INPUT_BRINGUP +define+BULK_TRANSFERS)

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

# A planted crossing fault builds the design with the trail cut to 2,400 tx
# cycles, so that lines are read while their chunks are still being written.
top_build="$build/top"
cases_dir="$build/cases"
summary_file="$build/summary.txt"
if [ "${3:-}" = --plant-crossing ]; then
    top_build="$build/plant_crossing"
    cases_dir="$top_build/cases"
    summary_file="$top_build/summary.txt"
    mkdir -p "$top_build"
    planted="$top_build/splitter_top.sv"
    sed 's/^\( *parameter int TRAIL_OFFSET = TRAIL_CYCLES - [0-9]*\)$/\1 - 15800/' \
        "$root/rtl/top/splitter_top.sv" > "$planted"
    if cmp -s "$planted" "$root/rtl/top/splitter_top.sv"; then
        echo "run.sh: TRAIL_OFFSET of rtl/top/splitter_top.sv not found, crossing fault NOT planted"
        exit 1
    fi
    for index in "${!rtl[@]}"; do
        [ "${rtl[$index]}" = "$root/rtl/top/splitter_top.sv" ] && rtl[$index]=$planted
    done
fi

# A planted slot fault moves every queue row write on by one slot of 120
# rows, so that each row lands outside the slot of its line or the ring
# entry of its picture.
if [ "${3:-}" = --plant-slot ]; then
    top_build="$build/plant_slot"
    cases_dir="$top_build/cases"
    summary_file="$top_build/summary.txt"
    mkdir -p "$top_build"
    planted="$top_build/splitter_top.sv"
    sed 's/^\( *\.row_address *\)(q_row_address\[h\]),$/\1(q_row_address[h] + 12'"'"'d120),/' \
        "$root/rtl/top/splitter_top.sv" > "$planted"
    if cmp -s "$planted" "$root/rtl/top/splitter_top.sv"; then
        echo "run.sh: row_address of rtl/top/splitter_top.sv not found, slot fault NOT planted"
        exit 1
    fi
    for index in "${!rtl[@]}"; do
        [ "${rtl[$index]}" = "$root/rtl/top/splitter_top.sv" ] && rtl[$index]=$planted
    done
fi

# A coverage run builds the same testbench with line coverage of the RTL
# and keeps the coverage data of every case for tests/coverage/run.sh.
coverage=0
if [ "${3:-}" = --coverage ]; then
    coverage=1
    flags+=(--coverage-line)
    for index in "${!testbench[@]}"; do
        [ "${testbench[$index]}" = "$root/tests/top/testbench_exit.cpp" ] \
            && testbench[$index]=$root/tests/coverage/testbench_exit.cpp
    done
    testbench=("$root/tests/coverage/coverage.vlt" "${testbench[@]}")
fi

# ============================================================================
# Vectors
# ============================================================================
# The vectors of a case are made again only when its scenario or the model
# has changed. While the testbench builds, those of the list are made ahead,
# TOP_JOBS at a time, except in a fail-fast run, which may need only a few. A
# case whose vectors are still being made ahead waits for them.

model_sources=("$root"/model/splitlink/*.py)

make_vectors() {
    local name=$1 folder="$cases_dir/$1" stamp
    stamp=$(cat "$root/tests/cases/$name.json" "${model_sources[@]}" | sha256sum | cut -d' ' -f1)
    [ "$(cat "$folder/vectors.stamp" 2> /dev/null)" != "$stamp" ] || return 0
    mkdir -p "$folder"
    rm -rf "$folder/vectors" "$folder/vectors.stamp"
    (cd "$root" && python3 -m splitlink.vectors "tests/cases/$name.json" "$folder/vectors") \
        > "$folder/vectors.log" 2>&1 || return 1
    echo "$stamp" > "$folder/vectors.stamp"
}

names=()
while read -r name _; do
    case "$name" in ''|'#'*) continue ;; esac
    names+=("$name")
done < "$list"
jobs=${TOP_JOBS:-8}
[ "${TOP_FAIL_FAST:-0}" = 1 ] && jobs=1

ahead="$cases_dir/vectors.ahead"
vectors_pid=""
for name in "${names[@]}"; do
    rm -f "$cases_dir/$name/vectors.busy"
done
if [ "${TOP_FAIL_FAST:-0}" != 1 ]; then
    mkdir -p "$cases_dir"
    : > "$ahead"
    (
        for name in "${names[@]}"; do
            [ -f "$root/tests/cases/$name.json" ] || continue
            while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
                wait -n || true
            done
            [ -e "$ahead" ] || break
            mkdir -p "$cases_dir/$name"
            : > "$cases_dir/$name/vectors.busy"
            { make_vectors "$name" || true; rm -f "$cases_dir/$name/vectors.busy"; } &
        done
        wait
    ) &
    vectors_pid=$!
fi

build_status=0
build_once "$top_build" tb_splitter "${models[@]}" "${rtl[@]}" "${testbench[@]}" || build_status=$?
rm -f "$ahead"
if [ $build_status -ne 0 ]; then
    [ -z "$vectors_pid" ] || wait "$vectors_pid" || true
    exit $build_status
fi

# ============================================================================
# Primitive models
# ============================================================================

# The second run starts every model in its other mode (reversed order or tap
# direction, and the output register of the DP16KD loading only with CE), to
# check the plusargs that the cases use.
model_status=0
"$build/models/obj/tb_ecp5_models" > "$build/models/run.log" 2>&1 || model_status=$?
grep -E "^FAIL|passed" "$build/models/run.log" || true
"$build/models/obj/tb_ecp5_models" +iddrx2f_reversed +oddrx2f_reversed +delayf_reversed +dp16kd_ce_gates_outreg \
    > "$build/models/run_reversed.log" 2>&1 || model_status=$?
grep -E "^FAIL|passed" "$build/models/run_reversed.log" || true
if [ $model_status -ne 0 ]; then
    echo "run.sh: ECP5 model check failed"
fi

# ============================================================================
# Cases
# ============================================================================

total_passed=0
total_failed=0
cases_passed=0
cases_failed=0
failed_cases=()

run_case() {
    local name=$1 scenario="$root/tests/cases/$1.json"
    local folder="$cases_dir/$name"
    mkdir -p "$folder"
    if [ ! -f "$scenario" ]; then
        echo "FAIL $name: no scenario file tests/cases/$name.json"
        return 1
    fi

    # vectors, made during the build or now
    while [ -e "$folder/vectors.busy" ] && kill -0 "$vectors_pid" 2> /dev/null; do
        sleep 1
    done
    if ! make_vectors "$name"; then
        cat "$folder/vectors.log"
        echo "FAIL $name: vector generation failed"
        return 1
    fi

    # simulation, with the testbench settings of the scenario as plusargs
    local plusargs=()
    mapfile -t plusargs < <(python3 -c 'import json, sys
for key, value in json.load(open(sys.argv[1])).get("testbench", {}).items():
    if value is True:
        print("+" + key)
    elif isinstance(value, list):
        print("+%s=%s" % (key, ",".join(str(item) for item in value)))
    elif value is not False:
        print("+%s=%s" % (key, value))' "$scenario")
    rm -rf "$folder/run"
    mkdir -p "$folder/run"
    [ $coverage -eq 0 ] || plusargs+=(+verilator+coverage+file+"$folder/run/coverage.dat")
    local started=$SECONDS status=0
    timeout "$case_timeout" "$top_build/obj/tb_splitter" +vectors="$folder/vectors" +output="$folder/run" \
        "${plusargs[@]}" > "$folder/run/simulation.log" 2>&1 || status=$?
    local elapsed=$((SECONDS - started))
    if [ $status -eq 124 ]; then
        echo "FAIL $name: simulation timed out after $case_timeout s"
        return 1
    fi
    grep -E "^(FAIL|note)" "$folder/run/simulation.log" | head -20 || true

    # A ram_check error stops the simulation at once
    if grep -qE "ram_check .*: read and write of address" "$folder/run/simulation.log"; then
        grep -E "ram_check .*: read and write of address" "$folder/run/simulation.log" | head -5 \
            | sed "s/^/FAIL $name: /"
        echo "FAIL $name: a block RAM was read and written at one address in one cycle"
        return 1
    fi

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
    if [ $coverage -eq 1 ] && [ ! -s "$folder/run/coverage.dat" ]; then
        echo "FAIL $name: no coverage data written"
        return 1
    fi
    [ $status -eq 0 ] && [ $result -eq 0 ]
}

# One case in the background, its report in case.log and its verdict in
# verdict, so cases can run side by side.
run_job() {
    local name=$1 folder="$cases_dir/$1"
    mkdir -p "$folder"
    rm -f "$folder/verdict"
    if run_case "$name" > "$folder/case.log" 2>&1; then
        echo pass > "$folder/verdict"
    else
        echo fail > "$folder/verdict"
    fi
}

# Cases run TOP_JOBS at a time, in list order, so the longest go first in
# the list. A planted-fault run sets TOP_FAIL_FAST=1 and runs them one at a
# time up to the first failing case, because one failure already catches the
# fault.
started=$SECONDS
for name in "${names[@]}"; do
    rm -f "$cases_dir/$name/verdict"
done
for name in "${names[@]}"; do
    while [ "$(jobs -rp | grep -cvx "${vectors_pid:-none}")" -ge "$jobs" ]; do
        wait -n || true
    done
    run_job "$name" &
    if [ "${TOP_FAIL_FAST:-0}" = 1 ]; then
        wait || true
        [ "$(cat "$cases_dir/$name/verdict" 2> /dev/null)" = pass ] || break
    fi
done
wait || true

ran=0
for name in "${names[@]}"; do
    folder="$cases_dir/$name"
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

# rates, peak levels, crossing margins and run time of every case
{
    echo "# tests/top/run.sh $2: ${#names[@]} cases in $((SECONDS - started)) s, $cases_passed passed," \
         "$cases_failed failed"
    for name in "${names[@]}"; do
        folder="$cases_dir/$name"
        echo "$name $(cat "$folder/verdict" 2> /dev/null || echo "not run")"
        grep -E "^run.sh: $name simulated" "$folder/case.log" 2> /dev/null | sed 's/^run.sh: /  /' || true
        grep -E "^$name (rates|levels|crossing|slots|line length):" "$folder/run/check.log" 2> /dev/null \
            | sed 's/^/  /' || true
    done
} > "$summary_file"
echo "run.sh: summary in $summary_file"

status=0
if [ $model_status -ne 0 ] || [ $cases_failed -ne 0 ] || [ $total_failed -ne 0 ] || [ $cases_passed -eq 0 ]; then
    status=1
fi
if [ $# -lt 3 ] || [ "$3" = --coverage ]; then
    exit $status
fi

# ============================================================================
# Planted crossing fault
# ============================================================================
# Every case of the list must report crossing failures.

if [ "$3" = --plant-crossing ]; then
    missed=()
    for name in "${names[@]}"; do
        grep -q "^FAIL $name crossing: " "$cases_dir/$name/run/check.log" 2> /dev/null || missed+=("$name")
    done
    if [ ${#missed[@]} -eq 0 ]; then
        echo "run.sh: planted crossing fault caught in every case"
        exit 0
    fi
    echo "run.sh: planted crossing fault NOT caught in: ${missed[*]}"
    exit 1
fi

# ============================================================================
# Planted slot fault
# ============================================================================
# Every case of the list must report slot failures.

if [ "$3" = --plant-slot ]; then
    missed=()
    for name in "${names[@]}"; do
        grep -q "^FAIL $name slots: " "$cases_dir/$name/run/check.log" 2> /dev/null || missed+=("$name")
    done
    if [ ${#missed[@]} -eq 0 ]; then
        echo "run.sh: planted slot fault caught in every case"
        exit 0
    fi
    echo "run.sh: planted slot fault NOT caught in: ${missed[*]}"
    exit 1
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
