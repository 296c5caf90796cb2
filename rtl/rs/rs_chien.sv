// ============================================================================
// rs_chien.sv    Chien search and Forney evaluator for one codeword
// ============================================================================

module rs_chien
  import rs_gf_pkg::*;
(
  input  logic            clk,
  input  logic            load,
  input  logic [8:0][7:0] lambda,
  input  logic [7:0][7:0] omega,
  output logic            root,
  output logic [7:0]      value
);

  // Symbol j is tested at x = alpha^(j+1). The evaluator from the solver is
  // the upper part of lambda * S, so the Forney numerator is
  // x^16 * omega(x) and the denominator is the odd part of lambda(x).
  localparam logic [127:0] LAMBDA_STEP = gf_alpha_powers(0);
  localparam logic [127:0] OMEGA_STEP  = gf_alpha_powers(16);

  // ==========================================================================
  // Term registers
  // ==========================================================================

  // Loading through the step multiplier leaves the terms of symbol 0 in the
  // registers one cycle after load.

  logic [8:0][7:0] lambda_term;
  logic [7:0][7:0] omega_term;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++)
      lambda_term[i] <= gf_mul(load ? lambda[i] : lambda_term[i], LAMBDA_STEP[8*i +: 8]);
    for (int i = 0; i < 8; i++)
      omega_term[i] <= gf_mul(load ? omega[i] : omega_term[i], OMEGA_STEP[8*i +: 8]);
  end

  // ==========================================================================
  // Sums
  // ==========================================================================

  logic [7:0] even_sum, odd_sum, numerator;

  always_ff @(posedge clk) begin
    even_sum  <= lambda_term[0] ^ lambda_term[2] ^ lambda_term[4] ^ lambda_term[6] ^ lambda_term[8];
    odd_sum   <= lambda_term[1] ^ lambda_term[3] ^ lambda_term[5] ^ lambda_term[7];
    numerator <= omega_term[0] ^ omega_term[1] ^ omega_term[2] ^ omega_term[3]
               ^ omega_term[4] ^ omega_term[5] ^ omega_term[6] ^ omega_term[7];
  end

  // ==========================================================================
  // Root test and division
  // ==========================================================================

  logic        root_found, root_inverted, root_product;
  logic [11:0] denominator_norm;
  logic [7:0]  numerator_norm, numerator_inverted, denominator_inverse, quotient;

  always_ff @(posedge clk) begin
    root_found          <= even_sum == odd_sum;
    denominator_norm    <= gf_inv_norm(odd_sum);
    numerator_norm      <= numerator;

    root_inverted       <= root_found;
    denominator_inverse <= gf_inv_finish(denominator_norm);
    numerator_inverted  <= numerator_norm;

    root_product        <= root_inverted;
    quotient            <= gf_mul(numerator_inverted, denominator_inverse);

    root                <= root_product;
    value               <= root_product ? quotient : 8'h00;
  end

endmodule
