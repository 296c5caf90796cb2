// ============================================================================
// capture.sv    Decoder input rings, trigger and readback
// ============================================================================

module capture
  import splitter_pkg::*;
(
  input  logic           clk,
  input  logic           rst,

  input  logic           frame_valid       [4],
  input  logic [31:0]    frame_column      [4],
  input  logic           frame_block_start [4],
  input  logic [9:0]     frame_tag         [4],

  input  logic [3:0]     dec_report,
  input  logic [3:0]     dec_hit,
  input  logic [9:0]     dec_tag           [4],
  input  logic [3:0]     dec_uncorrectable [4],
  input  extract_state_t extract_state,

  // Only the fields of CAPTURE_CONTROL and CAPTURE_ADDRESS are taken.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]    write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic           control_write,
  input  logic           address_write,
  input  logic           data_read,
  output logic [31:0]    control,
  output logic [12:0]    address,
  output logic [31:0]    data,
  output logic [31:0]    trigger_record,
  output logic [31:0]    flags_record,
  output logic [31:0]    line_record,
  output logic [31:0]    picture_record,
  output logic [31:0]    affected_record,
  output logic [31:0]    next_record,
  output logic [11:0]    kept [4]
);

  // Blocks are ordered by {super-block count, block index} modulo 1024.
  function automatic logic newer(input logic [9:0] tag, input logic [9:0] reference);
    logic [9:0] distance;
    distance = {tag[7:0], tag[9:8]} - {reference[7:0], reference[9:8]};
    newer    = distance != 10'd0 && !distance[9];
  endfunction

  // ==========================================================================
  // Control and trigger
  // ==========================================================================

  logic        armed;
  logic        triggered;
  logic        on_uncorrectable;
  logic [10:0] post;
  logic        post_zero;
  logic        stopped [4];
  logic        done;
  logic        arm_now;
  logic        trigger_now;
  logic        trigger;
  logic        arm_pulse;
  logic        trigger_pulse;
  logic [1:0]  first_lane;
  logic        hardware;
  logic [9:0]  trigger_tag;
  logic        lanes_taken;

  assign arm_now     = control_write && write_data[0];
  assign trigger_now = control_write && write_data[3];

  always_comb begin
    first_lane = 2'd0;
    for (int l = LANES - 1; l >= 0; l--)
      if (dec_hit[l]) first_lane = 2'(l);
  end

  // An arm in the cycle of a trigger wins, and the trigger is not taken.
  assign done        = stopped[0] && stopped[1] && stopped[2] && stopped[3] && lanes_taken;
  assign hardware    = on_uncorrectable && dec_hit != 4'd0;
  assign trigger     = armed && !arm_now && (hardware || trigger_now);
  assign trigger_tag = dec_tag[first_lane];
  assign control     = {5'd0, post, 11'd0, done, 1'b0, on_uncorrectable, triggered, armed};

  // The rings act on arm and trigger one cycle later, on column data delayed
  // by one cycle more, so every ring sees them on the same column.
  always_ff @(posedge clk)
    if (rst) begin
      arm_pulse     <= 1'b0;
      trigger_pulse <= 1'b0;
    end else begin
      arm_pulse     <= arm_now;
      trigger_pulse <= trigger;
    end

  logic       record_hardware;
  logic       record_now;
  logic [9:0] record_tag;

  always_ff @(posedge clk)
    if (rst) begin
      armed            <= 1'b0;
      triggered        <= 1'b0;
      on_uncorrectable <= 1'b1;
      post             <= 11'd512;
      post_zero        <= 1'b0;
      record_hardware  <= 1'b0;
      record_now       <= 1'b0;
      record_tag       <= '0;
    end else begin
      if (control_write) begin
        on_uncorrectable <= write_data[2];
        post             <= write_data[26:16];
        post_zero        <= write_data[26:16] == 11'd0;
      end

      if (arm_now) begin
        armed           <= 1'b1;
        triggered       <= 1'b0;
        record_hardware <= 1'b0;
        record_now      <= 1'b0;
        record_tag      <= '0;
      end else if (trigger) begin
        armed           <= 1'b0;
        triggered       <= 1'b1;
        record_hardware <= hardware;
        record_now      <= trigger_now;
        record_tag      <= hardware ? trigger_tag : 10'd0;
      end
    end

  // ==========================================================================
  // Lane reports of the triggering block
  // ==========================================================================

  // Each lane keeps its last three block reports and looks the triggering
  // block up in them one cycle after the trigger, which covers a lane up to
  // two blocks ahead of the triggering lane. A lane behind it is taken when
  // it reports the block, and given up when it reports a later one first,
  // which still lets DONE follow.
  logic       resolve;
  logic       recent_valid [4][3];
  logic [9:0] recent_tag   [4][3];
  logic [3:0] recent_flags [4][3];
  logic [3:0] lane_flags   [4];
  logic [3:0] lane_taken;
  logic [3:0] lane_pending;
  logic [3:0] lane_missed;

  always_ff @(posedge clk)
    if (rst) resolve <= 1'b0;
    else     resolve <= trigger && hardware;

  for (genvar l = 0; l < LANES; l++) begin : report
    logic [2:0] found;
    logic       reported;
    logic       passed;

    always_comb
      for (int r = 0; r < 3; r++)
        found[r] = recent_valid[l][r] && recent_tag[l][r] == record_tag;

    assign reported = dec_report[l] && dec_tag[l] == record_tag;
    assign passed   = dec_report[l] && newer(dec_tag[l], record_tag);

    always_ff @(posedge clk)
      if (rst) begin
        recent_valid[l][0] <= 1'b0;
        recent_valid[l][1] <= 1'b0;
        recent_valid[l][2] <= 1'b0;
      end else if (dec_report[l]) begin
        recent_valid[l][0] <= 1'b1;
        recent_tag[l][0]   <= dec_tag[l];
        recent_flags[l][0] <= dec_uncorrectable[l];
        for (int r = 1; r < 3; r++) begin
          recent_valid[l][r] <= recent_valid[l][r-1];
          recent_tag[l][r]   <= recent_tag[l][r-1];
          recent_flags[l][r] <= recent_flags[l][r-1];
        end
      end

    always_ff @(posedge clk)
      if (rst || arm_now) begin
        lane_flags[l]   <= '0;
        lane_taken[l]   <= 1'b0;
        lane_pending[l] <= 1'b0;
        lane_missed[l]  <= 1'b0;
      end else if (resolve) begin
        lane_taken[l]   <= found != 3'd0 || reported;
        lane_pending[l] <= found == 3'd0 && !reported && !passed;
        lane_missed[l]  <= found == 3'd0 && !reported && passed;
        lane_flags[l]   <= found[0] ? recent_flags[l][0] :
                           found[1] ? recent_flags[l][1] :
                           found[2] ? recent_flags[l][2] :
                           reported ? dec_uncorrectable[l] : 4'd0;
      end else if (lane_pending[l] && reported) begin
        lane_flags[l]   <= dec_uncorrectable[l];
        lane_taken[l]   <= 1'b1;
        lane_pending[l] <= 1'b0;
      end else if (lane_pending[l] && passed) begin
        lane_pending[l] <= 1'b0;
        lane_missed[l]  <= 1'b1;
      end
  end

  // ==========================================================================
  // Extractor state at the triggering block
  // ==========================================================================

  // The state is taken at the first block start of the extractor after the
  // trigger that carries the trigger's tag, or at any block start after
  // TRIGGER_NOW alone. The link down, or a later block, ends the wait.
  extract_state_t state;
  logic           state_wait;
  logic           state_any;
  logic           state_taken;
  logic           state_match;
  logic           next_wait;
  logic           next_taken;
  logic [7:0]     next_distance;
  logic [7:0]     distance_now;

  always_ff @(posedge clk)
    state <= extract_state;

  assign state_match  = state.block_start && (state_any || state.block_tag == record_tag);
  assign distance_now = next_distance == 8'd255 ? 8'd255 : next_distance + 8'd1;

  always_ff @(posedge clk)
    if (rst || arm_now) begin
      state_wait      <= 1'b0;
      state_any       <= 1'b0;
      state_taken     <= 1'b0;
      next_wait       <= 1'b0;
      next_taken      <= 1'b0;
      next_distance   <= '0;
      line_record     <= '0;
      picture_record  <= '0;
      affected_record <= '0;
      next_record     <= '0;
    end else begin
      // No wait runs while the capture is armed, so a trigger never meets one.
      if (trigger) begin
        state_wait <= 1'b1;
        state_any  <= !hardware;
      end

      if (state_wait) begin
        if (!state.link_up || (state.block_start && !state_any && newer(state.block_tag, record_tag)))
          state_wait <= 1'b0;
        else if (state_match) begin
          state_wait      <= 1'b0;
          state_taken     <= 1'b1;
          next_wait       <= 1'b1;
          line_record     <= {5'd0, state.line_known, state.newest_ln, state.newest_lc};
          picture_record  <= {2'd0, state.blanked, state.queuing, state.total, state.previous_slices,
                              state.slices, state.pic};
          affected_record <= {9'd0, state.affected_valid, state.affected_pic, state.affected_lc};
        end
      end

      if (next_wait) begin
        if (!state.link_up)
          next_wait <= 1'b0;
        else if (state.block_start) begin
          next_distance <= distance_now;
          if (state.line_start) begin
            next_wait   <= 1'b0;
            next_taken  <= 1'b1;
            next_record <= {8'd0, distance_now, state.inferred, state.picture_start, state.start_lc};
          end
        end
      end
    end

  // ==========================================================================
  // Records
  // ==========================================================================

  logic [3:0] bad_lanes;
  logic [1:0] lowest_lane;

  always_comb begin
    lowest_lane = 2'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      bad_lanes[l] = lane_taken[l] && lane_flags[l] != 4'd0;
      if (bad_lanes[l]) lowest_lane = 2'(l);
    end
  end

  always_ff @(posedge clk)
    if (rst) begin
      lanes_taken    <= 1'b0;
      trigger_record <= '0;
      flags_record   <= '0;
    end else begin
      lanes_taken    <= triggered && (!record_hardware || (lane_taken | lane_missed) == 4'hF);
      trigger_record <= {4'd0, next_taken, state_taken, lanes_taken, picture_record[11:8], record_now,
                         bad_lanes, lane_flags[lowest_lane], lowest_lane, record_tag};
      flags_record   <= {12'd0, lane_taken, lane_flags[3], lane_flags[2], lane_flags[1], lane_flags[0]};
    end

  // ==========================================================================
  // Rings
  // ==========================================================================

  // A ring counts its own entries after the trigger, the one written in the
  // trigger cycle included, and stops after the POST-th.
  localparam int BANKS     = 4;
  localparam int BANK_BITS = 9;

  logic [10:0] write_pointer [4];
  logic [10:0] read_pointer;
  logic [1:0]  read_lane;
  logic [10:0] read_entry;
  logic        read_pending [2];
  logic        tag_phase;
  logic [35:0] ring_word [4];
  logic [35:0] column_word [4];
  logic [3:0]  forward;
  logic [1:0]  forwarded;
  logic [35:0] forward_word;
  logic [3:0]  held_tag;

  assign read_lane  = address[12:11];
  assign read_entry = address[10:0];

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        column_valid [2];
    logic [35:0] column_entry [2];
    logic [10:0] pointer;
    logic [11:0] count;
    logic        stopping;
    logic        halted;
    logic [10:0] remaining;
    logic [10:0] remaining_now;
    logic        stopping_now;
    logic        write;
    logic        read_request;
    logic        read;
    logic        entry_match;
    logic [35:0] read_word;
    logic [35:0] read_held;

    always_ff @(posedge clk) begin
      column_valid[0] <= frame_valid[l] && !rst;
      column_valid[1] <= column_valid[0] && !rst;
      column_entry[0] <= {frame_tag[l][0], frame_tag[l][9:8], frame_block_start[l], frame_column[l]};
      column_entry[1] <= column_entry[0];
    end

    // A stopping ring halts in the cycle in which its count reaches zero, so
    // only the trigger cycle needs the count to decide the write.
    assign remaining_now = trigger_pulse ? post : remaining;
    assign stopping_now  = trigger_pulse || stopping;
    assign write         = column_valid[1] && (arm_pulse || (!halted && !(trigger_pulse && post_zero)));

    always_ff @(posedge clk)
      if (rst) begin
        pointer   <= '0;
        count     <= '0;
        stopping  <= 1'b0;
        halted    <= 1'b0;
        remaining <= '0;
      end else begin
        if (write)
          pointer <= pointer + 11'd1;

        if (arm_pulse) begin
          stopping <= 1'b0;
          halted   <= 1'b0;
          count    <= 12'(write);
        end else begin
          if (write && !count[11])
            count <= count + 12'd1;
          if (stopping_now) begin
            stopping  <= 1'b1;
            remaining <= remaining_now - 11'(write);
            if (remaining_now == '0 || (write && remaining_now == 11'd1))
              halted <= 1'b1;
          end
        end
      end

    assign write_pointer[l] = pointer;
    assign kept[l]          = count;
    assign stopped[l]       = halted;

    // A host read of the entry being written in the same cycle leaves the
    // banks alone and returns the word being written. The read address is
    // the write pointer of the cycle before plus the entry, so the two meet
    // only for entry 0 after a cycle without a write, or entry 1 after one
    // with a write.
    assign read_request = data_read && !tag_phase && read_lane == 2'(l);
    assign forward[l]   = read_request && write && entry_match;
    assign read         = read_request && !forward[l];

    always_ff @(posedge clk) begin
      entry_match <= read_lane == 2'(l) && read_entry == {10'd0, write};
      read_held   <= read_word;
    end

    assign ring_word[l]   = read_held;
    assign column_word[l] = column_entry[1];

    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic [BANK_BITS-1:0] entries [2048];

      always_ff @(posedge clk)
        if (write)
          entries[pointer] <= column_entry[1][b*BANK_BITS +: BANK_BITS];

      always_ff @(posedge clk)
        if (read)
          read_word[b*BANK_BITS +: BANK_BITS] <= entries[read_pointer];

      ram_check #(.ADDR_BITS(11), .NAME("capture ring")) check (
        .clk           (clk),
        .write         (write),
        .write_address (pointer),
        .read          (read),
        .read_address  (read_pointer)
      );
    end
  end

  // ==========================================================================
  // Readback
  // ==========================================================================

  // Entry 0 is the oldest kept, at the write pointer of the lane, which no
  // longer moves once the lane has stopped.
  always_ff @(posedge clk)
    read_pointer <= write_pointer[read_lane] + read_entry;

  always_ff @(posedge clk) begin
    forwarded <= {forwarded[0], forward != 4'd0};
    if (forward != 4'd0)
      forward_word <= column_word[read_lane];
  end

  always_ff @(posedge clk)
    if (rst) begin
      address         <= '0;
      tag_phase       <= 1'b0;
      read_pending[0] <= 1'b0;
      read_pending[1] <= 1'b0;
      data            <= '0;
      held_tag        <= '0;
    end else begin
      read_pending[0] <= data_read && !tag_phase;
      read_pending[1] <= read_pending[0];

      if (address_write) begin
        address   <= write_data[12:0];
        tag_phase <= 1'b0;
      end else if (data_read) begin
        tag_phase <= !tag_phase;
        if (tag_phase) begin
          data    <= {3'd0, address, 12'd0, held_tag};
          address <= address + 13'd1;
        end
      end

      if (read_pending[1]) begin
        data     <= forwarded[1] ? forward_word[31:0]  : ring_word[read_lane][31:0];
        held_tag <= forwarded[1] ? forward_word[35:32] : ring_word[read_lane][35:32];
      end
    end

endmodule
