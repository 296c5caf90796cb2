`verilator_config
// ============================================================================
// lint.vlt    Verilator waivers for the whole design
// ============================================================================

// Primitive declarations of the installed cell library
lint_off -file "*ecp5/cells_bb.v"

// Unused outputs are left open on purpose
lint_off -rule PINCONNECTEMPTY

// Handshake toggles, synchronizer stages and start-up sequencers take their
// value at configuration and are assigned in a process by design.
lint_off -rule PROCASSINIT -file "*rtl/common/sync_bit.sv"
lint_off -rule PROCASSINIT -file "*rtl/top/splitter_top.sv"
