# ============================================================================
# synth.py    Yosys synthesis of the whole design
# ============================================================================
# usage: SYNTH_BUILD=BUILD SYNTH_FILES="..." yosys -y flow/synth.py

import os

from pyosys import libyosys as ys

build = os.environ["SYNTH_BUILD"]
files = os.environ["SYNTH_FILES"]
cells = "/usr/local/share/yosys/ecp5"
design = ys.Design()

# DP16KD is declared only in cells_sim.v, which includes some fabric cells
# twice, so the library's later copies are dropped.
ys.run_pass(f"read_slang -D SYNTHESIS --allow-lib-module-redef -I {cells} -v {cells}/cells_bb.v "
            f"-v {cells}/cells_sim.v --top splitter_top {files}", design)
ys.run_pass("synth_ecp5 -nowidelut -top splitter_top -run begin:map_ffs", design)

# ----------------------------------------------------------------------------
# Small synchronous-reset sets
# ----------------------------------------------------------------------------
# Synthesis turns a data-path condition into the synchronous reset of a few
# flip-flops, but an ECP5 tile takes flip-flops of one LSR net only, so each
# such net costs the placer a whole tile and can leave a region without a
# tile for a set it has still to place. A reset that drives fewer flip-flops
# than a tile holds goes back into the data path.
TILE_FLOPS = 8
SMALL = "small_reset_set"

module = design.top_module()
sets = {}
for name in list(module.cells_.keys()):
    cell = module.cells_[name]
    if cell.type.str().startswith("$_SDFF"):
        bit = cell.getPort(ys.IdString("\\R")).as_bit()
        key = (bit.wire.name.str(), bit.offset) if bit.wire is not None else ("constant", str(bit.data))
        sets.setdefault(key, []).append(cell)
small = [members for members in sets.values() if len(members) < TILE_FLOPS]
for members in small:
    for cell in members:
        cell.set_bool_attribute(ys.IdString("\\" + SMALL))
ys.log(f"synth: {len(sets)} synchronous reset nets, {len(small)} of them on fewer than {TILE_FLOPS} "
       f"flip-flops ({sum(len(members) for members in small)} flip-flops) moved into the data path\n")
ys.run_pass(f"dffunmap -srst-only a:{SMALL}", design)

ys.run_pass(f"synth_ecp5 -nowidelut -top splitter_top -run map_ffs: -json {build}/synth/splitter_top.json", design)
ys.run_pass(f"tee -o {build}/synth/stat.txt stat", design)
ys.run_pass(f"write_verilog -noattr {build}/synth/splitter_top_netlist.v", design)
