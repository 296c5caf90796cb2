// ============================================================================
// clock_toggle.sv    Divided toggle for the clock monitor
// ============================================================================

// Placed in the monitored domain. The output changes every eight cycles and is
// never reset, so the monitor sees edges whenever the clock runs. The counter
// takes its configuration value from the declaration.
/* verilator lint_off PROCASSINIT */

module clock_toggle (
  input  logic clk,
  output logic toggle
);

  logic [3:0] count = '0;

  always_ff @(posedge clk)
    count <= count + 4'd1;

  assign toggle = count[3];

endmodule
