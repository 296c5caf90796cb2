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
