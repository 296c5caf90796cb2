// ============================================================================
// tx_io.sv    Output link serializers, x2 gearing per pair
// ============================================================================

module tx_io (
  input  logic        eclk_tx,       // 280 MHz
  input  logic        tx_clk,        // 140 MHz, CLKDIVF of eclk_tx
  input  logic        gear_reset,    // from clock_gen, start-up sequence
  input  logic [31:0] link0_word,
  input  logic [31:0] link1_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        output_order,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  out0_d_p,
  output logic        out0_clk_p,
  output logic [7:0]  out1_d_p,
  output logic        out1_clk_p
);

  // ------------------------------------------------------------------ data pairs
  // D0 leaves first, so bit 4p+3 of a word goes to D0.

  for (genvar p = 0; p < 8; p++) begin : g_pair
    ODDRX2F link0_gearbox (
      .SCLK (tx_clk),
      .ECLK (eclk_tx),
      .RST  (gear_reset),
      .D0   (link0_word[4*p + 3]),
      .D1   (link0_word[4*p + 2]),
      .D2   (link0_word[4*p + 1]),
      .D3   (link0_word[4*p]),
      .Q    (out0_d_p[p])
    );

    ODDRX2F link1_gearbox (
      .SCLK (tx_clk),
      .ECLK (eclk_tx),
      .RST  (gear_reset),
      .D0   (link1_word[4*p + 3]),
      .D1   (link1_word[4*p + 2]),
      .D2   (link1_word[4*p + 1]),
      .D3   (link1_word[4*p]),
      .Q    (out1_d_p[p])
    );
  end

  // ------------------------------------------------------------------ clock pairs
  // Pattern 1010 gives a 280 MHz clock whose edges coincide with the data
  // transitions, through the same gearbox path as the data.

  ODDRX2F link0_clock (
    .SCLK (tx_clk),
    .ECLK (eclk_tx),
    .RST  (gear_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (out0_clk_p)
  );

  ODDRX2F link1_clock (
    .SCLK (tx_clk),
    .ECLK (eclk_tx),
    .RST  (gear_reset),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (out1_clk_p)
  );

endmodule
