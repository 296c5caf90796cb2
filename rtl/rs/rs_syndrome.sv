// ============================================================================
// rs_syndrome.sv    Syndrome bank for one codeword
// ============================================================================

module rs_syndrome
  import rs_gf_pkg::*;
(
  input  logic             clk,
  input  logic             clear,
  input  logic             enable,
  input  logic [7:0]       symbol,
  output logic [15:0][7:0] syndrome_next
);

  localparam logic [127:0] ROOT = gf_alpha_powers(0);

  logic [15:0][7:0] syndrome;

  always_comb
    for (int i = 0; i < 16; i++)
      syndrome_next[i] = gf_mul(syndrome[i], ROOT[8*i +: 8]) ^ symbol;

  // Cleared on the last column of a block, so the final value is only
  // available on syndrome_next in that cycle.
  always_ff @(posedge clk)
    if (clear)
      syndrome <= '0;
    else if (enable)
      syndrome <= syndrome_next;

endmodule
