// ============================================================================
// sync_bit.sv    Two-flop synchronizer for one level
// ============================================================================

module sync_bit #(
  parameter logic INIT = 1'b0
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [1:0] stages = {2{INIT}};

  always_ff @(posedge clk)
    stages <= {stages[0], d};

  assign q = stages[1];

endmodule
