// ============================================================================
// io_trial_top.sv    I/O ring trial with stand-in core logic
// ============================================================================

module io_trial_top (
  input  logic        fclk_p,
  input  logic [15:0] lane_p,
  output logic [7:0]  out0_d_p,
  output logic        out0_clk_p,
  output logic [7:0]  out1_d_p,
  output logic        out1_clk_p,
  input  logic        ref_clk,
  input  logic        board_rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output tri          spi_miso,
  output logic        host_irq_n,
  output logic        link_up,
  output logic        blank_active,
  output logic        picture_sync
);

  // ------------------------------------------------------------------ clocks

  logic dec_clk;
  logic ctl_clk;
  logic eclk_tx;
  logic tx_clk;
  logic rx_clk;
  logic pll_dec_lock;
  logic pll_tx_lock;
  logic tx_gear_reset;
  logic tx_clk_ready;
  logic tx_clk_stop;

  clock_gen clocks (
    .ref_clk       (ref_clk),
    .tx_clk_stop   (tx_clk_stop),
    .dec_clk       (dec_clk),
    .ctl_clk       (ctl_clk),
    .eclk_tx       (eclk_tx),
    .tx_clk        (tx_clk),
    .pll_dec_lock  (pll_dec_lock),
    .pll_tx_lock   (pll_tx_lock),
    .tx_gear_reset (tx_gear_reset),
    .tx_clk_ready  (tx_clk_ready)
  );

  // ------------------------------------------------------------------ ctl reset

  logic ctl_reset;

  reset_sync ctl_reset_sync (
    .clk     (ctl_clk),
    .rst_in  (!board_rst_n || !pll_dec_lock),
    .rst_out (ctl_reset)
  );

  // ------------------------------------------------------------------ SPI stand-in
  // A 128-bit shift register, of which the control word takes the low 117 bits
  // when CS_N rises.

  logic         sck_synced;
  logic         cs_n_synced;
  logic         mosi_synced;
  logic         sck_last;
  logic         cs_n_last;
  logic [127:0] spi_shift;
  logic [116:0] control;
  logic         miso_bit;

  sync_bit #(.INIT(1'b0)) sck_sync  (.clk(ctl_clk), .d(spi_sck),  .q(sck_synced));
  sync_bit #(.INIT(1'b1)) cs_n_sync (.clk(ctl_clk), .d(spi_cs_n), .q(cs_n_synced));
  sync_bit #(.INIT(1'b0)) mosi_sync (.clk(ctl_clk), .d(spi_mosi), .q(mosi_synced));

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      sck_last  <= 1'b0;
      cs_n_last <= 1'b1;
      spi_shift <= '0;
      control   <= '0;
      miso_bit  <= 1'b0;
    end else begin
      sck_last  <= sck_synced;
      cs_n_last <= cs_n_synced;

      if (!cs_n_synced && sck_synced && !sck_last)
        spi_shift <= {spi_shift[126:0], mosi_synced};

      if (!cs_n_synced && !sck_synced && sck_last)
        miso_bit <= spi_shift[127];

      if (cs_n_synced && !cs_n_last)
        control <= spi_shift[116:0];
    end
  end

  assign spi_miso = spi_cs_n ? 1'bz : miso_bit;

  assign tx_clk_stop = control[113];

  // ------------------------------------------------------------------ rx start-up stand-in

  logic       rx_eclk_stop;
  logic       rx_gear_reset;
  logic [5:0] rx_start_count;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset || control[114]) begin
      rx_start_count <= '0;
      rx_eclk_stop   <= 1'b0;
      rx_gear_reset  <= 1'b1;
    end else begin
      if (rx_start_count != 6'd63)
        rx_start_count <= rx_start_count + 6'd1;
      rx_eclk_stop  <= (rx_start_count >= 6'd32) && (rx_start_count < 6'd48);
      rx_gear_reset <= (rx_start_count < 6'd40);
    end
  end

  // ------------------------------------------------------------------ receive

  logic [63:0]      rx_bits;
  logic [15:0][6:0] delay_tap;
  logic [15:0]      delay_settled;
  logic [111:0]     tap_staged;
  logic             delay_reset;

  rx_io receive (
    .fclk_p        (fclk_p),
    .lane_p        (lane_p),
    .eclk_stop     (rx_eclk_stop),
    .gear_reset    (rx_gear_reset),
    .rx_clk        (rx_clk),
    .rx_bits       (rx_bits),
    .delay_reset   (delay_reset),
    .delay_tap     (delay_tap),
    .delay_settled (delay_settled)
  );

  // Stand-in crossing from ctl to rx. The product uses the register bridge.
  always_ff @(posedge rx_clk) begin
    tap_staged  <= control[111:0];
    delay_tap   <= tap_staged;
    delay_reset <= control[112];
  end

  logic [31:0] rx_fold;
  logic        rx_all_settled;

  always_ff @(posedge rx_clk) begin
    rx_fold        <= rx_bits[31:0] ^ rx_bits[63:32];
    rx_all_settled <= &delay_settled;
  end

  // ------------------------------------------------------------------ dec stand-in

  logic [31:0] dec_fold;
  logic [31:0] dec_staged;

  always_ff @(posedge dec_clk) begin
    dec_staged <= rx_fold;
    dec_fold   <= dec_staged ^ {dec_staged[15:0], dec_staged[31:16]};
  end

  // ------------------------------------------------------------------ transmit

  // Two tx stages, because the stand-in path crosses the whole die
  logic [31:0] tx_staged;
  logic [31:0] tx_carried;
  logic [31:0] link0_word;
  logic [31:0] link1_word;
  logic [15:0] tx_count;

  always_ff @(posedge tx_clk) begin
    tx_staged  <= dec_fold;
    tx_carried <= tx_staged;
    tx_count   <= tx_count + 16'd1;
    link0_word <= tx_carried;
    link1_word <= tx_carried ^ {tx_count, tx_count};
  end

  tx_io transmit (
    .eclk_tx    (eclk_tx),
    .tx_clk     (tx_clk),
    .gear_reset (tx_gear_reset),
    .link0_word (link0_word),
    .link1_word (link1_word),
    .output_order (1'b0),
    .out0_d_p   (out0_d_p),
    .out0_clk_p (out0_clk_p),
    .out1_d_p   (out1_d_p),
    .out1_clk_p (out1_clk_p)
  );

  // ------------------------------------------------------------------ sideband
  // picture_sync marks one tx cycle in 65536, stretched to 16 cycles.

  logic [3:0] sync_stretch;
  logic       sync_out;

  always_ff @(posedge tx_clk) begin
    if (tx_count == 16'd0)
      sync_stretch <= 4'd15;
    else if (sync_stretch != 4'd0)
      sync_stretch <= sync_stretch - 4'd1;
    sync_out <= (tx_count == 16'd0) || (sync_stretch != 4'd0);
  end

  logic settled_synced;
  logic irq_out;
  logic link_out;
  logic blank_out;

  sync_bit settled_sync (.clk(ctl_clk), .d(rx_all_settled), .q(settled_synced));

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      irq_out   <= 1'b0;
      link_out  <= 1'b0;
      blank_out <= 1'b0;
    end else begin
      irq_out   <= control[115] && !settled_synced;
      link_out  <= settled_synced && tx_clk_ready && pll_tx_lock;
      blank_out <= control[116] || !tx_clk_ready;
    end
  end

  assign host_irq_n   = !irq_out;
  assign link_up      = link_out;
  assign blank_active = blank_out;
  assign picture_sync = sync_out;

endmodule
