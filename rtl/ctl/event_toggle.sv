// ============================================================================
// event_toggle.sv    Pulse to toggle for a clock crossing
// ============================================================================

// The level is never reset, so a reset of either domain neither creates nor
// replays an event. It takes its configuration value from the declaration.
/* verilator lint_off PROCASSINIT */

module event_toggle (
  input  logic clk,
  input  logic pulse,
  output logic toggle
);

  logic level = 1'b0;

  always_ff @(posedge clk)
    if (pulse)
      level <= !level;

  assign toggle = level;

endmodule
