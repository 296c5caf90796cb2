`verilator_config
// ============================================================================
// lint.vlt    Verilator waivers for the whole design
// ============================================================================

// Primitive declarations of the installed cell library. DP16KD is declared
// only in its simulation library, which also brings the fabric cells and
// includes some of them twice. The parser's warnings need their rule named.
lint_off -file "*ecp5/cells_bb.v"
lint_off -file "*ecp5/cells_sim.v"
lint_off -file "*ecp5/*.vh"
lint_off -rule MODDUP -file "*ecp5/*"
lint_off -rule SPECIFYIGN -file "*ecp5/*"

// Unused outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY

// Handshake toggles, synchronizer stages and start-up sequencers take their
// value at configuration and are assigned in a process by design.
lint_off -rule PROCASSINIT -file "*rtl/common/sync_bit.sv"
lint_off -rule PROCASSINIT -file "*rtl/top/splitter_top.sv"
