// ============================================================================
// merge_extract.sv    Lane merge, chunk extractor and link monitor
// ============================================================================

module merge_extract
  import splitter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              dec_valid         [4],
  input  logic [31:0]       dec_column        [4],
  input  logic [7:0]        dec_index         [4],
  input  logic [9:0]        dec_tag           [4],
  input  logic              dec_block_end     [4],
  input  logic [3:0]        dec_uncorrectable [4],
  input  logic [15:0]       dec_corrected     [4],
  input  logic              dec_frame_error   [4],

  input  logic              frame_valid       [4],
  input  logic              frame_block_start [4],
  input  logic [9:0]        frame_tag         [4],

  input  logic [3:0]        lanes_locked,
  input  logic              force_down,
  input  logic              stream_break,
  output logic              link_up,
  output logic              decoder_flush,
  output logic              holdoff_running,
  output logic              down_uncorrectable,
  output logic              down_unlocked,

  output logic              q_row_write       [2],
  output logic [11:0]       q_row_address     [2],
  output logic [127:0]      q_row_data        [2],
  output logic              q_desc_write      [2],
  output logic [4:0]        q_desc_slot       [2],
  output descriptor_t       q_desc_data       [2],
  output logic              q_tag_write       [2],
  output logic [2:0]        q_tag_index       [2],
  output ring_tag_t         q_tag_data        [2],

  output logic              event_write,
  output logic [24:0]       event_data,
  input  logic              event_full,

  output logic              lanes_matched,
  output logic              waiting_clean,
  output logic [7:0]        current_pic,
  output logic [13:0]       current_lc,
  output logic [3:0]        current_slices,
  output extract_state_t    extract_state,
  output logic [9:0]        deskew_level,
  output logic              count_picture,
  output logic              count_line,
  output logic              count_chunk,
  output logic              count_packet_error,
  output logic              count_bad_block,
  output logic [1:0]        count_blanked_picture,
  output logic [2:0]        lane_codewords    [4],
  output logic [5:0]        lane_corrected    [4],
  output logic [2:0]        lane_uncorrectable[4]
);

  // ==========================================================================
  // Decoder outputs
  // ==========================================================================

  // Registered on entry because the decoders sit at the left of the die.
  logic        in_valid         [4];
  logic [31:0] in_column        [4];
  logic [7:0]  in_index         [4];
  logic [9:0]  in_tag           [4];
  logic        in_block_end     [4];
  logic [3:0]  in_uncorrectable [4];
  logic [15:0] in_corrected     [4];
  logic [3:0]  in_frame_error;
  logic        flush;
  logic        merge_flush;
  logic        up_next;

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      in_column[l]        <= dec_column[l];
      in_index[l]         <= dec_index[l];
      in_tag[l]           <= dec_tag[l];
      in_uncorrectable[l] <= dec_uncorrectable[l];
      in_corrected[l]     <= dec_corrected[l];
    end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst || flush) begin
        in_valid[l]       <= 1'b0;
        in_block_end[l]   <= 1'b0;
        in_frame_error[l] <= 1'b0;
      end else begin
        in_valid[l]       <= dec_valid[l];
        in_block_end[l]   <= dec_valid[l] && dec_block_end[l];
        in_frame_error[l] <= dec_frame_error[l];
      end

  // ==========================================================================
  // Lane statistics
  // ==========================================================================

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst) begin
        lane_codewords[l]     <= '0;
        lane_corrected[l]     <= '0;
        lane_uncorrectable[l] <= '0;
      end else if (in_block_end[l]) begin
        lane_codewords[l]     <= 3'd4;
        lane_corrected[l]     <= {2'b00, in_corrected[l][3:0]}   + {2'b00, in_corrected[l][7:4]} +
                                 {2'b00, in_corrected[l][11:8]}  + {2'b00, in_corrected[l][15:12]};
        lane_uncorrectable[l] <= {2'b00, in_uncorrectable[l][0]} + {2'b00, in_uncorrectable[l][1]} +
                                 {2'b00, in_uncorrectable[l][2]} + {2'b00, in_uncorrectable[l][3]};
      end else begin
        lane_codewords[l]     <= '0;
        lane_corrected[l]     <= '0;
        lane_uncorrectable[l] <= '0;
      end

  // ==========================================================================
  // Link monitor
  // ==========================================================================

  logic       matched;
  logic [3:0] block_end_flags;

  always_comb
    for (int l = 0; l < 4; l++)
      block_end_flags[l] = in_block_end[l];

  link_monitor monitor (
    .clk                (clk),
    .rst                (rst),
    .force_down         (force_down),
    .stream_break       (stream_break),
    .lanes_locked       (lanes_locked),
    .frame_error        (in_frame_error),
    .block_end          (block_end_flags),
    .uncorrectable      (in_uncorrectable),
    .matched            (matched),
    .decoder_flush      (flush),
    .merge_flush        (merge_flush),
    .link_up            (link_up),
    .up_next            (up_next),
    .holdoff_running    (holdoff_running),
    .down_uncorrectable (down_uncorrectable),
    .down_unlocked      (down_unlocked)
  );

  assign decoder_flush = flush;

  // ==========================================================================
  // Fresh super-blocks
  // ==========================================================================

  // The decoders run on through a hold-off and still hold older blocks when
  // it ends. The deskew buffers therefore take blocks only from the newest of
  // the lanes' first super-blocks started after the merge flush, so the link
  // comes up at a super-block that began after the hold-off on every lane.
  logic       header_start [4];
  logic [7:0] header_count [4];
  logic [3:0] first_known;
  logic [7:0] first_count  [4];
  logic       start_known;
  logic [7:0] start_count;
  logic [3:0] admitted;
  logic       deskew_valid [4];

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++) begin
      header_start[l] <= frame_valid[l] && frame_block_start[l] && frame_tag[l][9:8] == 2'd0;
      header_count[l] <= frame_tag[l][7:0];
    end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst || merge_flush)
        first_known[l] <= 1'b0;
      else if (header_start[l] && !first_known[l]) begin
        first_known[l] <= 1'b1;
        first_count[l] <= header_count[l];
      end

  // The first counts differ by at most one unless a lane restarts, and a
  // lane that runs further ahead is matched by the block release.
  always_ff @(posedge clk)
    if (rst || merge_flush)
      start_known <= 1'b0;
    else if (first_known == 4'hF && !start_known) begin
      start_known <= 1'b1;
      start_count <= first_count[0] + 8'(first_count[1] == first_count[0] + 8'd1 ||
                                          first_count[2] == first_count[0] + 8'd1 ||
                                          first_count[3] == first_count[0] + 8'd1);
    end

  always_comb
    for (int l = 0; l < 4; l++)
      deskew_valid[l] = in_valid[l] &&
                        (admitted[l] || (start_known && in_index[l] == 8'd0 && in_tag[l][9:8] == 2'd0 &&
                                         8'(in_tag[l][7:0] - start_count) < 8'd128));

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst || merge_flush)
        admitted[l] <= 1'b0;
      else if (deskew_valid[l])
        admitted[l] <= 1'b1;

  // ==========================================================================
  // Deskew buffers
  // ==========================================================================

  logic        head_valid         [4];
  logic [9:0]  head_tag           [4];
  logic [3:0]  head_uncorrectable [4];
  logic [3:0]  head_pop;
  logic [3:0]  head_skip;
  logic        read_enable;
  logic [31:0] read_column        [4];
  logic [9:0]  level              [4];

  for (genvar l = 0; l < 4; l++) begin : lane
    deskew_lane buffer (
      .clk                (clk),
      .rst                (rst || merge_flush),
      .in_valid           (deskew_valid[l]),
      .in_column          (in_column[l]),
      .in_index           (in_index[l]),
      .in_tag             (in_tag[l]),
      .in_block_end       (in_block_end[l]),
      .in_uncorrectable   (in_uncorrectable[l]),
      .head_valid         (head_valid[l]),
      .head_tag           (head_tag[l]),
      .head_uncorrectable (head_uncorrectable[l]),
      .head_pop           (head_pop[l]),
      .head_skip          (head_skip[l]),
      .read_enable        (read_enable),
      .read_column        (read_column[l]),
      .level              (level[l])
    );
  end

  logic [9:0] level_pair [2];

  always_ff @(posedge clk)
    if (rst || merge_flush) begin
      level_pair[0]   <= 10'd0;
      level_pair[1]   <= 10'd0;
      deskew_level <= '0;
    end else begin
      level_pair[0] <= level[0] > level[1] ? level[0] : level[1];
      level_pair[1] <= level[2] > level[3] ? level[2] : level[3];
      deskew_level  <= level_pair[0] > level_pair[1] ? level_pair[0] : level_pair[1];
    end

  // ==========================================================================
  // Block release
  // ==========================================================================

  // Blocks are ordered by {super-block count, block index} modulo 1024. A
  // lane whose head block is older than another lane's head drops it. The
  // heads and their comparison are registered, so a decision waits two
  // cycles after the last one for the popped heads to come through.
  logic        heads_valid;
  logic [9:0]  sequence_number [4];
  logic [3:0]  head_flags      [4];
  logic [9:0]  head_block_tag;
  logic        compared_valid;
  logic [3:0]  older;
  logic [3:0]  compared_flags  [4];
  logic [9:0]  compared_block_tag;
  logic [1:0]  settle;
  logic        decide;
  logic        releasing;
  logic [7:0]  release_count;
  logic        missed;
  logic        release_bad;
  logic        release_missed;
  logic [3:0]  release_clean;
  logic [9:0]  release_block_tag;

  always_ff @(posedge clk) begin
    heads_valid      <= head_valid[0] && head_valid[1] && head_valid[2] && head_valid[3];
    head_block_tag   <= head_tag[0];
    for (int l = 0; l < 4; l++) begin
      sequence_number[l] <= {head_tag[l][7:0], head_tag[l][9:8]};
      head_flags[l]      <= head_uncorrectable[l];
    end
  end

  always_ff @(posedge clk) begin
    compared_valid       <= heads_valid;
    for (int l = 0; l < 4; l++)
      compared_flags[l]  <= head_flags[l];
    compared_block_tag   <= head_block_tag;
    for (int l = 0; l < 4; l++) begin
      logic newer_seen;
      newer_seen = 1'b0;
      for (int m = 0; m < 4; m++) begin
        logic [9:0] distance;
        distance = sequence_number[m] - sequence_number[l];
        if (distance != 10'd0 && !distance[9])
          newer_seen = 1'b1;
      end
      older[l] <= newer_seen;
    end
  end

  assign decide    = !releasing && settle == 2'd0 && compared_valid;
  assign matched   = decide && older == 4'd0;
  assign head_pop  = decide ? (older == 4'd0 ? 4'hF : older) : 4'h0;
  assign head_skip = decide ? older : 4'h0;

  always_ff @(posedge clk)
    if (rst || merge_flush) begin
      releasing     <= 1'b0;
      release_count <= '0;
      settle        <= '0;
      missed        <= 1'b0;
      lanes_matched <= 1'b0;
    end else begin
      if (decide)
        settle <= 2'd2;
      else if (settle != 2'd0)
        settle <= settle - 2'd1;

      if (releasing) begin
        release_count <= release_count + 8'd1;
        if (release_count == 8'(DATA_COLUMNS - 1))
          releasing <= 1'b0;
      end else if (decide) begin
        lanes_matched <= older == 4'd0;
        if (older == 4'd0) begin
          releasing     <= 1'b1;
          release_count <= '0;
          missed        <= 1'b0;
        end else
          missed        <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (matched) begin
      release_missed      <= missed && link_up;
      release_block_tag   <= compared_block_tag;
      release_bad         <= 1'b0;
      for (int l = 0; l < 4; l++) begin
        release_clean[l] <= compared_flags[l] == 4'd0;
        if (compared_flags[l] != 4'd0)
          release_bad <= 1'b1;
      end
    end

  assign read_enable = releasing;

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  logic         read_valid;
  logic [7:0]   read_index;
  logic         beat_valid;
  logic [127:0] beat;
  logic [7:0]   beat_index;
  logic         beat_bad;
  logic         beat_missed;
  logic [3:0]   beat_clean;
  logic [9:0]   beat_block_tag;

  always_ff @(posedge clk)
    if (rst || merge_flush) begin
      read_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_valid <= releasing && link_up;
      beat_valid <= read_valid && link_up;
    end

  always_ff @(posedge clk) begin
    read_index       <= release_count;
    beat             <= {read_column[3], read_column[2], read_column[1], read_column[0]};
    beat_index       <= read_index;
    beat_bad         <= release_bad;
    beat_missed      <= release_missed;
    beat_clean       <= release_clean;
    beat_block_tag   <= release_block_tag;
  end

  // ==========================================================================
  // Extractor
  // ==========================================================================

  chunk_extractor extractor (
    .clk                   (clk),
    .rst                   (rst || merge_flush),
    .write_enable          (up_next),
    .beat_valid            (beat_valid),
    .beat                  (beat),
    .beat_index            (beat_index),
    .block_bad             (beat_bad),
    .block_missed          (beat_missed),
    .lane_clean            (beat_clean),
    .block_tag             (beat_block_tag),
    .q_row_write           (q_row_write),
    .q_row_address         (q_row_address),
    .q_row_data            (q_row_data),
    .q_desc_write          (q_desc_write),
    .q_desc_slot           (q_desc_slot),
    .q_desc_data           (q_desc_data),
    .q_tag_write           (q_tag_write),
    .q_tag_index           (q_tag_index),
    .q_tag_data            (q_tag_data),
    .event_write           (event_write),
    .event_data            (event_data),
    .event_full            (event_full),
    .waiting_clean         (waiting_clean),
    .current_pic           (current_pic),
    .current_lc            (current_lc),
    .extract_state         (extract_state),
    .count_picture         (count_picture),
    .count_line            (count_line),
    .count_chunk           (count_chunk),
    .count_packet_error    (count_packet_error),
    .count_bad_block       (count_bad_block),
    .count_blanked_picture (count_blanked_picture)
  );

  assign current_slices = extract_state.slices;

endmodule
