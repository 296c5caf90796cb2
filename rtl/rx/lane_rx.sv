// ============================================================================
// lane_rx.sv    Lane alignment, header flywheel and descrambler
// ============================================================================

module lane_rx
  import splitter_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [15:0] bits,
  input  logic        hold,
  input  logic        input_order,

  output logic        column_write,
  output logic [35:0] column_entry,
  output logic        locked,
  output logic [1:0]  bit_offset,
  output logic        word_phase,
  output logic [3:0]  miss_count,
  output logic        unlock_event,
  output logic        sync_miss_event,
  output logic [3:0]  pair_miss_event
);

  localparam logic [10:0] LAST_POSITION = 11'(SB_RX_CYCLES - 1);
  localparam logic [22:0] LANE_SEED     = SCRAMBLER_SEED ^ (23'(LANE) << 20);

  // ------------------------------------------------------------------ input order
  // With the order reversed, Q3 of each pair's gearbox holds the earliest
  // bit, so every nibble is turned round before the alignment.

  logic        order_setting;
  logic        order_change;
  logic [15:0] ordered_bits;

  // Every lane keeps its own copy of the setting beside its receiver. Left
  // alone, synthesis merges the four lanes' copies into one flip-flop that
  // reaches across the receivers into each lane's alignment and lock logic.
  (* keep *) always_ff @(posedge clk) begin
    order_setting <= input_order;
    order_change  <= input_order != order_setting;
  end

  always_comb
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 4; j++)
        ordered_bits[4*p + j] = order_setting ? bits[4*p + 3 - j] : bits[4*p + j];

  // ------------------------------------------------------------------ bit alignment
  // Offset o takes the first o bits of each pair's nibble from the end of the
  // previous cycle. Let window[j] be pair p's bits in time order, j = 0..3
  // from the previous cycle (ordered_bits[4p+j] then) and j = 4..7 from this
  // one. Word bit 4p+3 is the first bit on the wire, so word bit 4p+3-i =
  // window[4-o+i]. Window bit 0 is never used, so only the last three bits of
  // a cycle are kept.

  logic [3:0][2:0]  previous_bits;
  logic [3:0][15:0] aligned_next;
  logic [3:0][15:0] aligned;
  logic [3:0][15:0] aligned_last;

  for (genvar o = 0; o < 4; o++) begin : g_offset
    for (genvar p = 0; p < 4; p++) begin : g_pair
      for (genvar i = 0; i < 4; i++) begin : g_bit
        if (i >= o) begin : g_this
          assign aligned_next[o][4*p + 3 - i] = ordered_bits[4*p + i - o];
        end else begin : g_previous
          assign aligned_next[o][4*p + 3 - i] = previous_bits[p][3 - o + i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++)
      previous_bits[p] <= ordered_bits[4*p + 1 +: 3];
    aligned       <= aligned_next;
    aligned_last  <= aligned;
  end

  // ------------------------------------------------------------------ sync search
  logic [3:0] exact_match;

  always_ff @(posedge clk)
    for (int o = 0; o < 4; o++)
      exact_match[o] <= ({aligned[o], aligned_last[o]} == SYNC_PATTERN);

  logic [1:0] matched_offset;

  always_comb begin
    matched_offset = 2'd0;
    for (int o = 3; o >= 0; o--)
      if (exact_match[o]) matched_offset = 2'(o);
  end

  // ------------------------------------------------------------------ selected lane word
  // selected holds word (position + 1) mod 2044 of the super-block, where
  // words 0 to 3 are the header and position 0 sees header column 0 complete.

  logic [15:0] selected;
  logic [15:0] first_half;
  logic [10:0] position;
  logic        candidate;

  always_ff @(posedge clk)
    selected <= aligned[bit_offset];

  // ------------------------------------------------------------------ flywheel
  // The position decodes are registered one cycle ahead, so every reload of
  // position 1 clears them as well.

  logic       at_header;
  logic       at_seed;
  logic       at_check;
  logic       at_block_end;
  logic       sync_seen;
  logic       lock_now;
  logic       header_match;
  logic [3:0] pair_miss;
  logic       check_due;
  logic       unlock_now;
  logic       unlock_armed;
  logic       cycle_parity;
  logic       hold_setting;

  assign sync_seen  = !locked && (exact_match != '0);
  assign lock_now   = !locked && candidate && at_header && exact_match[bit_offset] && !order_change;
  assign check_due  = locked && at_check;
  assign unlock_now = (check_due && !header_match && unlock_armed) || (locked && order_change);

  // The miss count goes on past three while held, so any count from three up
  // arms the unlock, and the next miss after HOLD is cleared unlocks. The
  // flag lags the count by a cycle, which is harmless because the count
  // changes only at a check and the next check is a super-block later.
  always_ff @(posedge clk) begin
    hold_setting <= hold;
    unlock_armed <= (miss_count >= 4'd3) && !hold_setting;
  end

  always_ff @(posedge clk)
    if (rst) begin
      cycle_parity    <= 1'b0;
      position        <= '0;
      at_header       <= 1'b0;
      at_seed         <= 1'b0;
      at_check        <= 1'b0;
      at_block_end    <= 1'b0;
      candidate       <= 1'b0;
      locked          <= 1'b0;
      bit_offset      <= '0;
      word_phase      <= 1'b0;
      miss_count      <= '0;
      unlock_event    <= 1'b0;
      sync_miss_event <= 1'b0;
      pair_miss_event <= '0;
    end else begin
      cycle_parity    <= !cycle_parity;
      position        <= (position == LAST_POSITION) ? '0 : position + 11'd1;
      at_header       <= (position == LAST_POSITION);
      at_seed         <= (position == 11'd1);
      at_check        <= (position == 11'd2);
      at_block_end    <= (position == LAST_POSITION - 11'd2);
      unlock_event    <= 1'b0;
      sync_miss_event <= 1'b0;
      pair_miss_event <= check_due ? pair_miss : 4'b0000;

      // A lock also moves from position 0 to 1, so the reload needs no lock term
      if (sync_seen) begin
        position     <= 11'd1;
        at_header    <= 1'b0;
        at_seed      <= 1'b0;
        at_check     <= 1'b0;
        at_block_end <= 1'b0;
      end

      if (lock_now) begin
        locked     <= 1'b1;
        miss_count <= '0;
      end else if (sync_seen) begin
        // phase counted from reset, of the cycle completing a first half
        candidate  <= 1'b1;
        bit_offset <= matched_offset;
        word_phase <= !cycle_parity;
      end else if (!locked && at_header) begin
        candidate  <= 1'b0;
      end

      if (check_due) begin
        if (header_match) begin
          miss_count <= '0;
        end else begin
          sync_miss_event <= 1'b1;
          if (miss_count != 4'hF)
            miss_count <= miss_count + 4'd1;
        end
      end

      // A candidate position found in the old order is dropped as well
      if (order_change)
        candidate <= 1'b0;

      if (unlock_now) begin
        locked       <= 1'b0;
        candidate    <= 1'b0;
        unlock_event <= 1'b1;
      end
    end

  // ------------------------------------------------------------------ sync check while locked
  // The tolerant compare starts from the aligned words one cycle ahead of
  // selected and is pipelined up to position 3. Only the miss count waits for
  // it, never the block boundary.

  // Ones are summed bit by bit, because Icarus miscounts $countones of a
  // variable part-select.
  function automatic logic [3:0] ones(input logic [7:0] value);
    logic [3:0] sum;
    sum = '0;
    for (int b = 0; b < 8; b++)
      sum = sum + 4'(value[b]);
    return sum;
  endfunction

  logic [31:0]     sync_difference;
  logic [3:0][3:0] byte_ones;
  logic [1:0][4:0] pair_ones;

  always_ff @(posedge clk) begin
    sync_difference <= {aligned[bit_offset], aligned_last[bit_offset]} ^ SYNC_PATTERN;
    for (int k = 0; k < 4; k++)
      byte_ones[k] <= ones(sync_difference[8*k +: 8]);
    for (int k = 0; k < 2; k++)
      pair_ones[k] <= 5'(byte_ones[2*k]) + 5'(byte_ones[2*k + 1]);
    header_match <= (6'(pair_ones[0]) + 6'(pair_ones[1]) <= 6'd4);
  end

  // ------------------------------------------------------------------ pair misses
  // Pair p holds bits 4p+3:4p of both words of the pattern. Its flag runs
  // through as many stages as the tolerant compare, so both meet at the check.

  logic [3:0] pair_difference;
  logic [3:0] pair_difference_last;

  always_ff @(posedge clk)
    for (int p = 0; p < 4; p++) begin
      pair_difference[p]      <= |{sync_difference[16 + 4*p +: 4], sync_difference[4*p +: 4]};
      pair_difference_last[p] <= pair_difference[p];
      pair_miss[p]            <= pair_difference_last[p];
    end

  // ------------------------------------------------------------------ descrambler
  // Sixteen steps of x^23 + x^18 + 1 per cycle. Output bit i (i < 18) depends
  // only on the state at the start of the cycle, state[22-i] ^ state[17-i].

  logic [22:0] scramble_state;
  logic        scramble_on;
  logic [15:0] scramble_bits;
  logic [15:0] scramble_fresh;
  logic [15:0] scramble_mask;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      scramble_bits[i]       = scramble_state[22 - i] ^ scramble_state[17 - i];
      scramble_fresh[15 - i] = scramble_bits[i];
    end
    for (int i = 0; i < 8; i++) begin
      scramble_mask[7 - i]  = scramble_bits[i];
      scramble_mask[15 - i] = scramble_bits[8 + i];
    end
  end

  always_ff @(posedge clk) begin
    if (at_seed)
      scramble_state <= LANE_SEED;
    else
      scramble_state <= {scramble_state[6:0], scramble_fresh};

    if (!locked || at_block_end)
      scramble_on <= 1'b0;
    else if (at_seed)
      scramble_on <= 1'b1;
  end

  // ------------------------------------------------------------------ column assembly
  // An unlock writes one extra entry with the lock flag clear after header
  // column 1, because the far side learns of the unlock only through the FIFO.

  logic [15:0] descrambled;

  assign descrambled = selected ^ (scramble_on ? scramble_mask : 16'h0000);

  always_ff @(posedge clk)
    if (!locked || position[0])
      first_half <= descrambled;

  always_ff @(posedge clk)
    if (rst) begin
      column_write <= 1'b0;
      column_entry <= '0;
    end else begin
      column_write <= 1'b0;
      if (unlock_now) begin
        column_write <= 1'b1;
        column_entry <= '0;
      end else if (lock_now || (locked && !position[0])) begin
        column_write <= 1'b1;
        column_entry <= {2'b00, 1'b1, at_header, descrambled, first_half};
      end
    end

endmodule
