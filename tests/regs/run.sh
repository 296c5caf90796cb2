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

plants=(counter arm histogram events playback event_counter input_order output_order lanes_recent lanes_passed
        lanes_late done now_lanes state_tag state_cycle next_count state_link state_down playback_read ring_forward
        ring_late unlisted)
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
    "input_order": ("rtl/rx/rx_regs.sv", "order kept through reset", [
        (r"if \(!rst && access_hold && write_hold && order_hold\)",
         r"if (rst)\n      order_setting <= 1'b0;\n    else if (access_hold && write_hold && order_hold)")]),
    "output_order": ("rtl/tx/tx_regs.sv", "order read back", [
        (r"output_order_register   <= bus_write_data\[0\];", r"output_order_register   <= bus_write_data[1];")]),
    "lanes_recent": ("rtl/diag/capture.sv", "capture lanes", [
        (r"found\[r\] = recent_valid\[l\]\[r\]", r"found[r] = r < 2 && recent_valid[l][r]")]),
    "lanes_passed": ("rtl/diag/capture.sv", "capture flags", [
        (r"(lane_pending\[l\] && passed\) begin\s*lane_pending\[l\] <= 1'b0;\s*)lane_missed\[l\]  <= 1'b1;",
         r"\1lane_taken[l]   <= 1'b1;")]),
    "lanes_late": ("rtl/diag/capture.sv", "capture lanes", [
        (r"else if \(lane_pending\[l\] && reported\)", r"else if (lane_pending[l] && dec_report[l])")]),
    "done": ("rtl/diag/capture.sv", "done after lanes", [
        (r"stopped\[3\] && lanes_taken;", r"stopped[3];")]),
    "now_lanes": ("rtl/diag/capture.sv", "trigger now", [
        (r"triggered && \(!record_hardware \|\| \(lane_taken \| lane_missed\) == 4'hF\)",
         r"triggered && (lane_taken | lane_missed) == 4'hF")]),
    "state_tag": ("rtl/diag/capture.sv", "capture state", [
        (r"state_match  = state.block_start && \(state_any \|\| state.block_tag == record_tag\);",
         r"state_match  = state.block_start;")]),
    "state_cycle": ("rtl/diag/capture.sv", "capture state", [
        (r"\{5'd0, state.line_known, state.newest_ln, state.newest_lc\}",
         r"{5'd0, extract_state.line_known, extract_state.newest_ln, extract_state.newest_lc}")]),
    "next_count": ("rtl/diag/capture.sv", "capture next", [
        (r"distance_now = next_distance == 8'd255 \? 8'd255 : next_distance \+ 8'd1;",
         r"distance_now = next_distance + 8'd1;")]),
    "state_link": ("rtl/diag/capture.sv", "state link down", [
        (r"if \(!state.link_up \|\| \(state.block_start", r"if ((state.block_start")]),
    "state_down": ("rtl/diag/capture.sv", "state link already down", [
        (r"(always_ff @\(posedge clk\)\s*state <= extract_state;)",
         r"\1\n\n  logic link_was_up;\n\n  always_ff @(posedge clk)\n    link_was_up <= !rst && state.link_up;"),
        (r"if \(!state.link_up \|\| \(state.block_start", r"if ((link_was_up && !state.link_up) || (state.block_start")]),
    "playback_read": ("rtl/diag/playback.sv", "playback write at read", [
        (r"held_word <= forwarded \? forward_word : play_word;", r"held_word <= play_word;")]),
    "ring_forward": ("rtl/diag/capture.sv", "capture data meeting", [
        (r"data     <= forwarded\[1\] \? forward_word\[31:0\]  : ring_word\[read_lane\]\[31:0\];",
         r"data     <= ring_word[read_lane][31:0];")]),
    "ring_late": ("rtl/diag/capture.sv", "capture data meeting", [
        (r"assign column_word\[l\] = column_entry\[1\];", r"assign column_word[l] = column_entry[0];")]),
    "unlisted": ("rtl/diag/diag_regs.sv", "unlisted offset", [
        (r"word >= 9'd32 && word <= 9'd35", r"word >= 9'd32 && word <= 9'd36")]),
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
