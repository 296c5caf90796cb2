// ============================================================================
// reset_sync.sv    Asynchronous assert, synchronous release
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in,      // asynchronous, active high
  output logic rst_out
);

  (* async_reg = "true" *) logic [1:0] stages;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stages <= 2'b11;
    else        stages <= {stages[0], 1'b0};

  assign rst_out = stages[1];

endmodule
