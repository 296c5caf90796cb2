#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the packetizer line cut testbench
# ============================================================================
set -euo pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ] || { [ $# -eq 2 ] && [ "$2" != "--plant-fault" ]; }; then
    echo "usage: tests/packetizer/run.sh BUILD_DIR [--plant-fault]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)

command -v verilator > /dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }

sources=(rtl/common/splitter_pkg.sv rtl/common/crc_pkg.sv)
earlier=tests/packetizer/earlier_packetizer.sv
for file in "${sources[@]}" rtl/tx/packetizer.sv tests/packetizer/tb_packetizer.sv "$earlier"; do
    [ -f "$root/$file" ] || { echo "run.sh: $file missing" >&2; exit 1; }
done

# ============================================================================
# Build and run
# ============================================================================

# build_testbench FOLDER PACKETIZER
build_testbench() {
    mkdir -p "$1"
    verilator --binary --timing --timescale 1ns/1ps --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_packetizer --Mdir "$1/obj" -o tb_packetizer \
        "${sources[@]/#/$root/}" "$2" "$root/tests/packetizer/tb_packetizer.sv" \
        > "$1/verilator.log" 2>&1 \
        || { tail -30 "$1/verilator.log"; echo "run.sh: Verilator build in $1 failed" >&2; return 1; }
}

# run_testbench FOLDER, which sets status and fails when no result was given
run_testbench() {
    status=0
    "$1/obj/tb_packetizer" > "$1/run.log" 2>&1 || status=$?
    if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$1/run.log"; then
        tail -20 "$1/run.log"
        echo "run.sh: no result line in $1/run.log, exit status $status"
        return 1
    fi
}

started=$SECONDS

# The planted build runs beside the normal one, so that both fit in the time
# of one.
if [ $# -lt 2 ]; then
    build_testbench "$build/normal" "$root/rtl/tx/packetizer.sv"
else
    build_testbench "$build/normal" "$root/rtl/tx/packetizer.sv" &
    normal_build=$!
    build_testbench "$build/earlier" "$root/$earlier" &
    earlier_build=$!
    built=0
    wait $normal_build || built=1
    wait $earlier_build || built=1
    [ $built -eq 0 ] || exit 1
fi

run_testbench "$build/normal" || exit 1
grep -v '^%Error\|^Aborting\|^- \|^\[' "$build/normal/run.log" || true
echo "run.sh: testbench exit status $status"
if [ $status -ne 0 ]; then
    exit $status
fi
if [ $# -lt 2 ]; then
    echo "run.sh: $((SECONDS - started)) s"
    exit 0
fi

# ============================================================================
# Planted fault
# ============================================================================
# The packetizer of commit 7802aee sends a bare sync word at one cut offset
# and a parameter packet with the source's PCRC at two others. It counts as
# caught only when both rules fail on it, after the normal run passed both.

echo "run.sh: planted fault, the packetizer of commit 7802aee ($earlier)"
run_testbench "$build/earlier" || exit 1
grep -E '^FAIL \[|^failed rule|passed, ' "$build/earlier/run.log" || true
echo "run.sh: testbench exit status $status"

caught=1
for rule in "sync then line word" "parameter check"; do
    if [ $status -ne 0 ] && grep -q "^failed rule $rule " "$build/earlier/run.log"; then
        echo "run.sh: planted fault caught by rule '$rule'"
    else
        echo "run.sh: planted fault NOT caught by rule '$rule'"
        caught=0
    fi
done
echo "run.sh: $((SECONDS - started)) s"
[ $caught -eq 1 ] || exit 1
echo "run.sh: planted fault caught"
