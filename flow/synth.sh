#!/usr/bin/env bash
# ============================================================================
# synth.sh    Synthesis of the whole design with Yosys
# ============================================================================
# usage: flow/synth.sh BUILD
set -euo pipefail

build=$1
mkdir -p "$build/synth"
export TMPDIR=/tmp

files=$(grep -v '^#' rtl/files.f | tr '\n' ' ')
cells=/usr/local/share/yosys/ecp5

# DP16KD is declared only in cells_sim.v, which includes some fabric cells
# twice, so the library's later copies are dropped.
yosys -q -l "$build/synth/synth.log" -p "
    read_slang -D SYNTHESIS --allow-lib-module-redef -I $cells -v $cells/cells_bb.v -v $cells/cells_sim.v \
        --top splitter_top $files;
    synth_ecp5 -nowidelut -top splitter_top -json $build/synth/splitter_top.json;
    tee -o $build/synth/stat.txt stat;
    write_verilog -noattr $build/synth/splitter_top_netlist.v
" > /dev/null

grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL" "$build/synth/stat.txt" | sort -u
