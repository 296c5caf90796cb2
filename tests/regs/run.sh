#!/usr/bin/env bash
# ============================================================================
# run.sh    Build and run the register meeting testbench
# ============================================================================
set -euo pipefail

if [ $# -lt 1 ] || { [ $# -ge 2 ] && [ "$2" != "--plant-fault" ]; } || [ $# -gt 3 ]; then
    echo "usage: tests/regs/run.sh BUILD_DIR [--plant-fault [NAME]]" >&2
    exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$1"
build=$(cd "$1" && pwd)

command -v verilator > /dev/null || { echo "run.sh: verilator not found" >&2; exit 1; }
command -v python3 > /dev/null || { echo "run.sh: python3 not found" >&2; exit 1; }

sources=(rtl/common/splitter_pkg.sv rtl/ctl/host_pkg.sv rtl/common/sync_bit.sv rtl/common/ram_check.sv
         rtl/common/event_counter.sv rtl/merge/dec_counter.sv rtl/rx/rx_regs.sv rtl/merge/dec_regs.sv
         rtl/tx/tx_regs.sv rtl/diag/playback.sv rtl/diag/capture.sv rtl/diag/rate_meter.sv
         rtl/diag/histogram.sv rtl/diag/diag_regs.sv rtl/diag/diagnostics.sv rtl/ctl/bus_bridge.sv
         rtl/ctl/register_bus.sv)
for file in "${sources[@]}" tests/regs/tb_regs.sv; do
    [ -f "$root/$file" ] || { echo "run.sh: $file missing" >&2; exit 1; }
done

# ============================================================================
# Build and run
# ============================================================================

# run_testbench FOLDER [SOURCE=REPLACEMENT ...]
run_testbench() {
    local folder=$1
    shift
    local paths=()
    local file
    for file in "${sources[@]}"; do
        local path="$root/$file"
        local swap
        for swap in "$@"; do
            [ "${swap%%=*}" = "$file" ] && path="${swap#*=}"
        done
        paths+=("$path")
    done

    mkdir -p "$folder"
    verilator --binary --timing --timescale 1ps/1ps --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
        --top-module tb_regs --Mdir "$folder/obj" -o tb_regs \
        "${paths[@]}" "$root/tests/regs/tb_regs.sv" \
        > "$folder/verilator.log" 2>&1 \
        || { tail -30 "$folder/verilator.log"; echo "run.sh: Verilator build failed" >&2; return 1; }

    status=0
    "$folder/obj/tb_regs" > "$folder/run.log" 2>&1 || status=$?
    if grep -qE "ram_check .*: read and write of address" "$folder/run.log"; then
        grep -E "ram_check .*: read and write of address" "$folder/run.log" | head -5
        echo "run.sh: FAIL, a block RAM was read and written at one address in one cycle"
        status=1
    elif ! grep -qE '^[0-9]+ passed, [0-9]+ failed$' "$folder/run.log"; then
        tail -20 "$folder/run.log"
        echo "run.sh: no result line, exit status $status"
        status=1
    fi
    return 0
}

if [ $# -lt 2 ]; then
    run_testbench "$build/normal"
    grep -v '^%Error\|^Aborting\|^- ' "$build/normal/run.log" || true
    echo "run.sh: testbench exit status $status"
    exit $status
fi

# ============================================================================
# Planted faults
# ============================================================================
# Each fault gives one meeting the wrong outcome in a copy of one file, and
# the run must fail on the rule that names that meeting.

plants=(counter arm histogram events playback event_counter)
[ $# -ge 3 ] && plants=("$3")

caught=0
for plant in "${plants[@]}"; do
    folder="$build/fault_$plant"
    mkdir -p "$folder"
    planted=$(python3 - "$plant" "$root" "$folder" <<'PYTHON'
import re
import sys

name, root, folder = sys.argv[1:4]
plants = {
    "counter": ("rtl/merge/dec_counter.sv", "dec counter clear", [
        (r"else if \(clear\)(\s*)value <= 32'\(step\);", r"else if (clear)\1value <= '0;"),
        (r"else if \(clear\)(\s*)value\[0\] <= step\[0\];", r"else if (clear)\1value[0] <= 1'b0;")]),
    "arm": ("rtl/diag/capture.sv", "arm wins", [
        (r"armed && !arm_now && \(hardware", r"armed && (hardware"),
        (r"if \(arm_now\) begin", r"if (arm_now && !trigger) begin")]),
    "histogram": ("rtl/diag/histogram.sv", "histogram clear", [
        (r"else if \(verdict\[l\]\) begin", r"else if (verdict[l] && !clear[l]) begin")]),
    "events": ("rtl/ctl/register_bus.sv", "event set wins", [
        (r"events <= \(events & ~event_clear\) \| event_set;", r"events <= (events | event_set) & ~event_clear;")]),
    "playback": ("rtl/diag/playback.sv", "new in later passes", [
        (r"if \(data_write && address", r"if (data_write && !playing && address")]),
    "event_counter": ("rtl/common/event_counter.sv", "tx counter clear", [
        (r"count  <= WIDTH'\(increment_hold\);", r"count  <= '0;")]),
}
if name not in plants:
    sys.exit(f"run.sh: no planted fault named {name}")
file, rule, edits = plants[name]
text = open(f"{root}/{file}").read()
for pattern, replacement in edits:
    if len(re.findall(pattern, text)) != 1:
        sys.exit(f"run.sh: fault {name} not planted, {pattern} not found once in {file}")
    text = re.sub(pattern, replacement, text)
target = f"{folder}/{file.rsplit('/', 1)[1]}"
open(target, "w").write(text)
print(f"{file}={target}")
print(rule)
PYTHON
    ) || exit 1
    swap=$(sed -n 1p <<< "$planted")
    rule=$(sed -n 2p <<< "$planted")
    echo "run.sh: planted fault $plant in ${swap%%=*}"

    run_testbench "$folder" "$swap" || exit 1
    if [ $status -ne 0 ] && grep -q "^failed rule $rule " "$folder/run.log"; then
        echo "run.sh: planted fault $plant caught by rule '$rule'"
        grep "^failed rule $rule " "$folder/run.log"
        caught=$((caught + 1))
    else
        echo "run.sh: planted fault $plant NOT caught"
    fi
done

if [ $caught -ne ${#plants[@]} ]; then
    echo "run.sh: $caught of ${#plants[@]} planted faults caught"
    exit 1
fi
echo "run.sh: every planted fault caught"
