#!/usr/bin/env bash
# ============================================================================
# fourstate.sh    Four-state run of splitter_top after reset
# ============================================================================
set -euo pipefail

if [ $# -lt 1 ] || { [ $# -ge 2 ] && [ "$2" != "--plant-fault" ]; }; then
    echo "usage: tests/top/fourstate.sh BUILD_DIR [--plant-fault]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)
export PYTHONPATH="$root/model"
run_us=${FOURSTATE_US:-50}

# ============================================================================
# Vectors
# ============================================================================

(cd "$root" && python3 -m splitlink.vectors tests/cases/clean.json "$build/vectors") > "$build/vectors.log" 2>&1 \
    || { cat "$build/vectors.log"; echo "fourstate.sh: vector generation failed" >&2; exit 1; }

# ============================================================================
# Compile
# ============================================================================

[ -f "$root/rtl/files.f" ] || { echo "fourstate.sh: rtl/files.f missing" >&2; exit 1; }
rtl=()
while read -r file; do
    case "$file" in ''|'#'*) continue ;; esac
    rtl+=("$root/$file")
done < "$root/rtl/files.f"

# The models come first, so their timescale also applies to the RTL files
if ! iverilog -g2012 -o "$build/tb_splitter.vvp" -s tb_splitter "$root"/sim/ecp5/*.sv "${rtl[@]}" \
        "$root/tests/top/tb_splitter.sv" > "$build/iverilog.log" 2>&1; then
    grep -E "error|sorry" "$build/iverilog.log" | head -40
    echo "fourstate.sh: Icarus cannot compile the design, see the lines above"
    echo "0 passed, 1 failed"
    exit 1
fi

# ============================================================================
# Run
# ============================================================================
# The run stops feeding vectors after the given time from the first vector
# cycle, then runs the usual tail before it ends.

cycles=$((run_us * 140))

simulate() {
    local folder=$1
    shift
    mkdir -p "$folder"
    local status=0
    vvp -n "$build/tb_splitter.vvp" +vectors="$build/vectors" +output="$folder" +fourstate \
        +stop_after=$cycles "$@" > "$folder/simulation.log" 2>&1 || status=$?
    grep -E "^FAIL|passed" "$folder/simulation.log" | head -20
    if grep -qE "ram_check .*: read and write of address" "$folder/simulation.log"; then
        grep -E "ram_check .*: read and write of address" "$folder/simulation.log" | head -5
        echo "FAIL a block RAM was read and written at one address in one cycle"
        return 1
    fi
    grep -q "testbench: [0-9]* passed, 0 failed" "$folder/simulation.log" && [ $status -eq 0 ]
}

status=0
simulate "$build/run" || status=1
if [ $# -lt 2 ]; then
    [ $status -eq 0 ] && echo "fourstate.sh: no unknown output after reset" || echo "fourstate.sh: failed"
    exit $status
fi

# ============================================================================
# Planted fault
# ============================================================================
# link_up is seen through a net that the planted run drives to X.

if simulate "$build/plant" +plant_unknown; then
    echo "fourstate.sh: planted X on link_up NOT caught"
    exit 1
fi
if grep -q "control outputs unknown: .*link_up x" "$build/plant/simulation.log"; then
    echo "fourstate.sh: planted X on link_up caught"
    exit 0
fi
echo "fourstate.sh: planted run failed without reporting link_up"
exit 1
