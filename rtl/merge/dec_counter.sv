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
  if (STEP_BITS == 1) begin : single

    // A step of one only overflows from 0xFFFFFFFF, so holding the value is
    // the saturation and the flops' own enable and reset do the work.
    always_ff @(posedge clk)
      if (rst || clear)  value[31:1] <= '0;
      else if (!sum[32]) value[31:1] <= sum[31:1];

    always_ff @(posedge clk)
      if (rst)           value[0] <= 1'b0;
      else if (clear)    value[0] <= step[0];
      else if (!sum[32]) value[0] <= sum[0];

  end else begin : multiple

    always_ff @(posedge clk)
      if (rst)          value <= '0;
      else if (clear)   value <= 32'(step);
      else if (sum[32]) value <= '1;
      else              value <= sum[31:0];

  end

endmodule
