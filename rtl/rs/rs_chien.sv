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
  localparam logic [15:0][7:0] LAMBDA_STEP = gf_alpha_powers(0);
  localparam logic [15:0][7:0] OMEGA_STEP  = gf_alpha_powers(16);

  // ==========================================================================
  // Term registers
  // ==========================================================================

  logic [8:0][7:0] lambda_term;
  logic [7:0][7:0] omega_term;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 9; i++)
      lambda_term[i] <= gf_mul(load ? lambda[i] : lambda_term[i], LAMBDA_STEP[i]);
    for (int i = 0; i < 8; i++)
      omega_term[i] <= gf_mul(load ? omega[i] : omega_term[i], OMEGA_STEP[i]);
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

  logic       root_found, root_delayed;
  logic [7:0] numerator_delayed, denominator_inverse, quotient;

  always_ff @(posedge clk) begin
    root_found          <= even_sum == odd_sum;
    denominator_inverse <= gf_inv(odd_sum);
    numerator_delayed   <= numerator;

    root_delayed        <= root_found;
    quotient            <= gf_mul(numerator_delayed, denominator_inverse);

    root                <= root_delayed;
    value               <= root_delayed ? quotient : 8'h00;
  end

endmodule
