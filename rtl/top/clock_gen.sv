// ============================================================================
// clock_gen.sv    Local PLLs and transmit edge clock
// ============================================================================

module clock_gen (
  input  logic ref_clk,         // 25 MHz
  input  logic tx_clk_stop,     // ctl_clk, holds the transmit clocks stopped
  output logic dec_clk,         // 75 MHz
  output logic ctl_clk,         // 50 MHz
  output logic eclk_tx,         // 280 MHz, banks 2 and 3
  output logic tx_clk,          // 140 MHz
  output logic pll_dec_lock,
  output logic pll_tx_lock,
  output logic tx_gear_reset,   // to every ODDRX2F of the outputs
  output logic tx_clk_ready     // ctl_clk
);

  // ------------------------------------------------------------------ PLL B
  // VCO 600 MHz: 25 x 3 x 8

  logic pll_dec_feedback;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (3),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (4),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (12),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP"),
    .PLLRST_ENA       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .INT_LOCK_STICKY  ("DISABLED")
  ) pll_dec (
    .CLKI         (ref_clk),
    .CLKFB        (pll_dec_feedback),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_dec_feedback),
    .CLKOS        (ctl_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_dec_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign dec_clk = pll_dec_feedback;

  // ------------------------------------------------------------------ PLL A
  // VCO 560 MHz: 25 / 5 x 56 x 2

  logic pll_tx_clock;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV         (5),
    .CLKFB_DIV        (56),
    .CLKOP_DIV        (2),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP"),
    .PLLRST_ENA       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .INT_LOCK_STICKY  ("DISABLED")
  ) pll_tx (
    .CLKI         (ref_clk),
    .CLKFB        (pll_tx_clock),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_tx_clock),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_tx_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // ------------------------------------------------------------------ edge clock and divider
  // One ECLKSYNCB drives the edge clocks of both banks 2 and 3.

  logic eclk_stop;

  ECLKSYNCB tx_eclk_sync (
    .ECLKI (pll_tx_clock),
    .STOP  (eclk_stop),
    .ECLKO (eclk_tx)
  );

  CLKDIVF #(
    .DIV ("2.0"),
    .GSR ("DISABLED")
  ) tx_divider (
    .CLKI    (eclk_tx),
    .RST     (tx_gear_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (tx_clk)
  );

  // ------------------------------------------------------------------ start-up sequence
  // The divider and the ODDRX2F gearboxes leave reset while the edge clock is
  // stopped, so every gearbox starts in phase with tx_clk. The sequence runs
  // on ctl_clk because tx_clk is not running during it. Its registers rely on
  // power-up values, because it must run before any domain reset exists.

  typedef enum logic [1:0] {
    HOLD    = 2'd0,
    STOP    = 2'd1,
    RELEASE = 2'd2,
    RUN     = 2'd3
  } start_state_t;

  /* verilator lint_off PROCASSINIT */
  localparam int HOLD_CYCLES = 64;
  localparam int STEP_CYCLES = 8;

  logic         tx_lock_synced;
  logic         stop_synced;
  start_state_t start_state = HOLD;
  logic [6:0]   start_count = '0;

  sync_bit lock_sync (.clk(ctl_clk), .d(pll_tx_lock), .q(tx_lock_synced));
  sync_bit stop_sync (.clk(ctl_clk), .d(tx_clk_stop), .q(stop_synced));

  always_ff @(posedge ctl_clk) begin
    start_count <= start_count + 7'd1;

    case (start_state)
      HOLD:
        if (start_count == 7'(HOLD_CYCLES - 1)) begin
          start_state <= STOP;
          start_count <= '0;
        end
      STOP:
        if (start_count == 7'(STEP_CYCLES - 1)) begin
          start_state <= RELEASE;
          start_count <= '0;
        end
      RELEASE:
        if (start_count == 7'(STEP_CYCLES - 1)) begin
          start_state <= RUN;
          start_count <= '0;
        end
      RUN:
        start_count <= '0;
    endcase

    if (!tx_lock_synced || stop_synced) begin
      start_state <= HOLD;
      start_count <= '0;
    end
  end

  // Registered decode keeps the stop and reset lines free of glitches
  logic stop_q  = 1'b0;
  logic reset_q = 1'b1;
  logic ready_q = 1'b0;

  always_ff @(posedge ctl_clk) begin
    stop_q  <= (start_state == STOP) || (start_state == RELEASE);
    reset_q <= (start_state == HOLD) || (start_state == STOP);
    ready_q <= (start_state == RUN);
  end

  /* verilator lint_on PROCASSINIT */

  assign eclk_stop     = stop_q;
  assign tx_gear_reset = reset_q;
  assign tx_clk_ready  = ready_q;

endmodule
