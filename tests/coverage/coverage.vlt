`verilator_config
// ============================================================================
// coverage.vlt    Line coverage limited to the RTL
// ============================================================================

// Primitive models and testbench
coverage_off -file "*/sim/ecp5/*"
coverage_off -file "*/tests/*"
