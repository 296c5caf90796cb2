#!/usr/bin/env bash
# ============================================================================
# pack.sh    Pack the synthesized design for the device
# ============================================================================
# usage: flow/pack.sh BUILD
set -euo pipefail

build=$1
mkdir -p "$build/pack"

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$build/synth/splitter_top.json" \
    --lpf constraints/splitter.lpf \
    --pack-only \
    --log "$build/pack/pack.log" > /dev/null 2>&1 \
    || { echo "pack: nextpnr failed, see $build/pack/pack.log"; tail -n 20 "$build/pack/pack.log"; exit 1; }

grep -A 20 "Device utilisation" "$build/pack/pack.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|TRELLIS_IO|EHXPLLL|IDDRX2F|ODDRX2F"

# Floorplan on the packed netlist, as the full-size runs apply it
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$build/synth/splitter_top.json" \
    --lpf constraints/splitter.lpf \
    --run flow/floorplan_check.py \
    --log "$build/pack/floorplan.log" > "$build/pack/floorplan.out" 2>&1 \
    || { echo "pack: floorplan check failed"; grep -E "floorplan|Error" "$build/pack/floorplan.out" | tail -n 30; exit 1; }
grep "^floorplan:" "$build/pack/floorplan.out"
