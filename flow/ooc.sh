#!/usr/bin/env bash
# ============================================================================
# ooc.sh    Out-of-context synthesis and place-and-route of one unit
# ============================================================================
# usage: flow/ooc.sh TOP FREQ_MHZ OUTDIR SEED FILE...
set -euo pipefail

top=$1
freq=$2
outdir=$3
seed=$4
shift 4

mkdir -p "$outdir"
export TMPDIR=/tmp

yosys -q -l "$outdir/$top.synth.log" \
    -p "read_slang -D SYNTHESIS --top $top $*; synth_ecp5 -nowidelut -top $top -json $outdir/$top.json; stat" \
    > /dev/null

nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$outdir/$top.json" \
    --out-of-context \
    --freq "$freq" \
    --placer static \
    --seed "$seed" \
    --report "$outdir/$top.report.json" \
    --log "$outdir/$top.pnr.log" \
    > /dev/null 2>&1 || { echo "ooc: nextpnr failed for $top, see $outdir/$top.pnr.log"; exit 1; }

# summary
if ! grep -q "Max frequency for clock" "$outdir/$top.pnr.log"; then
    echo "ooc: no clock frequency reported for $top"
    exit 1
fi
grep -E "Max frequency for clock" "$outdir/$top.pnr.log" | tail -n 4
grep -E "TRELLIS_COMB:|TRELLIS_FF:|DP16KD:|MULT18X18D:" "$outdir/$top.pnr.log" | tail -n 4
