#!/usr/bin/env bash
# ============================================================================
# synth.sh    Synthesis of the whole design with Yosys
# ============================================================================
# usage: flow/synth.sh BUILD
set -euo pipefail

build=$1
mkdir -p "$build/synth"
export TMPDIR=/tmp

# The script folds small synchronous-reset sets into the data path between
# the passes of synth_ecp5, which needs the design in Python
SYNTH_BUILD=$build SYNTH_FILES=$(grep -v '^#' rtl/files.f | tr '\n' ' ') \
    yosys -q -l "$build/synth/synth.log" -y flow/synth.py > /dev/null
grep "^synth:" "$build/synth/synth.log"

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL" "$build/synth/stat.txt" | sort -u
