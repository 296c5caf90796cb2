// ============================================================================
// rs_ribm.sv    Key-equation solver, riBM C-slowed over four codewords
// ============================================================================

module rs_ribm
  import rs_gf_pkg::*;
(
  input  logic                  clk,
  input  logic                  capture,
  input  logic                  load,
  input  logic [3:0][15:0][7:0] syndrome,
  output logic [8:0][7:0]       lambda,
  output logic [7:0][7:0]       omega,
  output logic signed [5:0]     k
);

  localparam int           T     = 8;
  localparam int           CELLS = 3 * T + 1;
  localparam logic [127:0] ALPHA = gf_alpha_powers(0);

  // ==========================================================================
  // Syndrome snapshot
  // ==========================================================================

  // Captured on the last column and shifted out one codeword per load cycle.
  logic [3:0][15:0][7:0] snapshot;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++)
      snapshot[c] <= capture ? syndrome[c] : snapshot[c + 1];
    snapshot[3] <= syndrome[3];
  end

  logic [CELLS-1:0][7:0] initial_state;

  always_comb begin
    initial_state            = '0;
    initial_state[15:0]      = snapshot[0];
    initial_state[CELLS - 1] = 8'h01;
  end

  // ==========================================================================
  // Loop stage 0: state
  // ==========================================================================

  // Each codeword holds one of the four loop stages, so an iteration takes
  // four cycles and a codeword loaded at cycle n is solved at cycle n + 64.

  logic [CELLS-1:0][7:0] s0_delta, s0_theta;
  logic [7:0]            s0_gamma;
  logic signed [5:0]     s0_k;

  // ==========================================================================
  // Loop stage 1: update decision, multiplier matrices
  // ==========================================================================

  logic                  s1_update;
  logic [CELLS-1:0][7:0] s1_delta_shifted, s1_theta;
  logic [7:0][7:0]       s1_gamma_matrix, s1_delta_matrix;
  logic [7:0]            s1_gamma;
  logic signed [5:0]     s1_k;

  logic update;
  assign update = (s0_delta[0] != 8'h00) && (s0_k >= 0);

  always_ff @(posedge clk) begin
    s1_update        <= update;
    s1_delta_shifted <= {8'h00, s0_delta[CELLS-1:1]};
    s1_theta         <= s0_theta;
    s1_gamma         <= update ? s0_delta[0] : s0_gamma;
    s1_k             <= update ? -s0_k - 6'sd1 : s0_k + 6'sd1;
    for (int b = 0; b < 8; b++) begin
      s1_gamma_matrix[b] <= gf_mul(s0_gamma, ALPHA[8*b +: 8]);
      s1_delta_matrix[b] <= gf_mul(s0_delta[0], ALPHA[8*b +: 8]);
    end
  end

  // ==========================================================================
  // Loop stage 2: products, split in two halves
  // ==========================================================================

  // gamma * delta[i+1] + delta[0] * theta[i] as a sum of the shared operand
  // rows selected by the bits of the other operand.
  logic [CELLS-1:0][7:0] s2_low, s2_high, s2_theta;
  logic [7:0]            s2_gamma;
  logic signed [5:0]     s2_k;

  for (genvar i = 0; i < CELLS; i++) begin : element
    logic [7:0] low, high;

    always_comb begin
      low  = '0;
      high = '0;
      for (int b = 0; b < 4; b++) begin
        if (s1_delta_shifted[i][b])     low  ^= s1_gamma_matrix[b];
        if (s1_theta[i][b])             low  ^= s1_delta_matrix[b];
        if (s1_delta_shifted[i][b + 4]) high ^= s1_gamma_matrix[b + 4];
        if (s1_theta[i][b + 4])         high ^= s1_delta_matrix[b + 4];
      end
    end

    always_ff @(posedge clk) begin
      s2_low[i]   <= low;
      s2_high[i]  <= high;
      s2_theta[i] <= s1_update ? s1_delta_shifted[i] : s1_theta[i];
    end
  end

  always_ff @(posedge clk) begin
    s2_gamma <= s1_gamma;
    s2_k     <= s1_k;
  end

  // ==========================================================================
  // Loop stage 3: delay, fourth codeword slot
  // ==========================================================================

  logic [CELLS-1:0][7:0] s3_low, s3_high, s3_theta;
  logic [7:0]            s3_gamma;
  logic signed [5:0]     s3_k;

  always_ff @(posedge clk) begin
    s3_low   <= s2_low;
    s3_high  <= s2_high;
    s3_theta <= s2_theta;
    s3_gamma <= s2_gamma;
    s3_k     <= s2_k;
  end

  // ==========================================================================
  // Loop closure and load
  // ==========================================================================

  always_ff @(posedge clk)
    if (load) begin
      s0_delta <= initial_state;
      s0_theta <= initial_state;
      s0_gamma <= 8'h01;
      s0_k     <= '0;
    end else begin
      s0_delta <= s3_low ^ s3_high;
      s0_theta <= s3_theta;
      s0_gamma <= s3_gamma;
      s0_k     <= s3_k;
    end

  // Evaluator below the locator, as the riBM leaves them after 2t iterations
  assign omega  = s0_delta[T-1:0];
  assign lambda = s0_delta[2*T:T];
  assign k      = s0_k;

endmodule
