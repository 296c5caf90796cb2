// ============================================================================
// rx_io.sv    Forwarded-clock receiver, x2 gearing per pair
// ============================================================================

module rx_io (
  input  logic             fclk_p,          // 280 MHz, PCLKT6_0
  input  logic [15:0]      lane_p,          // pair 4*lane+pair
  input  logic             eclk_stop,       // asynchronous, start-up sequence
  input  logic             gear_reset,      // asynchronous, start-up sequence
  output logic             rx_clk,          // 140 MHz
  output logic [63:0]      rx_bits,         // rx_bits[4*i] earliest of pair i
  input  logic             delay_reset,     // rx_clk, every tap to TAP_MIDDLE
  input  logic [15:0][6:0] delay_tap,       // rx_clk, requested tap per pair
  output logic [15:0]      delay_settled    // rx_clk, tap reached
);

  // ------------------------------------------------------------------ edge clock and divider

  logic eclk_rx;

  ECLKSYNCB rx_eclk_sync (
    .ECLKI (fclk_p),
    .STOP  (eclk_stop),
    .ECLKO (eclk_rx)
  );

  CLKDIVF #(
    .DIV ("2.0"),
    .GSR ("DISABLED")
  ) rx_divider (
    .CLKI    (eclk_rx),
    .RST     (gear_reset),
    .ALIGNWD (1'b0),
    .CDIVX   (rx_clk)
  );

  // ------------------------------------------------------------------ tap stepping
  // DELAYF moves one tap per MOVE pulse. A shared four-cycle phase sets
  // DIRECTION one cycle before MOVE rises and holds it until MOVE has fallen.
  // DIRECTION high is taken to decrease the delay. A step is taken only if
  // the request still lies in the latched direction, so a request changed
  // between the two phases can not wrap the tap count.
  //
  // The line is loaded at its middle and stepped from there, so a DELAYF
  // that works the other way round still covers its whole range. It stops
  // at tap 127 on the way to the reset request 0, and from then on a
  // requested tap t gives tap 127 - t.

  localparam logic [6:0] TAP_MIDDLE = 7'd64;

  logic [1:0]       step_phase;
  logic [15:0]      delay_load_n;
  logic [15:0]      delay_move;
  logic [15:0]      delay_direction;
  logic [15:0][6:0] tap_now;

  always_ff @(posedge rx_clk)
    if (delay_reset) step_phase <= '0;
    else             step_phase <= step_phase + 2'd1;

  // The compares are registered every cycle. tap_now changes only in phase 1,
  // so the registered results are current again by phase 0 of the next step.
  logic [15:0] tap_lower, tap_higher;

  for (genvar i = 0; i < 16; i++) begin : g_step
    always_ff @(posedge rx_clk) begin
      tap_lower[i]  <= delay_tap[i] < tap_now[i];
      tap_higher[i] <= delay_tap[i] > tap_now[i];
    end

    always_ff @(posedge rx_clk) begin
      if (delay_reset) begin
        delay_load_n[i]    <= 1'b0;
        delay_move[i]      <= 1'b0;
        delay_direction[i] <= 1'b0;
        tap_now[i]         <= TAP_MIDDLE;
      end else begin
        delay_load_n[i] <= 1'b1;

        case (step_phase)
          2'd0: delay_direction[i] <= tap_lower[i];
          2'd1:
            if (delay_direction[i] ? tap_lower[i] : tap_higher[i]) begin
              delay_move[i] <= 1'b1;
              tap_now[i]    <= delay_direction[i] ? tap_now[i] - 7'd1 : tap_now[i] + 7'd1;
            end
          2'd2: delay_move[i] <= 1'b0;
          default: ;
        endcase
      end
    end

    assign delay_settled[i] = delay_load_n[i] && (delay_tap[i] == tap_now[i]) && !delay_move[i];
  end

  // ------------------------------------------------------------------ pairs

  for (genvar i = 0; i < 16; i++) begin : g_pair
    logic delayed;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (TAP_MIDDLE)
    ) pair_delay (
      .A         (lane_p[i]),
      .LOADN     (delay_load_n[i]),
      .MOVE      (delay_move[i]),
      .DIRECTION (delay_direction[i]),
      .Z         (delayed),
      .CFLAG     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F pair_gearbox (
      .D       (delayed),
      .SCLK    (rx_clk),
      .ECLK    (eclk_rx),
      .RST     (gear_reset),
      .ALIGNWD (1'b0),
      .Q0      (rx_bits[4*i]),
      .Q1      (rx_bits[4*i + 1]),
      .Q2      (rx_bits[4*i + 2]),
      .Q3      (rx_bits[4*i + 3])
    );
  end

endmodule
