// ============================================================================
// link_monitor.sv    Link state, flush and lane error runs
// ============================================================================

module link_monitor (
  input  logic       clk,
  input  logic       rst,

  input  logic       force_down,
  input  logic [3:0] lanes_locked,
  input  logic [3:0] frame_error,
  input  logic [3:0] block_end,
  input  logic [3:0] uncorrectable [4],
  input  logic       matched,

  output logic       flush,
  output logic       link_up,
  output logic       down_uncorrectable,
  output logic       down_unlocked
);

  localparam int         RUN_LIMIT   = 16;
  localparam logic [3:0] FLUSH_HOLD  = 4'd8;

  typedef enum logic [1:0] {
    LINK_DOWN,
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
  // State
  // ==========================================================================

  logic [3:0]  hold;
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

  always_comb begin
    state_next = state;
    case (state)
      LINK_DOWN:  if (hold == FLUSH_HOLD && !force_down) state_next = LINK_ALIGN;
      LINK_ALIGN: if (go_down)                           state_next = LINK_DOWN;
                  else if (matched && all_locked)        state_next = LINK_UP;
      default:    if (go_down)                           state_next = LINK_DOWN;
    endcase
  end

  always_ff @(posedge clk)
    if (rst) begin
      state              <= LINK_DOWN;
      hold               <= '0;
      locked_seen        <= 1'b0;
      flush              <= 1'b1;
      link_up            <= 1'b0;
      down_uncorrectable <= 1'b0;
      down_unlocked      <= 1'b0;
    end else begin
      state              <= state_next;
      flush              <= state_next == LINK_DOWN;
      link_up            <= state_next == LINK_UP;
      down_unlocked      <= state == LINK_UP && lost_alignment;
      down_uncorrectable <= state == LINK_UP && too_many_errors;

      if (state != LINK_DOWN)
        hold <= '0;
      else if (hold != FLUSH_HOLD)
        hold <= hold + 4'd1;

      if (state_next == LINK_DOWN)
        locked_seen <= 1'b0;
      else if (all_locked)
        locked_seen <= 1'b1;
    end

endmodule
