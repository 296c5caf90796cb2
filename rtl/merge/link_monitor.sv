// ============================================================================
// link_monitor.sv    Link state, flush, hold-off and lane error runs
// ============================================================================

module link_monitor (
  input  logic       clk,
  input  logic       rst,

  input  logic       force_down,
  input  logic       stream_break,
  input  logic [3:0] lanes_locked,
  input  logic [3:0] frame_error,
  input  logic [3:0] block_end,
  input  logic [3:0] uncorrectable [4],
  input  logic       matched,

  output logic       decoder_flush,
  output logic       merge_flush,
  output logic       link_up,
  output logic       up_next,
  output logic       holdoff_running,
  output logic       down_uncorrectable,
  output logic       down_unlocked
);

  localparam int          RUN_LIMIT   = 16;
  localparam logic [3:0]  FLUSH_HOLD  = 4'd8;
  localparam logic [13:0] HOLDOFF     = 14'd10240;

  typedef enum logic [1:0] {
    LINK_DOWN,
    LINK_HOLDOFF,
    LINK_ALIGN,
    LINK_UP
  } link_state_t;

  link_state_t state;

  // ==========================================================================
  // Uncorrectable runs
  // ==========================================================================

  // Runs are counted in codeword order, so one block can both end a run that
  // started in earlier blocks and open a new one at its top codewords.
  logic [4:0] run [4];
  logic [3:0] run_trip;

  function automatic logic [2:0] leading_run(input logic [3:0] flags);
    leading_run = 3'd0;
    for (int k = 0; k < 4; k++)
      if (flags[k] && leading_run == 3'(k))
        leading_run = 3'(k + 1);
  endfunction

  function automatic logic [2:0] trailing_run(input logic [3:0] flags);
    trailing_run = 3'd0;
    for (int k = 3; k >= 0; k--)
      if (flags[k] && trailing_run == 3'(3 - k))
        trailing_run = 3'(4 - k);
  endfunction

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      run_trip[l] <= !rst && state != LINK_DOWN && block_end[l] &&
                     ({1'b0, run[l]} + {3'b000, leading_run(uncorrectable[l])} >= 6'(RUN_LIMIT));

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst || state == LINK_DOWN)
        run[l] <= '0;
      else if (block_end[l]) begin
        if (uncorrectable[l] == 4'hF)
          run[l] <= (run[l] >= 5'(RUN_LIMIT - 4)) ? 5'(RUN_LIMIT) : run[l] + 5'd4;
        else
          run[l] <= {2'b00, trailing_run(uncorrectable[l])};
      end

  // ==========================================================================
  // Queue write hold-off
  // ==========================================================================

  // Lines queued before the link went down are read by tx for up to the
  // trail plus one line's send time, so after a drop nothing is queued again
  // until HOLDOFF cycles have passed. The flag keeps its value through a dec
  // reset, so a reset while the link was up, or during a hold-off, starts a
  // full hold-off when it ends. Only configuration clears it at power-up.
  /* verilator lint_off PROCASSINIT */
  logic        queued = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [13:0] holdoff_count;
  logic        holdoff_done;

  always_ff @(posedge clk)
    if (rst || up_next) begin
      holdoff_count <= '0;
      holdoff_done  <= 1'b0;
    end else if (!holdoff_done) begin
      holdoff_count <= holdoff_count + 14'd1;
      holdoff_done  <= holdoff_count == HOLDOFF - 14'd1;
    end

  always_ff @(posedge clk)
    if (!rst) begin
      if (up_next)
        queued <= 1'b1;
      else if (holdoff_done)
        queued <= 1'b0;
    end

  // ==========================================================================
  // State
  // ==========================================================================

  logic [3:0]  hold;
  logic        flush_again;
  logic        flush_done;
  logic        all_locked;
  logic        locked_seen;
  logic        lost_alignment;
  logic        too_many_errors;
  logic        go_down;
  link_state_t state_next;

  assign all_locked      = &lanes_locked;
  assign too_many_errors = |run_trip;

  // A lane that has not locked since the flush is awaited, but one that
  // drops out after every lane was locked forces another flush.
  assign lost_alignment  = |frame_error || (locked_seen && !all_locked);
  assign go_down         = force_down || lost_alignment || too_many_errors;

  // In LINK_DOWN, stream_break (rx side down outside playback, or a playback
  // switch) keeps the flush going, and a frame error after the flush starts
  // it again, because either can leave part of a cut block in a decoder.
  // Any other held cause leaves the decoders running on the live stream.
  assign flush_again = stream_break || (hold == FLUSH_HOLD && |frame_error);
  assign flush_done  = state == LINK_DOWN && hold == FLUSH_HOLD && !flush_again;

  always_comb begin
    state_next = state;
    case (state)
      LINK_DOWN:    if (hold == FLUSH_HOLD && !force_down) begin
                      if (queued && !holdoff_done)    state_next = LINK_HOLDOFF;
                      else                            state_next = LINK_ALIGN;
                    end
      LINK_HOLDOFF: if (go_down)                      state_next = LINK_DOWN;
                    else if (holdoff_done)            state_next = LINK_ALIGN;
      LINK_ALIGN:   if (go_down)                      state_next = LINK_DOWN;
                    else if (matched && all_locked)   state_next = LINK_UP;
      default:      if (go_down)                      state_next = LINK_DOWN;
    endcase
  end

  assign up_next = !go_down && (state == LINK_UP || (state == LINK_ALIGN && matched && all_locked));

  // A flush ends FLUSH_HOLD cycles after its last restart. Through the rest
  // of LINK_DOWN and the hold-off the decoders run on, so their counters, the
  // meters and the capture see every block, while the deskew buffers and the
  // extractor stay flushed.
  always_ff @(posedge clk)
    if (rst) begin
      state              <= LINK_DOWN;
      hold               <= '0;
      locked_seen        <= 1'b0;
      decoder_flush      <= 1'b1;
      merge_flush        <= 1'b1;
      link_up            <= 1'b0;
      holdoff_running    <= queued;
      down_uncorrectable <= 1'b0;
      down_unlocked      <= 1'b0;
    end else begin
      state              <= state_next;
      decoder_flush      <= state_next == LINK_DOWN && !flush_done;
      merge_flush        <= state_next == LINK_DOWN || state_next == LINK_HOLDOFF;
      link_up            <= up_next;
      holdoff_running    <= queued && !holdoff_done && !up_next;
      down_unlocked      <= state == LINK_UP && lost_alignment;
      down_uncorrectable <= state == LINK_UP && too_many_errors;

      if (state != LINK_DOWN || flush_again)
        hold <= '0;
      else if (hold != FLUSH_HOLD)
        hold <= hold + 4'd1;

      if (state_next == LINK_DOWN)
        locked_seen <= 1'b0;
      else if (all_locked)
        locked_seen <= 1'b1;
    end

endmodule
