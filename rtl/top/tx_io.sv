// ============================================================================
// tx_io.sv    Output link serializers, x2 gearing per pair
// ============================================================================

module tx_io (
  input  logic        eclk_tx,       // 280 MHz
  input  logic        tx_clk,        // 140 MHz, CLKDIVF of eclk_tx
  input  logic        gear_reset,    // from clock_gen, start-up sequence
  input  logic [31:0] link0_word,
  input  logic [31:0] link1_word,
  input  logic        output_order,  // tx_clk, 1 puts bit 4p+3 on D3
  output logic [7:0]  out0_d_p,
  output logic        out0_clk_p,
  output logic [7:0]  out1_d_p,
  output logic        out1_clk_p
);

  // ------------------------------------------------------------------ output order
  // The order is registered here, by the pairs, and selects the gearbox
  // inputs without a further register, so the words keep their latency.

  /* verilator lint_off PROCASSINIT */
  logic order_reversed = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge tx_clk)
    order_reversed <= output_order;

  // ------------------------------------------------------------------ data pairs
  // D0 is taken to leave first, so bit 4p+3 of a word goes to D0, or to D3
  // with the order reversed. The index of link0_d and link1_d is that of D.

  for (genvar p = 0; p < 8; p++) begin : g_pair
    logic [3:0] link0_d;
    logic [3:0] link1_d;

    assign link0_d = order_reversed ? link0_word[4*p +: 4]
                                    : {link0_word[4*p], link0_word[4*p + 1], link0_word[4*p + 2], link0_word[4*p + 3]};
    assign link1_d = order_reversed ? link1_word[4*p +: 4]
                                    : {link1_word[4*p], link1_word[4*p + 1], link1_word[4*p + 2], link1_word[4*p + 3]};

    ODDRX2F link0_gearbox (
      .SCLK (tx_clk),
      .ECLK (eclk_tx),
      .RST  (gear_reset),
      .D0   (link0_d[0]),
      .D1   (link0_d[1]),
      .D2   (link0_d[2]),
      .D3   (link0_d[3]),
      .Q    (out0_d_p[p])
    );

    ODDRX2F link1_gearbox (
      .SCLK (tx_clk),
      .ECLK (eclk_tx),
      .RST  (gear_reset),
      .D0   (link1_d[0]),
      .D1   (link1_d[1]),
      .D2   (link1_d[2]),
      .D3   (link1_d[3]),
      .Q    (out1_d_p[p])
    );
  end

  // ------------------------------------------------------------------ clock pairs
  // Pattern 1010 in sending order gives a 280 MHz clock whose edges coincide
  // with the data transitions, through the same gearbox path as the data.

  logic [3:0] clock_d;

  assign clock_d = order_reversed ? 4'b1010 : 4'b0101;

  ODDRX2F link0_clock (
    .SCLK (tx_clk),
    .ECLK (eclk_tx),
    .RST  (gear_reset),
    .D0   (clock_d[0]),
    .D1   (clock_d[1]),
    .D2   (clock_d[2]),
    .D3   (clock_d[3]),
    .Q    (out0_clk_p)
  );

  ODDRX2F link1_clock (
    .SCLK (tx_clk),
    .ECLK (eclk_tx),
    .RST  (gear_reset),
    .D0   (clock_d[0]),
    .D1   (clock_d[1]),
    .D2   (clock_d[2]),
    .D3   (clock_d[3]),
    .Q    (out1_clk_p)
  );

endmodule
