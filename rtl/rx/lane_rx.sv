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

  output logic        column_write,
  output logic [35:0] column_entry,
  output logic        locked,
  output logic [1:0]  bit_offset,
  output logic        word_phase,
  output logic [3:0]  miss_count,
  output logic        unlock_event,
  output logic        sync_miss_event
);

  localparam logic [10:0] LAST_POSITION = 11'(SB_RX_CYCLES - 1);
  localparam logic [22:0] LANE_SEED     = SCRAMBLER_SEED ^ (23'(LANE) << 20);

  // ------------------------------------------------------------------ bit alignment
  // Offset o takes the first o bits of each pair's nibble from the end of the
  // previous cycle. Let window[j] be pair p's bits in time order, j = 0..3 from
  // the previous cycle (bits[4p+j] then) and j = 4..7 from this one. Word bit
  // 4p+3 is the first bit on the wire, so word bit 4p+3-i = window[4-o+i].

  logic [15:0]      previous_bits;
  logic [3:0][15:0] aligned_next;
  logic [3:0][15:0] aligned;
  logic [3:0][15:0] aligned_last;

  always_comb
    for (int o = 0; o < 4; o++)
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < 4; i++)
          if (i >= o) aligned_next[o][4*p + 3 - i] = bits[4*p + i - o];
          else        aligned_next[o][4*p + 3 - i] = previous_bits[4*p + 4 - o + i];

  always_ff @(posedge clk) begin
    previous_bits <= bits;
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
  logic at_header;
  logic lock_now;
  logic header_match;
  logic check_due;
  logic unlock_now;
  logic cycle_parity;

  assign at_header    = (position == '0);
  assign lock_now     = !locked && candidate && at_header && exact_match[bit_offset];
  assign check_due    = locked && (position == 11'd2);
  assign unlock_now   = check_due && !header_match && (miss_count == 4'd3);

  always_ff @(posedge clk)
    if (rst) begin
      cycle_parity    <= 1'b0;
      position        <= '0;
      candidate       <= 1'b0;
      locked          <= 1'b0;
      bit_offset      <= '0;
      word_phase      <= 1'b0;
      miss_count      <= '0;
      unlock_event    <= 1'b0;
      sync_miss_event <= 1'b0;
    end else begin
      cycle_parity    <= !cycle_parity;
      position        <= (position == LAST_POSITION) ? '0 : position + 11'd1;
      unlock_event    <= 1'b0;
      sync_miss_event <= 1'b0;

      if (lock_now) begin
        locked     <= 1'b1;
        miss_count <= '0;
      end else if (!locked && exact_match != '0) begin
        candidate  <= 1'b1;
        bit_offset <= matched_offset;
        word_phase <= !cycle_parity;
        position   <= 11'd1;
      end else if (!locked && at_header) begin
        candidate  <= 1'b0;
      end

      if (check_due) begin
        if (header_match) begin
          miss_count <= '0;
        end else begin
          sync_miss_event <= 1'b1;
          miss_count      <= miss_count + 4'd1;
        end
      end

      if (unlock_now) begin
        locked       <= 1'b0;
        candidate    <= 1'b0;
        unlock_event <= 1'b1;
      end
    end

  // ------------------------------------------------------------------ sync check while locked
  // The tolerant compare starts from the aligned words one cycle ahead of
  // selected and is pipelined up to position 2. Only the miss count waits for
  // it, never the block boundary.

  logic [31:0]     sync_difference;
  logic [3:0][3:0] byte_ones;
  logic [5:0]      total_ones;

  assign total_ones = 6'(byte_ones[0]) + 6'(byte_ones[1]) + 6'(byte_ones[2]) + 6'(byte_ones[3]);

  always_ff @(posedge clk) begin
    sync_difference <= {aligned[bit_offset], aligned_last[bit_offset]} ^ SYNC_PATTERN;
    for (int k = 0; k < 4; k++)
      byte_ones[k] <= 4'($countones(sync_difference[8*k +: 8]));
    header_match <= (total_ones <= 6'd4);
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
    if (position == 11'd2)
      scramble_state <= LANE_SEED;
    else
      scramble_state <= {scramble_state[6:0], scramble_fresh};

    if (!locked || position == (LAST_POSITION - 11'd1))
      scramble_on <= 1'b0;
    else if (position == 11'd2)
      scramble_on <= 1'b1;
  end

  // ------------------------------------------------------------------ column assembly
  // On an unlock one entry with the lock flag clear replaces header column 1,
  // because the far side learns of the unlock only through the FIFO.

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
