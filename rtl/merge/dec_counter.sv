// ============================================================================
// dec_counter.sv    Saturating 32-bit event counter
// ============================================================================

module dec_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          value
);

  logic [32:0] sum;

  assign sum = {1'b0, value} + 33'(step);

  // A clear in the same cycle as an increment keeps the increment.
  always_ff @(posedge clk)
    if (rst)        value <= '0;
    else if (clear) value <= 32'(step);
    else if (sum[32]) value <= '1;
    else            value <= sum[31:0];

endmodule
