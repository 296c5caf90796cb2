// ============================================================================
// splitter_top.sv    Video splitter top level
// ============================================================================

module splitter_top
  import splitter_pkg::*;
  import host_pkg::*;
#(
  parameter int TRAIL_OFFSET = TRAIL_CYCLES - 1749
) (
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic dec_clk, ctl_clk, eclk_tx, tx_clk, rx_clk;
  logic pll_dec_lock, pll_tx_lock, tx_gear_reset, tx_clk_ready;
  logic rx_eclk_stop, rx_gear_reset;

  clock_gen clocks (
    .ref_clk       (ref_clk),
    .tx_clk_stop   (1'b0),
    .dec_clk       (dec_clk),
    .ctl_clk       (ctl_clk),
    .eclk_tx       (eclk_tx),
    .tx_clk        (tx_clk),
    .pll_dec_lock  (pll_dec_lock),
    .pll_tx_lock   (pll_tx_lock),
    .tx_gear_reset (tx_gear_reset),
    .tx_clk_ready  (tx_clk_ready)
  );

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rx_reset_request, dec_reset_request, tx_reset_request, link_force_down, rx_link_down;
  logic rx_rst, dec_rst, tx_rst, ctl_rst;

  reset_sync ctl_reset (.clk(ctl_clk), .rst_in(!board_rst_n || !pll_dec_lock), .rst_out(ctl_rst));
  reset_sync rx_reset  (.clk(rx_clk),  .rst_in(rx_reset_request),  .rst_out(rx_rst));
  reset_sync dec_reset (.clk(dec_clk), .rst_in(dec_reset_request), .rst_out(dec_rst));
  reset_sync tx_reset  (.clk(tx_clk),  .rst_in(tx_reset_request),  .rst_out(tx_rst));

  // The tap stepper is cleared once after configuration only, so an rx reset
  // keeps the taps the host set.
  logic [3:0] rx_power_on = '1;

  always_ff @(posedge rx_clk)
    rx_power_on <= {rx_power_on[2:0], 1'b0};

  // ==========================================================================
  // rx domain
  // ==========================================================================

  logic [63:0]      rx_bits;
  logic [15:0][6:0] delay_tap;
  logic             input_order;

  rx_io receive (
    .fclk_p        (fclk_p),
    .lane_p        (lane_p),
    .eclk_stop     (rx_eclk_stop),
    .gear_reset    (rx_gear_reset),
    .rx_clk        (rx_clk),
    .rx_bits       (rx_bits),
    .delay_reset   (rx_power_on[3]),
    .delay_tap     (delay_tap),
    .delay_settled ()
  );

  logic [3:0]       lane_locked;
  logic [3:0][1:0]  lane_bit_offset;
  logic [3:0]       lane_word_phase;
  logic [3:0][3:0]  lane_miss_count;
  logic [3:0]       lane_unlock_event;
  logic [3:0]       lane_sync_miss_event;
  logic [3:0][3:0]  lane_pair_miss_event;
  logic [3:0]       lane_flywheel_hold;
  logic             rx_column_write [4];
  logic [35:0]      rx_column_entry [4];

  // ==========================================================================
  // dec domain signals
  // ==========================================================================

  logic        decoder_flush;
  logic        fifo_empty       [4];
  logic        fifo_read        [4];
  logic        fifo_valid       [4];
  logic [35:0] fifo_data        [4];
  logic        source_valid     [4];
  logic [35:0] source_data      [4];
  logic        playback_on, playback_valid, playback_force_down;
  logic [35:0] playback_entry   [4];
  logic [9:0]  fifo_level       [4];
  logic        frame_valid      [4];
  logic [31:0] frame_column     [4];
  logic        frame_block_start[4];
  logic [9:0]  frame_tag        [4];
  logic        frame_locked     [4];
  logic        header_error     [4];
  logic        dec_valid        [4];
  logic [31:0] dec_column       [4];
  logic [7:0]  dec_index        [4];
  logic [9:0]  dec_tag          [4];
  logic        dec_block_end    [4];
  logic [3:0]  dec_uncorrectable[4];
  logic [15:0] dec_corrected    [4];
  logic        dec_frame_error  [4];

  // ==========================================================================
  // Lane chains
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : lane
    lane_rx #(.LANE(l)) receiver (
      .clk             (rx_clk),
      .rst             (rx_rst),
      .bits            (rx_bits[16*l +: 16]),
      .hold            (lane_flywheel_hold[l]),
      .input_order     (input_order),
      .column_write    (rx_column_write[l]),
      .column_entry    (rx_column_entry[l]),
      .locked          (lane_locked[l]),
      .bit_offset      (lane_bit_offset[l]),
      .word_phase      (lane_word_phase[l]),
      .miss_count      (lane_miss_count[l]),
      .unlock_event    (lane_unlock_event[l]),
      .sync_miss_event (lane_sync_miss_event[l]),
      .pair_miss_event (lane_pair_miss_event[l])
    );

    async_fifo #(.WIDTH(36), .ADDR_BITS(9), .OUTPUT_REGISTER(1'b1)) crossing (
      .rst_any        (rx_rst || dec_rst),
      .write_clk      (rx_clk),
      .write_enable   (rx_column_write[l]),
      .write_data     (rx_column_entry[l]),
      .write_full     (),
      .write_in_reset (),
      .read_clk       (dec_clk),
      .read_enable    (fifo_read[l]),
      .read_data      (fifo_data[l]),
      .read_valid     (fifo_valid[l]),
      .read_empty     (fifo_empty[l]),
      .read_level     (fifo_level[l]),
      .read_in_reset  ()
    );

    playback_switch source (
      .clk            (dec_clk),
      .rst            (dec_rst),
      .playback_on    (playback_on),
      .playback_valid (playback_valid),
      .playback_entry (playback_entry[l]),
      .fifo_valid     (fifo_valid[l]),
      .fifo_data      (fifo_data[l]),
      .source_valid   (source_valid[l]),
      .source_data    (source_data[l])
    );

    deframer #(.LANE(l)) deframer (
      .clk          (dec_clk),
      .rst          (dec_rst || decoder_flush),
      .fifo_empty   (fifo_empty[l]),
      .fifo_read    (fifo_read[l]),
      .fifo_valid   (source_valid[l]),
      .fifo_data    (source_data[l]),
      .column_valid (frame_valid[l]),
      .column       (frame_column[l]),
      .block_start  (frame_block_start[l]),
      .tag          (frame_tag[l]),
      .locked       (frame_locked[l]),
      .header_error (header_error[l])
    );

    rs_decoder decoder (
      .clk               (dec_clk),
      .rst               (dec_rst || decoder_flush),
      .in_valid          (frame_valid[l]),
      .in_column         (frame_column[l]),
      .in_block_start    (frame_block_start[l]),
      .in_tag            (frame_tag[l]),
      .out_valid         (dec_valid[l]),
      .out_column        (dec_column[l]),
      .out_index         (dec_index[l]),
      .out_tag           (dec_tag[l]),
      .out_block_end     (dec_block_end[l]),
      .out_uncorrectable (dec_uncorrectable[l]),
      .out_corrected     (dec_corrected[l]),
      .frame_error       (dec_frame_error[l])
    );
  end

  // ==========================================================================
  // Merge and extractor
  // ==========================================================================

  logic [3:0]  frame_locked_bits;
  logic        rx_rst_at_dec, tx_rst_at_dec, link_force_down_at_dec, rx_link_down_at_dec, force_down;
  logic        stream_break;
  logic        dec_link_up, down_uncorrectable, holdoff_running;
  logic        q_row_write   [2];
  logic [11:0] q_row_address [2];
  logic [127:0] q_row_data   [2];
  logic        q_desc_write  [2];
  logic [4:0]  q_desc_slot   [2];
  descriptor_t q_desc_data   [2];
  logic        q_tag_write   [2];
  logic [2:0]  q_tag_index   [2];
  ring_tag_t   q_tag_data    [2];
  logic        event_write, event_full;
  logic [24:0] event_write_data;

  logic        lanes_matched, waiting_clean;
  logic [7:0]  current_pic;
  logic [13:0] current_lc;
  logic [3:0]  current_slices;
  extract_state_t extract_state;
  logic [9:0]  deskew_level;
  logic        count_picture, count_line, count_chunk, count_packet_error, count_bad_block;
  logic [1:0]  count_blanked_picture;
  logic [2:0]  lane_codewords     [4];
  logic [5:0]  lane_corrected     [4];
  logic [2:0]  lane_uncorrectable [4];

  for (genvar l = 0; l < LANES; l++) begin : locked_bits
    assign frame_locked_bits[l] = frame_locked[l];
  end

  // rx and tx resets and the host's link reset take the link down. Each is
  // synchronized on its own, because a LUT in front of one synchronizer
  // would combine three clock domains.
  sync_bit #(.INIT(1'b1)) rx_down_sync   (.clk(dec_clk), .d(rx_rst),          .q(rx_rst_at_dec));
  sync_bit #(.INIT(1'b1)) tx_down_sync   (.clk(dec_clk), .d(tx_rst),          .q(tx_rst_at_dec));
  sync_bit #(.INIT(1'b1)) host_down_sync (.clk(dec_clk), .d(link_force_down), .q(link_force_down_at_dec));
  sync_bit #(.INIT(1'b1)) fclk_down_sync (.clk(dec_clk), .d(rx_link_down),    .q(rx_link_down_at_dec));

  // While playback is on, the rx side (its reset, the forwarded clock and the
  // rx reset request) is no link source, and every switch of playback takes
  // the link down on its own. The host's link reset and a tx reset always do.
  // The decoders stay flushed only while their stream is absent or changing
  // source, and run on through the other causes.
  assign stream_break = ((rx_rst_at_dec || rx_link_down_at_dec) && !playback_on) || playback_force_down;
  assign force_down   = stream_break || tx_rst_at_dec || link_force_down_at_dec;

  merge_extract merge (
    .clk                   (dec_clk),
    .rst                   (dec_rst),
    .dec_valid             (dec_valid),
    .dec_column            (dec_column),
    .dec_index             (dec_index),
    .dec_tag               (dec_tag),
    .dec_block_end         (dec_block_end),
    .dec_uncorrectable     (dec_uncorrectable),
    .dec_corrected         (dec_corrected),
    .dec_frame_error       (dec_frame_error),
    .frame_valid           (frame_valid),
    .frame_block_start     (frame_block_start),
    .frame_tag             (frame_tag),
    .lanes_locked          (frame_locked_bits),
    .force_down            (force_down),
    .stream_break          (stream_break),
    .link_up               (dec_link_up),
    .decoder_flush         (decoder_flush),
    .holdoff_running       (holdoff_running),
    .down_uncorrectable    (down_uncorrectable),
    .down_unlocked         (),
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
    .event_data            (event_write_data),
    .event_full            (event_full),
    .lanes_matched         (lanes_matched),
    .waiting_clean         (waiting_clean),
    .current_pic           (current_pic),
    .current_lc            (current_lc),
    .current_slices        (current_slices),
    .extract_state         (extract_state),
    .deskew_level          (deskew_level),
    .count_picture         (count_picture),
    .count_line            (count_line),
    .count_chunk           (count_chunk),
    .count_packet_error    (count_packet_error),
    .count_bad_block       (count_bad_block),
    .count_blanked_picture (count_blanked_picture),
    .lane_codewords        (lane_codewords),
    .lane_corrected        (lane_corrected),
    .lane_uncorrectable    (lane_uncorrectable)
  );

  // ==========================================================================
  // Chunk queues
  // ==========================================================================

  logic         tx_row_read         [2];
  logic [11:0]  tx_row_read_address [2];
  logic [127:0] tx_row_read_data    [2];
  logic [4:0]   desc_read_slot;
  descriptor_t  desc_read_data      [2];
  logic [2:0]   tag_read_index;
  ring_tag_t    tag_read_data       [2];

  for (genvar h = 0; h < 2; h++) begin : queue
    chunk_queue ram (
      .write_clk        (dec_clk),
      .row_write        (q_row_write[h]),
      .row_address      (q_row_address[h]),
      .row_data         (q_row_data[h]),
      .desc_write       (q_desc_write[h]),
      .desc_slot        (q_desc_slot[h]),
      .desc_data        (q_desc_data[h]),
      .tag_write        (q_tag_write[h]),
      .tag_index        (q_tag_index[h]),
      .tag_data         (q_tag_data[h]),
      .read_clk         (tx_clk),
      .row_read         (tx_row_read[h]),
      .row_read_address (tx_row_read_address[h]),
      .row_read_data    (tx_row_read_data[h]),
      .desc_read_slot   (desc_read_slot),
      .desc_read_data   (desc_read_data[h]),
      .tag_read_index   (tag_read_index),
      .tag_read_data    (tag_read_data[h])
    );
  end

  // ==========================================================================
  // Timing events, dec to tx
  // ==========================================================================

  logic        event_empty, event_read, event_valid;
  logic [24:0] event_read_data;

  async_fifo #(.WIDTH(25), .ADDR_BITS(4)) timing_events (
    .rst_any        (dec_rst || tx_rst),
    .write_clk      (dec_clk),
    .write_enable   (event_write),
    .write_data     (event_write_data),
    .write_full     (event_full),
    .write_in_reset (),
    .read_clk       (tx_clk),
    .read_enable    (event_read),
    .read_data      (event_read_data),
    .read_valid     (event_valid),
    .read_empty     (event_empty),
    .read_level     (),
    .read_in_reset  ()
  );

  // ==========================================================================
  // tx domain
  // ==========================================================================

  logic        line_start, line_send, line_ps, line_freewheel;
  logic [13:0] line_lc;
  logic [11:0] line_ln;
  logic [7:0]  line_pic;
  descriptor_t line_desc [2];
  logic        tx_picture_sync, tx_blank_active;
  logic [15:0] measured_period, default_period;
  logic [11:0] measured_lines, default_lines;
  logic [5:0]  queue_lines;
  logic [1:0]  line_cut;
  logic [31:0] link_word [2];
  logic        output_order;

  timing_gen #(.TRAIL_OFFSET(TRAIL_OFFSET)) timing (
    .clk             (tx_clk),
    .rst             (tx_rst),
    .event_empty     (event_empty),
    .event_read      (event_read),
    .event_valid     (event_valid),
    .event_data      (event_read_data),
    .desc_read_slot  (desc_read_slot),
    .desc_read_data  (desc_read_data),
    .tag_read_index  (tag_read_index),
    .tag_read_data   (tag_read_data),
    .default_period  (default_period),
    .default_lines   (default_lines),
    .line_start      (line_start),
    .line_send       (line_send),
    .line_lc         (line_lc),
    .line_ln         (line_ln),
    .line_ps         (line_ps),
    .line_pic        (line_pic),
    .line_desc       (line_desc),
    .line_freewheel  (line_freewheel),
    .picture_sync    (tx_picture_sync),
    .blank_active    (tx_blank_active),
    .measured_period (measured_period),
    .measured_lines  (measured_lines),
    .queue_lines     (queue_lines)
  );

  for (genvar h = 0; h < 2; h++) begin : packetizer
    packetizer #(.HALF(h)) framer (
      .clk              (tx_clk),
      .rst              (tx_rst),
      .line_start       (line_start),
      .line_send        (line_send),
      .line_lc          (line_lc),
      .line_ln          (line_ln),
      .line_ps          (line_ps),
      .line_pic         (line_pic),
      .line_desc        (line_desc),
      .row_read         (tx_row_read[h]),
      .row_read_address (tx_row_read_address[h]),
      .row_read_data    (tx_row_read_data[h]),
      .word             (link_word[h]),
      .line_cut         (line_cut[h])
    );
  end

  tx_io transmit (
    .eclk_tx    (eclk_tx),
    .tx_clk     (tx_clk),
    .gear_reset (tx_gear_reset),
    .link0_word (link_word[0]),
    .link1_word (link_word[1]),
    .output_order (output_order),
    .out0_d_p   (out0_d_p),
    .out0_clk_p (out0_clk_p),
    .out1_d_p   (out1_d_p),
    .out1_clk_p (out1_clk_p)
  );

  // ==========================================================================
  // Register bus bridges and domain register blocks
  // ==========================================================================

  logic         [DOMAINS-1:0] bridge_request;
  bus_request_t [DOMAINS-1:0] bridge_payload;
  logic         [DOMAINS-1:0] bridge_acknowledge;
  logic  [DOMAINS-1:0][31:0]  bridge_read_data;
  logic         [DOMAINS-1:0] bridge_error;

  logic [DOMAINS-1:0]        target_request, target_write, target_done, target_error;
  logic [DOMAINS-1:0][11:0]  target_address;
  logic [DOMAINS-1:0][31:0]  target_write_data, target_read_data;
  logic [DOMAINS-1:0]        bus_request, bus_write, bus_done, bus_error;
  logic [DOMAINS-1:0][11:0]  bus_address;
  logic [DOMAINS-1:0][31:0]  bus_write_data, bus_read_data;

  logic domain_clk [DOMAINS];
  logic domain_rst [DOMAINS];

  assign domain_clk[DOMAIN_RX]  = rx_clk;
  assign domain_clk[DOMAIN_DEC] = dec_clk;
  assign domain_clk[DOMAIN_TX]  = tx_clk;
  assign domain_rst[DOMAIN_RX]  = rx_rst;
  assign domain_rst[DOMAIN_DEC] = dec_rst;
  assign domain_rst[DOMAIN_TX]  = tx_rst;

  for (genvar d = 0; d < DOMAINS; d++) begin : bridge
    bus_bridge_target target (
      .clk                (domain_clk[d]),
      .rst                (domain_rst[d]),
      .request_toggle     (bridge_request[d]),
      .request_payload    (bridge_payload[d]),
      .acknowledge_toggle (bridge_acknowledge[d]),
      .response_data      (bridge_read_data[d]),
      .response_error     (bridge_error[d]),
      .bus_request        (target_request[d]),
      .bus_write          (target_write[d]),
      .bus_address        (target_address[d]),
      .bus_write_data     (target_write_data[d]),
      .bus_done           (target_done[d]),
      .bus_read_data      (target_read_data[d]),
      .bus_error          (target_error[d])
    );

    // The register block's decode sits in its domain's region, apart from
    // the bridge, so the bus is registered in both directions between them.
    bus_slice slice (
      .clk                   (domain_clk[d]),
      .rst                   (domain_rst[d]),
      .upstream_request      (target_request[d]),
      .upstream_write        (target_write[d]),
      .upstream_address      (target_address[d]),
      .upstream_write_data   (target_write_data[d]),
      .upstream_done         (target_done[d]),
      .upstream_read_data    (target_read_data[d]),
      .upstream_error        (target_error[d]),
      .downstream_request    (bus_request[d]),
      .downstream_write      (bus_write[d]),
      .downstream_address    (bus_address[d]),
      .downstream_write_data (bus_write_data[d]),
      .downstream_done       (bus_done[d]),
      .downstream_read_data  (bus_read_data[d]),
      .downstream_error      (bus_error[d])
    );
  end

  rx_regs rx_registers (
    .clk                  (rx_clk),
    .rst                  (rx_rst),
    .bus_request          (bus_request[DOMAIN_RX]),
    .bus_write            (bus_write[DOMAIN_RX]),
    .bus_address          (bus_address[DOMAIN_RX]),
    .bus_write_data       (bus_write_data[DOMAIN_RX]),
    .bus_done             (bus_done[DOMAIN_RX]),
    .bus_read_data        (bus_read_data[DOMAIN_RX]),
    .bus_error            (bus_error[DOMAIN_RX]),
    .lane_locked          (lane_locked),
    .lane_bit_offset      (lane_bit_offset),
    .lane_word_phase      (lane_word_phase),
    .lane_miss_count      (lane_miss_count),
    .lane_unlock_event    (lane_unlock_event),
    .lane_sync_miss_event (lane_sync_miss_event),
    .lane_pair_miss_event (lane_pair_miss_event),
    .flywheel_hold        (lane_flywheel_hold),
    .delay_tap            (delay_tap),
    .input_order          (input_order),
    .delay_load           ()
  );

  // Both dec register blocks answer only their own half of the window and
  // hold their read data and error at zero otherwise.
  logic        lane_regs_done, lane_regs_error, diag_done, diag_error;
  logic [31:0] lane_regs_read_data, diag_read_data;

  assign bus_done[DOMAIN_DEC]      = lane_regs_done || diag_done;
  assign bus_read_data[DOMAIN_DEC] = lane_regs_read_data | diag_read_data;
  assign bus_error[DOMAIN_DEC]     = lane_regs_error || diag_error;

  dec_regs dec_registers (
    .clk                   (dec_clk),
    .rst                   (dec_rst),
    .bus_request           (bus_request[DOMAIN_DEC]),
    .bus_write             (bus_write[DOMAIN_DEC]),
    .bus_address           (bus_address[DOMAIN_DEC]),
    .bus_write_data        (bus_write_data[DOMAIN_DEC]),
    .bus_done              (lane_regs_done),
    .bus_read_data         (lane_regs_read_data),
    .bus_error             (lane_regs_error),
    .header_error          (header_error),
    .lane_codewords        (lane_codewords),
    .lane_corrected        (lane_corrected),
    .lane_uncorrectable    (lane_uncorrectable),
    .fifo_level            (fifo_level),
    .link_up               (dec_link_up),
    .lanes_matched         (lanes_matched),
    .holdoff_running       (holdoff_running),
    .waiting_clean         (waiting_clean),
    .current_pic           (current_pic),
    .current_lc            (current_lc),
    .current_slices        (current_slices),
    .deskew_level          (deskew_level),
    .count_picture         (count_picture),
    .count_line            (count_line),
    .count_chunk           (count_chunk),
    .count_packet_error    (count_packet_error),
    .count_bad_block       (count_bad_block),
    .count_blanked_picture (count_blanked_picture)
  );

  diagnostics diagnostics (
    .clk                 (dec_clk),
    .rst                 (dec_rst),
    .bus_request         (bus_request[DOMAIN_DEC]),
    .bus_write           (bus_write[DOMAIN_DEC]),
    .bus_address         (bus_address[DOMAIN_DEC]),
    .bus_write_data      (bus_write_data[DOMAIN_DEC]),
    .bus_done            (diag_done),
    .bus_read_data       (diag_read_data),
    .bus_error           (diag_error),
    .frame_valid         (frame_valid),
    .frame_column        (frame_column),
    .frame_block_start   (frame_block_start),
    .frame_tag           (frame_tag),
    .dec_valid           (dec_valid),
    .dec_index           (dec_index),
    .dec_tag             (dec_tag),
    .dec_block_end       (dec_block_end),
    .dec_uncorrectable   (dec_uncorrectable),
    .dec_corrected       (dec_corrected),
    .current_slices      (current_slices),
    .extract_state       (extract_state),
    .playback_on         (playback_on),
    .playback_valid      (playback_valid),
    .playback_entry      (playback_entry),
    .playback_force_down (playback_force_down)
  );

  tx_regs tx_registers (
    .clk             (tx_clk),
    .rst             (tx_rst),
    .bus_request     (bus_request[DOMAIN_TX]),
    .bus_write       (bus_write[DOMAIN_TX]),
    .bus_address     (bus_address[DOMAIN_TX]),
    .bus_write_data  (bus_write_data[DOMAIN_TX]),
    .bus_done        (bus_done[DOMAIN_TX]),
    .bus_read_data   (bus_read_data[DOMAIN_TX]),
    .bus_error       (bus_error[DOMAIN_TX]),
    .line_start      (line_start),
    .line_send       (line_send),
    .line_ps         (line_ps),
    .line_freewheel  (line_freewheel),
    .line_pic        (line_pic),
    .line_ln         (line_ln),
    .line_cut        (line_cut),
    .measured_period (measured_period),
    .measured_lines  (measured_lines),
    .queue_lines     (queue_lines),
    .default_period  (default_period),
    .default_lines   (default_lines),
    .output_order    (output_order)
  );

  // ==========================================================================
  // Host port and supervisor
  // ==========================================================================

  logic fclk_toggle, uncorrectable_toggle;
  logic miso, miso_enable;

  clock_toggle fclk_monitor (.clk(rx_clk), .toggle(fclk_toggle));

  event_toggle uncorrectable_event (
    .clk    (dec_clk),
    .pulse  (down_uncorrectable),
    .toggle (uncorrectable_toggle)
  );

  host_port host (
    .clk                  (ctl_clk),
    .rst                  (ctl_rst),
    .spi_sck              (spi_sck),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (miso),
    .spi_miso_enable      (miso_enable),
    .host_irq_n           (host_irq_n),
    .board_rst_n          (board_rst_n),
    .pll_dec_lock         (pll_dec_lock),
    .pll_tx_lock          (pll_tx_lock),
    .tx_clock_ready       (tx_clk_ready),
    .fclk_toggle          (fclk_toggle),
    .rx_reset_request     (rx_reset_request),
    .dec_reset_request    (dec_reset_request),
    .tx_reset_request     (tx_reset_request),
    .link_force_down      (link_force_down),
    .rx_link_down         (rx_link_down),
    .rx_eclk_stop         (rx_eclk_stop),
    .rx_gear_reset        (rx_gear_reset),
    .domain_in_reset      ({tx_rst, dec_rst, rx_rst}),
    .lanes_locked         (lane_locked),
    .link_up              (dec_link_up),
    .blank_active         (tx_blank_active),
    .uncorrectable_toggle (uncorrectable_toggle),
    .bridge_request       (bridge_request),
    .bridge_payload       (bridge_payload),
    .bridge_acknowledge   (bridge_acknowledge),
    .bridge_read_data     (bridge_read_data),
    .bridge_error         (bridge_error)
  );

  assign spi_miso = miso_enable ? miso : 1'bz;

  // ==========================================================================
  // Sideband status
  // ==========================================================================

  assign link_up      = dec_link_up;
  assign blank_active = tx_blank_active;
  assign picture_sync = tx_picture_sync;

endmodule
