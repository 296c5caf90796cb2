// ============================================================================
// supervisor.sv    Clock monitor, domain resets and link events
// ============================================================================

// Flops without a reset take their configuration value from the declaration.
/* verilator lint_off PROCASSINIT */

module supervisor
  import host_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // clock and reset sources
  input  logic                board_rst_n,
  input  logic                pll_dec_lock,
  input  logic                pll_tx_lock,
  input  logic                tx_clock_ready,
  input  logic                fclk_toggle,

  // host control, CONTROL[3:0]
  input  logic [3:0]          control,

  // domain status
  input  logic [DOMAINS-1:0]  domain_in_reset,
  input  logic [3:0]          lanes_locked,
  input  logic                link_up,
  input  logic                blank_active,
  input  logic                uncorrectable_toggle,

  // resets
  output logic                rx_reset_request,
  output logic                dec_reset_request,
  output logic                tx_reset_request,
  output logic                link_force_down,
  output logic                rx_link_down,
  output logic                rx_eclk_stop,
  output logic                rx_gear_reset,

  // register view
  output logic [DOMAINS-1:0]  domain_unavailable,
  output logic [31:0]         status_word,
  output logic [EVENTS-2:0]   link_events,
  output logic                link_down
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic               board_rst_n_synced;
  logic               dec_lock_synced;
  logic               tx_lock_synced;
  logic               fclk_level;
  logic [DOMAINS-1:0] in_reset_synced;
  logic [3:0]         lanes_synced;
  logic               link_up_synced;
  logic               blank_synced;
  logic               uncorrectable_level;

  sync_bit board_sync         (.clk(clk), .d(board_rst_n),          .q(board_rst_n_synced));
  sync_bit dec_lock_sync      (.clk(clk), .d(pll_dec_lock),         .q(dec_lock_synced));
  sync_bit tx_lock_sync       (.clk(clk), .d(pll_tx_lock),          .q(tx_lock_synced));
  sync_bit fclk_sync          (.clk(clk), .d(fclk_toggle),          .q(fclk_level));
  sync_bit link_sync          (.clk(clk), .d(link_up),              .q(link_up_synced));
  sync_bit blank_sync         (.clk(clk), .d(blank_active),         .q(blank_synced));
  sync_bit uncorrectable_sync (.clk(clk), .d(uncorrectable_toggle), .q(uncorrectable_level));

  for (genvar d = 0; d < DOMAINS; d++) begin : g_in_reset
    sync_bit #(.INIT(1'b1)) in_reset_sync (.clk(clk), .d(domain_in_reset[d]), .q(in_reset_synced[d]));
  end

  for (genvar l = 0; l < 4; l++) begin : g_lanes
    sync_bit lane_sync (.clk(clk), .d(lanes_locked[l]), .q(lanes_synced[l]));
  end

  // ==========================================================================
  // Forwarded clock monitor
  // ==========================================================================
  // The toggle changes every 8 rx cycles (57 ns), about every third ctl cycle.

  localparam int ABSENT_CYCLES  = 100;  // 2 us without an edge
  localparam int STEADY_GAP     = 8;
  localparam int PRESENT_CYCLES = 50;   // 1 us of steady edges

  logic       fclk_last = 1'b0;
  logic [6:0] edge_gap  = 7'h7F;
  logic [5:0] steady    = '0;
  logic       fclk_present;
  logic       fclk_steady;

  always_ff @(posedge clk) begin
    fclk_last <= fclk_level;

    if (fclk_level != fclk_last)
      edge_gap <= '0;
    else if (edge_gap != 7'h7F)
      edge_gap <= edge_gap + 7'd1;

    if (edge_gap >= 7'(STEADY_GAP))
      steady <= '0;
    else if (steady != 6'(PRESENT_CYCLES))
      steady <= steady + 6'd1;
  end

  assign fclk_present = (edge_gap < 7'(ABSENT_CYCLES));
  assign fclk_steady  = (steady == 6'(PRESENT_CYCLES));

  // ==========================================================================
  // Receive clock start-up
  // ==========================================================================
  // rx_clk is the CLKDIVF output, so it stops while the divider is held in
  // reset and a toggle taken from it can only be seen with the divider
  // running. The sequence therefore releases the divider on trial (WATCH),
  // and after 1 us of steady edges restarts it once more with the edge clock
  // stopped, so the divider and every IDDRX2F leave reset in phase.

  typedef enum logic [2:0] {
    HOLD    = 3'd0,
    STOP    = 3'd1,
    RELEASE = 3'd2,
    WATCH   = 3'd3,
    RUN     = 3'd4
  } start_state_t;

  localparam int HOLD_CYCLES  = 64;
  localparam int STEP_CYCLES  = 8;
  localparam int WATCH_CYCLES = 127;

  start_state_t start_state = HOLD;
  logic [6:0]   start_count = '0;
  logic         proven      = 1'b0;
  logic         stop_q      = 1'b0;
  logic         gear_q      = 1'b1;

  always_ff @(posedge clk) begin
    start_count <= start_count + 7'd1;

    unique case (start_state)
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
          start_state <= WATCH;
          start_count <= '0;
          if (proven)
            start_state <= RUN;
        end
      WATCH:
        if (fclk_steady) begin
          start_state <= STOP;
          start_count <= '0;
          proven      <= 1'b1;
        end else if (start_count == 7'(WATCH_CYCLES - 1)) begin
          start_state <= HOLD;
          start_count <= '0;
        end
      RUN: begin
        start_count <= '0;
        if (!fclk_present) begin
          start_state <= HOLD;
          proven      <= 1'b0;
        end
      end
      default: begin
        start_state <= HOLD;
        start_count <= '0;
      end
    endcase

    if (!board_rst_n_synced) begin
      start_state <= HOLD;
      start_count <= '0;
      proven      <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    stop_q <= (start_state == STOP) || (start_state == RELEASE);
    gear_q <= (start_state == HOLD) || (start_state == STOP);
  end

  assign rx_eclk_stop  = stop_q;
  assign rx_gear_reset = gear_q;

  // ==========================================================================
  // Domain reset requests
  // ==========================================================================
  // Board reset and PLL lock loss set a request asynchronously, so it is
  // asserted without ctl_clk. The synchronized copy of the same source keeps
  // the flop's input high when the asynchronous set is released, so the
  // release never meets a changing input. Each request is held for 16 ctl
  // cycles after its last cause, at least 24 dec or 44 rx and tx cycles.

  localparam int RELEASE_CYCLES = 16;

  logic [DOMAINS-1:0] force_reset;
  logic [DOMAINS-1:0] reset_cause;
  logic [DOMAINS-1:0] reset_request;
  logic [DOMAINS-1:0] clock_absent;

  assign force_reset[DOMAIN_RX]  = !board_rst_n;
  assign force_reset[DOMAIN_DEC] = !board_rst_n || !pll_dec_lock;
  assign force_reset[DOMAIN_TX]  = !board_rst_n || !pll_tx_lock;

  assign clock_absent[DOMAIN_RX]  = (start_state != RUN);
  assign clock_absent[DOMAIN_DEC] = !dec_lock_synced;
  assign clock_absent[DOMAIN_TX]  = !tx_lock_synced || !tx_clock_ready;

  assign reset_cause = {DOMAINS{!board_rst_n_synced}} | clock_absent | control[DOMAINS-1:0];

  for (genvar d = 0; d < DOMAINS; d++) begin : g_reset
    logic       request    = 1'b1;
    logic [3:0] hold_count = 4'(RELEASE_CYCLES - 1);

    always_ff @(posedge clk or posedge force_reset[d])
      if (force_reset[d]) begin
        request    <= 1'b1;
        hold_count <= 4'(RELEASE_CYCLES - 1);
      end else if (reset_cause[d]) begin
        request    <= 1'b1;
        hold_count <= 4'(RELEASE_CYCLES - 1);
      end else if (hold_count != '0) begin
        hold_count <= hold_count - 4'd1;
      end else begin
        request <= 1'b0;
      end

    assign reset_request[d] = request;
  end

  assign rx_reset_request  = reset_request[DOMAIN_RX];
  assign dec_reset_request = reset_request[DOMAIN_DEC];
  assign tx_reset_request  = reset_request[DOMAIN_TX];

  // A domain counts as in reset from its request until its own reset has been
  // seen released, so an access right after the release reaches live logic.
  logic [DOMAINS-1:0] in_reset;

  assign in_reset           = reset_request | in_reset_synced;
  assign domain_unavailable = in_reset | clock_absent;

  // ------------------------------------------------------------------ link force-down

  // The rx-side sources are kept apart from the host's link reset, because
  // playback masks the first and never the second.
  logic force_down_q   = 1'b1;
  logic rx_link_down_q = 1'b1;

  always_ff @(posedge clk) begin
    force_down_q   <= control[3] || reset_request[DOMAIN_TX];
    rx_link_down_q <= !fclk_present || reset_request[DOMAIN_RX];
  end

  assign link_force_down = force_down_q;
  assign rx_link_down    = rx_link_down_q;

  // ==========================================================================
  // Status and events
  // ==========================================================================

  // The lane flags count as unlocked for as long as rx is in reset. The
  // receivers are reset synchronously, so while the forwarded clock is absent
  // they hold their last lock state until the start-up sequence runs rx_clk.
  logic [3:0] lanes_live;

  assign lanes_live = in_reset[DOMAIN_RX] ? 4'b0000 : lanes_synced;

  always_comb begin
    status_word        = '0;
    status_word[0]     = fclk_present;
    status_word[1]     = dec_lock_synced;
    status_word[2]     = tx_lock_synced;
    status_word[5:3]   = in_reset;
    status_word[6]     = link_up_synced;
    status_word[11:8]  = lanes_live;
    status_word[12]    = blank_synced;
  end

  // Edge registers run through a ctl reset, so its release raises no event.
  logic               present_last       = 1'b0;
  logic [3:0]         lanes_last         = '0;
  logic               uncorrectable_last = 1'b0;
  logic [DOMAINS-1:0] request_last       = '1;
  logic               link_last          = 1'b0;

  always_ff @(posedge clk) begin
    present_last       <= fclk_present;
    lanes_last         <= lanes_live;
    uncorrectable_last <= uncorrectable_level;
    request_last       <= reset_request;
    link_last          <= link_up_synced;
  end

  always_ff @(posedge clk)
    if (rst) begin
      link_events <= '0;
      link_down   <= 1'b0;
    end else begin
      link_events[EVENT_CLOCK_LOST]    <= present_last && !fclk_present;
      link_events[EVENT_LANE_UNLOCKED] <= |(lanes_last & ~lanes_live);
      link_events[EVENT_UNCORRECTABLE] <= uncorrectable_level != uncorrectable_last;
      link_events[EVENT_DOMAIN_RESET]  <= |(reset_request & ~request_last);
      link_events[EVENT_LINK_UP]       <= link_up_synced && !link_last;
      link_down                        <= link_last && !link_up_synced;
    end

endmodule
