#!/usr/bin/env bash
# ============================================================================
# run.sh    Gate-level smoke test of the synthesized netlist
# ============================================================================
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
    echo "usage: tests/gate/run.sh BUILD_DIR [NETLIST]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
export PYTHONPATH="$root/model"
export TMPDIR=/tmp
case_timeout=${GATE_CASE_TIMEOUT:-2400}
cells=/usr/local/share/yosys/ecp5
simcells=/usr/local/share/yosys/simcells.v

# ============================================================================
# Netlist
# ============================================================================

if [ $# -eq 2 ]; then
    [ -s "$2" ] || { echo "FAIL netlist $2 missing or empty"; exit 1; }
    netlist=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
else
    echo "run.sh: synthesizing into $build/synth"
    started=$SECONDS
    (cd "$root" && flow/synth.sh "$build") || { echo "FAIL synthesis"; exit 1; }
    echo "run.sh: synthesized in $((SECONDS - started)) s"
    netlist=$build/synth/splitter_top_netlist.v
fi
grep -q "^module splitter_top(" "$netlist" || { echo "FAIL $netlist has no module splitter_top"; exit 1; }

# The wrapper takes the top-level name, so the netlist module is renamed
sed 's/^module splitter_top(/module splitter_netlist(/' "$netlist" > "$build/netlist.v"

echo "run.sh: cells of the netlist"
grep -oE '^  \\?\$?[A-Za-z_][A-Za-z0-9_$]* ' "$build/netlist.v" \
    | grep -vE '^  (assign|wire|reg|input|output|inout) $' | sort | uniq -c

# ============================================================================
# Build
# ============================================================================
# The Yosys cell models are read as libraries, so that the empty DP16KD of
# cells_sim.v gives way to the behavioural one of sim/ecp5.

for file in "$cells/cells_sim.v" "$simcells"; do
    [ -f "$file" ] || { echo "FAIL cell models $file missing"; exit 1; }
done
models=("$root"/sim/ecp5/*.sv)
testbench=("$root/tests/gate/gate_top.sv" "$root/tests/top/tb_splitter.sv" "$root/tests/top/testbench_exit.cpp")

flags=(--binary --timing -O3 --threads 1 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style
       --build-jobs 2 -CFLAGS -O1 +incdir+"$cells")

stamp=$( { echo "${flags[*]}"; cat "$cells"/*.v "$cells"/*.vh "$simcells" "${models[@]}" "${testbench[@]}" \
           "$build/netlist.v"; } | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/tb_splitter" ] && [ "$(cat "$build/stamp" 2> /dev/null)" = "$stamp" ]; then
    echo "run.sh: gate-level tb_splitter is up to date"
else
    rm -rf "$build/obj" "$build/stamp"
    echo "run.sh: building gate-level tb_splitter"
    started=$SECONDS
    if ! verilator "${flags[@]}" --top-module tb_splitter --Mdir "$build/obj" -o tb_splitter \
            -v "$cells/cells_sim.v" -v "$simcells" "${models[@]}" "$build/netlist.v" "${testbench[@]}" \
            > "$build/verilator.log" 2>&1; then
        tail -30 "$build/verilator.log"
        echo "FAIL Verilator build of the netlist"
        exit 1
    fi
    echo "$stamp" > "$build/stamp"
    echo "run.sh: built in $((SECONDS - started)) s"
fi

# ============================================================================
# Cases
# ============================================================================
# The vectors and the comparison are those of the top-level run. The cases
# are those of tests/gate/gate.list, one after the other.

run_case() {
    local case_name=$1
    local folder="$build/cases/$case_name"
    rm -rf "$folder"
    mkdir -p "$folder/run"
    if ! (cd "$root" && python3 -m splitlink.vectors "tests/cases/$case_name.json" "$folder/vectors") \
            > "$folder/vectors.log" 2>&1; then
        cat "$folder/vectors.log"
        echo "FAIL $case_name: vector generation failed"
        return 1
    fi

    local started=$SECONDS status=0 result=0
    timeout "$case_timeout" "$build/obj/tb_splitter" +vectors="$folder/vectors" +output="$folder/run" \
        > "$folder/run/simulation.log" 2>&1 || status=$?
    local elapsed=$((SECONDS - started))
    if [ $status -eq 124 ]; then
        echo "FAIL $case_name: gate-level simulation timed out after $case_timeout s"
        return 1
    fi
    grep -E "^(FAIL|note|testbench)" "$folder/run/simulation.log" | head -20 || true

    python3 "$root/tests/top/check_top.py" "$case_name" "$folder/vectors" "$folder/run" \
        > "$folder/run/check.log" 2>&1 || result=$?
    cat "$folder/run/check.log"
    local summary
    summary=$(tail -1 "$folder/run/check.log")
    if ! [[ "$summary" =~ :\ ([0-9]+)\ passed,\ 0\ failed ]] || [ "${BASH_REMATCH[1]}" -eq 0 ]; then
        result=1
    fi
    local cycles
    cycles=$(awk '$1 == "cycles" {print $2}' "$folder/run/testbench.txt" 2> /dev/null || echo 0)
    echo "run.sh: $case_name simulated $(awk -v c="${cycles:-0}" 'BEGIN {printf "%.0f", c / 140}') us in $elapsed s"

    if [ $status -ne 0 ] || [ $result -ne 0 ]; then
        echo "FAIL gate-level $case_name: testbench status $status, comparison status $result"
        return 1
    fi
    echo "PASS gate-level $case_name"
}

list="$root/tests/gate/gate.list"
[ -f "$list" ] || { echo "FAIL case list $list missing"; exit 1; }
cases=()
while read -r name; do
    case "$name" in ''|'#'*) continue ;; esac
    [ -f "$root/tests/cases/$name.json" ] || { echo "FAIL case $name of $list missing"; exit 1; }
    cases+=("$name")
done < "$list"
[ ${#cases[@]} -gt 0 ] || { echo "FAIL $list names no case"; exit 1; }

failed=()
for name in "${cases[@]}"; do
    run_case "$name" || failed+=("$name")
done
if [ ${#failed[@]} -gt 0 ]; then
    echo "FAIL gate-level: ${failed[*]}"
    exit 1
fi
echo "PASS gate-level: ${cases[*]}"
