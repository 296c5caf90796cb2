// ============================================================================
// chunk_extractor.sv    Timing word, packet parser and slot writer
// ============================================================================

module chunk_extractor
  import splitter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              write_enable,

  input  logic              beat_valid,
  input  logic [127:0]      beat,
  input  logic [7:0]        beat_index,
  input  logic              block_bad,
  input  logic              block_missed,
  input  logic [3:0]        lane_clean,
  input  logic [9:0]        block_tag,

  output logic              q_row_write     [2],
  output logic [11:0]       q_row_address   [2],
  output logic [127:0]      q_row_data      [2],
  output logic              q_desc_write    [2],
  output logic [4:0]        q_desc_slot     [2],
  output descriptor_t       q_desc_data     [2],
  output logic              q_tag_write     [2],
  output logic [2:0]        q_tag_index     [2],
  output ring_tag_t         q_tag_data      [2],

  output logic              event_write,
  output logic [24:0]       event_data,
  input  logic              event_full,

  output logic              waiting_clean,
  output logic [7:0]        current_pic,
  output logic [13:0]       current_lc,
  output extract_state_t    extract_state,
  output logic              count_picture,
  output logic              count_line,
  output logic              count_chunk,
  output logic              count_packet_error,
  output logic              count_bad_block,
  output logic [1:0]        count_blanked_picture
);

  localparam logic [127:0] GAP_BEAT      = {16{GAP_BYTE}};
  localparam logic [31:0]  CRC32_RESIDUE = 32'hDEBB_20E3;
  localparam int           SLICE_BITS    = $clog2(MAX_SLICES);
  localparam int           LENGTH_BITS   = 10;
  localparam int           LINE_BYTES    = 3840;

  // ==========================================================================
  // CRC terms
  // ==========================================================================

  // The parameter CRC register is held as t = F(s), where F advances it over
  // 16 zero bytes. A beat then needs t' = F(t ^ G(beat)) and the last beat
  // only the compare t == residue ^ G(beat) ^ swap term, both operands ready
  // in registers.
  localparam logic [15:0] CRC16_SEED  = crc_pkg::crc16_serial(16'hFFFF, 128'd0, 16);
  localparam logic [31:0] CRC32_START = crc_pkg::crc32_serial(32'hFFFF_FFFF, 128'd0, 16);

  // ==========================================================================
  // Stage 1: field checks and timing word
  // ==========================================================================

  logic         s1_valid;
  logic [127:0] s1_beat;
  logic [7:0]   s1_index;
  logic         s1_bad;
  logic         s1_missed;
  logic [9:0]   s1_block_tag;
  logic [31:0]  s1_word;
  logic         s1_recovered;
  logic [15:0]  s1_header_residue;
  logic         s1_chunk_type;
  logic         s1_param_type;
  logic         s1_eight_fits;
  logic         s1_set_ok;
  logic         s1_set_eight;
  logic         s1_gap;
  logic [5:0]   s1_payload_beats;
  logic [31:0]  s1_crc_data;
  logic [31:0]  s1_crc_swap;

  logic [15:0]  field_length;
  logic [7:0]   field_slices;
  logic [15:0]  field_chunk;
  logic         fields_four;
  logic         fields_eight;

  // SWIDTH of a parameter set sits where LEN sits in a header.
  assign field_length  = {beat[71:64], beat[79:72]};
  assign field_slices  = beat[55:48];
  assign field_chunk   = {beat[87:80], beat[95:88]};
  assign fields_four   = field_slices == 8'd4 && field_length <= 16'(LINE_BYTES / 4) &&
                         field_chunk <= 16'(LINE_BYTES / 4);
  assign fields_eight  = field_slices == 8'd8 && field_length <= 16'(LINE_BYTES / 8) &&
                         field_chunk <= 16'(LINE_BYTES / 8);

  always_ff @(posedge clk) begin
    s1_beat           <= beat;
    s1_index          <= beat_index;
    s1_bad            <= block_bad;
    s1_missed         <= block_missed;
    s1_block_tag      <= block_tag;
    s1_recovered      <= |lane_clean;
    s1_word           <= lane_clean[0] ? beat[31:0]  :
                         lane_clean[1] ? beat[63:32] :
                         lane_clean[2] ? beat[95:64] : beat[127:96];
    // A valid header leaves a zero CRC-16 over all 16 bytes, HCRC included.
    s1_header_residue <= CRC16_SEED ^ crc_pkg::crc16_data(beat);
    s1_chunk_type     <= beat[7:0] == TYPE_CHUNK && field_length != 16'd0 &&
                         field_length <= 16'(MAX_CHUNK) && field_slices < 8'(MAX_SLICES);
    s1_param_type     <= beat[7:0] == TYPE_PARAM && field_length == 16'(PARAM_BYTES) &&
                         field_slices == 8'd0;
    s1_eight_fits     <= field_length <= 16'(LINE_BYTES / 8);
    s1_set_ok         <= fields_four || fields_eight;
    s1_set_eight      <= fields_eight;
    s1_gap            <= beat == GAP_BEAT;
    s1_payload_beats  <= field_length[9:4] + {5'd0, |field_length[3:0]};
    s1_crc_data       <= crc_pkg::crc32_data(beat);
    s1_crc_swap       <= crc_pkg::crc32_swap(beat[127:96]);
  end

  always_ff @(posedge clk)
    if (rst) s1_valid <= 1'b0;
    else     s1_valid <= beat_valid;

  // ==========================================================================
  // Stage 2: header verdict and line arithmetic
  // ==========================================================================

  // Line state read here (cur_lc, cur_ln, total) only changes at a timing
  // beat, and timing beats are 239 cycles apart, so stage 2 never sees a
  // value that stage 3 is about to replace. The one exception is a TOTAL
  // taken on the last beat before a line start, where no start can have been
  // lost, so no wrap is due.
  logic         s2_valid;
  logic [127:0] s2_beat;
  logic [7:0]   s2_index;
  logic         s2_bad;
  logic         s2_missed;
  logic [9:0]   s2_block_tag;
  logic         s2_recovered;
  logic         s2_line_start;
  logic         s2_picture_start;
  logic [7:0]   s2_column;
  logic [7:0]   s2_first_header;
  logic [13:0]  s2_lc;
  logic [11:0]  s2_slot_base;
  logic [11:0]  s2_ln_sum;
  logic         s2_wrap;
  logic         s2_lost;
  logic [11:0]  s2_ln_wrap;
  logic         s2_header_ok;
  logic         s2_chunk;
  logic         s2_eight_fits;
  logic         s2_set_ok;
  logic         s2_set_eight;
  logic         s2_gap;
  logic [5:0]   s2_payload_beats;
  logic [31:0]  s2_crc_data;
  logic [31:0]  s2_crc_check;

  logic [13:0]  cur_lc;
  logic [11:0]  cur_ln;

  // TOTAL of the last clean parameter set, which is the current picture's own
  // once its set is taken. It is kept through flushes and resets, and starts
  // at all ones, which no line sum reaches, so nothing wraps before a clean
  // set has been seen.
  /* verilator lint_off PROCASSINIT */
  logic [15:0]  total = 16'hFFFF;
  /* verilator lint_on PROCASSINIT */

  logic [13:0]  lc_step;
  logic [14:0]  ln_sum;

  assign lc_step       = s1_word[31:18] - cur_lc;
  assign ln_sum        = {3'b000, cur_ln} + {1'b0, lc_step};

  always_ff @(posedge clk) begin
    s2_beat          <= s1_beat;
    s2_index         <= s1_index;
    s2_bad           <= s1_bad;
    s2_missed        <= s1_missed;
    s2_block_tag     <= s1_block_tag;
    s2_recovered     <= s1_recovered;
    s2_line_start    <= s1_word[0];
    s2_picture_start <= s1_word[1];
    s2_column        <= s1_word[9:2];
    s2_first_header  <= s1_word[17:10];
    s2_lc            <= s1_word[31:18];
    s2_slot_base     <= {s1_word[22:18], 7'd0} - {4'd0, s1_word[22:18], 3'd0};
    s2_ln_sum        <= ln_sum[11:0];
    s2_wrap          <= {1'b0, ln_sum} >= total && lc_step != 14'd1;
    s2_lost          <= {2'b00, ln_sum} >= {total, 1'b0};
    s2_ln_wrap       <= ln_sum[11:0] - total[11:0];
    s2_header_ok     <= s1_header_residue == 16'd0 && (s1_chunk_type || s1_param_type);
    s2_chunk         <= s1_chunk_type;
    s2_eight_fits    <= s1_eight_fits;
    s2_set_ok        <= s1_set_ok;
    s2_set_eight     <= s1_set_eight;
    s2_gap           <= s1_gap;
    s2_payload_beats <= s1_payload_beats;
    s2_crc_data      <= s1_crc_data;
    s2_crc_check     <= CRC32_RESIDUE ^ s1_crc_data ^ s1_crc_swap;
  end

  always_ff @(posedge clk)
    if (rst) s2_valid <= 1'b0;
    else     s2_valid <= s1_valid;

  // ==========================================================================
  // Stage 3: parser and line state
  // ==========================================================================

  typedef enum logic [1:0] {
    PARSE_HUNT,
    PARSE_ARMED,
    PARSE_SYNCED
  } parse_t;

  typedef enum logic [1:0] {
    PACKET_NONE,
    PACKET_CHUNK,
    PACKET_SKIP,
    PACKET_PARAM
  } packet_t;

  typedef struct packed {
    logic [13:0]                                   lc;
    logic [7:0]                                    pic;
    logic [11:0]                                   ln;
    logic                                          ps;
    logic                                          blank;
    logic                                          complete;
    logic [1:0][QUEUE_CHUNKS-1:0][LENGTH_BITS-1:0] length;
  } line_t;

  // header fields
  logic [7:0]             header_pic;
  logic [13:0]            header_lc;
  logic [SLICE_BITS-1:0]  header_slice;
  logic [9:0]             header_length;

  assign header_pic    = s2_beat[15:8];
  assign header_lc     = {s2_beat[21:16], s2_beat[31:24]};
  assign header_slice  = s2_beat[48 +: SLICE_BITS];
  assign header_length = {s2_beat[65:64], s2_beat[79:72]};

  // parser
  parse_t                parse,          parse_next;
  logic [7:0]            target,         target_next;
  packet_t               packet,         packet_next;
  logic [5:0]            remaining,      remaining_next;
  logic                  chunk_queue,    chunk_queue_next;
  logic [1:0]            chunk_index,    chunk_index_next;
  logic                  chunk_last,     chunk_last_next;
  logic [9:0]            chunk_length,   chunk_length_next;
  logic [7:0]            param_pic,      param_pic_next;
  logic [13:0]           param_lc,       param_lc_next;
  logic [2:0]            param_count,    param_count_next;
  logic [15:0]           param_height,   param_height_next;
  logic [15:0]           param_total,    param_total_next;
  logic                  set_ok,         set_ok_next;
  logic                  set_eight,      set_eight_next;
  logic [31:0]           crc,            crc_next;

  // picture and newest started line
  logic                  line_known,     line_known_next;
  logic [13:0]                           cur_lc_next;
  logic [11:0]                           cur_ln_next;
  logic [7:0]            cur_pic,        cur_pic_next;
  logic                  pic_started,    pic_started_next;
  logic                  pic_recovered,  pic_recovered_next;
  logic [13:0]           first_lc,       first_lc_next;
  logic                  param_ok,       param_ok_next;
  logic                  slices_four,    slices_four_next;
  logic                  slices_eight,   slices_eight_next;
  logic                  pic_blank,      pic_blank_next;
  logic [15:0]           height,         height_next;
  logic [15:0]                           total_next;
  logic                  clean_seen,     clean_seen_next;
  logic [11:0]           newest_base,    newest_base_next;

  // Two compares are kept as flags, updated from the stage 2 sums and the
  // parameter set, because they ended the longest dec_clk paths in the full
  // design: cur_ln below HEIGHT and a remaining-beat count of one.
  logic                  newest_open,    newest_open_next;
  logic                  last_payload;

  // line being filled
  logic                  fill_live,      fill_live_next;
  logic                  fill_apart,     fill_apart_next;
  logic                  fill_same_pic,  fill_same_pic_next;
  logic [13:0]           fill_lc,        fill_lc_next;
  logic [11:0]           fill_base,      fill_base_next;
  logic [6:0]            row_offset [2];
  logic [6:0]            row_offset_next [2];
  logic [SLICE_BITS:0]   next_slice,     next_slice_next;

  // descriptor entries
  line_t                 newest,         newest_next;
  line_t                 fill,           fill_next;
  line_t                 parked,         parked_next;
  logic                  newest_changed;
  logic                  fill_changed;
  logic                  park;
  logic                  newest_dirty;
  logic                  fill_dirty;
  logic                  parked_dirty;

  // outputs before their registers
  logic                  row_write_next [2];
  logic [11:0]           row_address_next [2];
  logic                  tag_write_next;
  ring_tag_t             tag_data_next;
  logic                  event_write_next;
  logic                  picture_pulse;
  logic                  line_pulse;
  logic                  chunk_pulse;
  logic                  error_pulse;
  logic                  bad_pulse;
  logic [1:0]            blanked_pulse;

  // helpers
  logic                  header_beat;
  logic                  payload_beat;
  logic                  queuing;
  logic                  new_picture;
  logic                  inferred_picture;
  logic [11:0]           new_ln;
  logic                  new_open;
  logic                  new_blank;
  logic                  continues_fill;
  logic                  opens_newest;
  logic                  older_open;
  logic                  sum_open;
  logic                  wrap_open;
  logic                  param_open;
  logic                  param_clean;
  logic                  slice_fits;
  logic                  row_room [2];

  assign older_open  = fill_live && fill_apart && !fill.complete && !fill.blank;
  assign row_room[0] = row_offset[0] < 7'(SLOT_ROWS);
  assign row_room[1] = row_offset[1] < 7'(SLOT_ROWS);

  always_comb begin
    parse_next          = parse;
    target_next         = target;
    packet_next         = packet;
    remaining_next      = remaining;
    chunk_queue_next    = chunk_queue;
    chunk_index_next    = chunk_index;
    chunk_last_next     = chunk_last;
    chunk_length_next   = chunk_length;
    param_pic_next      = param_pic;
    param_lc_next       = param_lc;
    param_count_next    = param_count;
    param_height_next   = param_height;
    param_total_next    = param_total;
    set_ok_next         = set_ok;
    set_eight_next      = set_eight;
    crc_next            = crc;
    line_known_next     = line_known;
    cur_lc_next         = cur_lc;
    cur_ln_next         = cur_ln;
    cur_pic_next        = cur_pic;
    pic_started_next    = pic_started;
    pic_recovered_next  = pic_recovered;
    first_lc_next       = first_lc;
    param_ok_next       = param_ok;
    slices_four_next    = slices_four;
    slices_eight_next   = slices_eight;
    pic_blank_next      = pic_blank;
    height_next         = height;
    newest_open_next    = newest_open;
    total_next          = total;
    clean_seen_next     = clean_seen;
    newest_base_next    = newest_base;
    fill_live_next      = fill_live;
    fill_apart_next     = fill_apart;
    fill_same_pic_next  = fill_same_pic;
    fill_lc_next        = fill_lc;
    fill_base_next      = fill_base;
    row_offset_next[0]  = row_offset[0];
    row_offset_next[1]  = row_offset[1];
    next_slice_next     = next_slice;
    newest_next         = newest;
    fill_next           = fill;
    parked_next         = parked;
    newest_changed      = 1'b0;
    fill_changed        = 1'b0;
    park                = 1'b0;

    row_write_next[0]      = 1'b0;
    row_write_next[1]      = 1'b0;
    row_address_next[0]    = 12'd0;
    row_address_next[1]    = 12'd0;
    tag_write_next      = 1'b0;
    tag_data_next       = {1'b0, 8'd0};
    event_write_next    = 1'b0;
    picture_pulse       = 1'b0;
    line_pulse          = 1'b0;
    chunk_pulse         = 1'b0;
    error_pulse         = 1'b0;
    bad_pulse           = 1'b0;
    blanked_pulse       = 2'd0;

    header_beat         = 1'b0;
    payload_beat        = 1'b0;
    new_picture         = 1'b0;
    inferred_picture    = 1'b0;
    new_ln              = 12'd0;
    new_open            = height != 16'd0;
    new_blank           = 1'b0;
    continues_fill      = 1'b0;
    opens_newest        = 1'b0;
    sum_open            = {4'd0, s2_ln_sum}  < height;
    wrap_open           = {4'd0, s2_ln_wrap} < height;
    param_open          = {4'd0, cur_ln}     < param_height;
    param_clean         = crc == s2_crc_check && set_ok;
    queuing             = line_known && pic_started && param_ok && !pic_blank;
    slice_fits          = (slices_four && !header_slice[2]) || (slices_eight && s2_eight_fits);

    if (s2_valid && s2_index == 8'd0) begin

      // ------------------------------------------------------------ bad block
      // The first affected line is the older line still being filled when it
      // lacks a slice, otherwise the newest started line. Blanking runs on to
      // the end of that line's picture only. An older line that is blanked
      // already counts as finished, so a blanked picture never shields the
      // next one.
      if (s2_bad || s2_missed) begin
        bad_pulse      = s2_bad;
        parse_next     = PARSE_HUNT;
        packet_next    = PACKET_NONE;
        remaining_next = 6'd0;
        if (line_known) begin
          if (older_open) begin
            fill_next.blank = 1'b1;
            fill_changed    = 1'b1;
          end
          if (!older_open || fill_same_pic) begin
            blanked_pulse      = {1'b0, pic_started && !pic_blank};
            pic_blank_next     = 1'b1;
            newest_next.blank  = 1'b1;
            newest_changed     = 1'b1;
          end else
            blanked_pulse      = 2'd1;
        end
      end else if (parse != PARSE_SYNCED) begin
        if (s2_first_header != 8'd0) parse_next = PARSE_ARMED;
        else                         parse_next = PARSE_HUNT;
        target_next = s2_first_header;
      end

      // ------------------------------------------------------------ line start
      if (s2_recovered && s2_line_start) begin
        line_pulse       = 1'b1;
        event_write_next = !event_full;

        // Line numbers run on from TOTAL only across lost starts, in a
        // started picture, recovered or inferred, with the TOTAL of its own
        // clean set or else that of the last clean set. An inferred picture
        // never takes a set of its own, since its packet comes before the
        // next recovered line start, so a start lost inside it is inferred
        // from the last clean TOTAL.
        if (s2_picture_start) begin
          new_picture      = 1'b1;
          new_ln           = 12'd0;
          pic_started_next = 1'b1;
        end else if (line_known && pic_started && s2_wrap) begin
          if (s2_lost)
            {pic_started_next, slices_four_next, slices_eight_next} = 3'b000;
          else begin
            new_picture      = 1'b1;
            inferred_picture = 1'b1;
            new_ln           = s2_ln_wrap;
            new_open         = wrap_open;
          end
        end else if (line_known) begin
          new_ln   = s2_ln_sum;
          new_open = sum_open;
        end

        if (new_picture) begin
          picture_pulse      = 1'b1;
          cur_pic_next       = cur_pic + 8'd1;
          param_ok_next      = 1'b0;
          slices_four_next   = 1'b0;
          slices_eight_next  = 1'b0;
          pic_recovered_next = !inferred_picture;
          first_lc_next      = s2_lc;
          pic_blank_next     = s2_bad || inferred_picture;
          blanked_pulse      = blanked_pulse + {1'b0, s2_bad || inferred_picture};
        end

        // The line being filled moves aside when it is the newest line. An
        // older one closes here, because its chunks end before this start.
        if (fill_live && !fill_apart) begin
          fill_next          = newest_next;
          fill_changed       = 1'b1;
          fill_apart_next    = 1'b1;
          fill_same_pic_next = !new_picture;
        end else begin
          park        = line_known;
          parked_next = newest_next;
          if (fill_live) begin
            fill_live_next  = 1'b0;
            fill_apart_next = 1'b0;
            if (packet_next == PACKET_CHUNK)
              packet_next   = PACKET_SKIP;
          end
        end

        new_blank        = pic_blank_next || !pic_started_next;
        line_known_next  = 1'b1;
        cur_lc_next      = s2_lc;
        cur_ln_next      = new_ln;
        newest_open_next = new_open;
        newest_base_next = s2_slot_base;

        newest_next.lc       = s2_lc;
        newest_next.pic      = cur_pic_next;
        newest_next.ln       = new_ln;
        newest_next.ps       = new_picture && new_ln == 12'd0;
        newest_next.blank    = new_blank;
        newest_next.complete = !new_blank && param_ok_next && !new_open;
        newest_next.length   = '0;
        newest_changed       = 1'b1;
      end

    end else if (s2_valid) begin

      header_beat  = (parse == PARSE_SYNCED && remaining == 6'd0) ||
                     (parse == PARSE_ARMED  && s2_index == target);
      payload_beat =  parse == PARSE_SYNCED && remaining != 6'd0;

      if (parse == PARSE_ARMED && s2_index == target)
        parse_next = PARSE_SYNCED;

      // ------------------------------------------------------------ header
      if (header_beat) begin
        if (s2_header_ok) begin
          remaining_next = s2_payload_beats;
          packet_next    = PACKET_SKIP;

          if (s2_chunk) begin
            continues_fill = fill_live && header_lc == fill_lc &&
                             {1'b0, header_slice} == next_slice;
            opens_newest   = !continues_fill && !(fill_live && !fill_apart) &&
                             header_lc == cur_lc && header_slice == '0 && newest_open;

            // A picture without its clean parameter set by its first chunk
            // header is blanked whole.
            if (line_known && pic_started && !pic_blank && !param_ok) begin
              blanked_pulse      = 2'd1;
              pic_blank_next     = 1'b1;
              newest_next.blank  = 1'b1;
              newest_changed     = 1'b1;
            end else if (queuing && header_pic == cur_pic && (continues_fill || opens_newest) &&
                         slice_fits) begin
              packet_next       = PACKET_CHUNK;
              chunk_queue_next  = slices_eight ? header_slice[2] : header_slice[1];
              chunk_index_next  = slices_eight ? header_slice[1:0] : {1'b0, header_slice[0]};
              chunk_last_next   = header_slice[1:0] == 2'd3 && (header_slice[2] || !slices_eight);
              chunk_length_next = header_length;
              if (opens_newest) begin
                fill_live_next  = 1'b1;
                fill_apart_next = 1'b0;
                fill_lc_next    = cur_lc;
                fill_base_next  = newest_base;
                row_offset_next[0] = 7'd0;
                row_offset_next[1] = 7'd0;
                next_slice_next = '0;
              end
            end else if (queuing)
              error_pulse = 1'b1;
          end else begin
            packet_next      = PACKET_PARAM;
            param_pic_next   = header_pic;
            param_lc_next    = header_lc;
            param_count_next = 3'd0;
            crc_next         = CRC32_START;
            tag_write_next   = 1'b1;
            tag_data_next    = {1'b0, header_pic};
          end
        end else if (!s2_gap) begin
          error_pulse    = 1'b1;
          parse_next     = PARSE_HUNT;
          packet_next    = PACKET_NONE;
        end
      end

      // ------------------------------------------------------------ payload
      if (payload_beat) begin
        remaining_next = remaining - 6'd1;

        case (packet)
          PACKET_CHUNK: begin
            // Rows past the end of the slot are dropped rather than spill into
            // the next line. Acceptance keeps every line within its slot, so
            // this only guards against a fault.
            if (chunk_queue) begin
              row_write_next[1]   = row_room[1];
              row_address_next[1] = fill_base + {5'd0, row_offset[1]};
              if (row_room[1])
                row_offset_next[1] = row_offset[1] + 7'd1;
            end else begin
              row_write_next[0]   = row_room[0];
              row_address_next[0] = fill_base + {5'd0, row_offset[0]};
              if (row_room[0])
                row_offset_next[0] = row_offset[0] + 7'd1;
            end

            if (last_payload) begin
              chunk_pulse     = 1'b1;
              next_slice_next = next_slice + (SLICE_BITS+1)'(1);
              if (fill_apart) begin
                // Constant indices keep the selects portable between simulators.
                case ({chunk_queue, chunk_index})
                  3'd0:    fill_next.length[0][0] = chunk_length;
                  3'd1:    fill_next.length[0][1] = chunk_length;
                  3'd2:    fill_next.length[0][2] = chunk_length;
                  3'd3:    fill_next.length[0][3] = chunk_length;
                  3'd4:    fill_next.length[1][0] = chunk_length;
                  3'd5:    fill_next.length[1][1] = chunk_length;
                  3'd6:    fill_next.length[1][2] = chunk_length;
                  default: fill_next.length[1][3] = chunk_length;
                endcase
                fill_changed                       = 1'b1;
                if (chunk_last)
                  fill_next.complete               = 1'b1;
              end else begin
                // Constant indices keep the selects portable between simulators.
                case ({chunk_queue, chunk_index})
                  3'd0:    newest_next.length[0][0] = chunk_length;
                  3'd1:    newest_next.length[0][1] = chunk_length;
                  3'd2:    newest_next.length[0][2] = chunk_length;
                  3'd3:    newest_next.length[0][3] = chunk_length;
                  3'd4:    newest_next.length[1][0] = chunk_length;
                  3'd5:    newest_next.length[1][1] = chunk_length;
                  3'd6:    newest_next.length[1][2] = chunk_length;
                  default: newest_next.length[1][3] = chunk_length;
                endcase
                newest_changed                     = 1'b1;
                if (chunk_last)
                  newest_next.complete             = 1'b1;
              end
            end
          end

          PACKET_PARAM: begin
            row_write_next[0]   = 1'b1;
            row_write_next[1]   = 1'b1;
            row_address_next[0] = {4'hF, param_pic[2:0], 2'b00, param_count};
            row_address_next[1] = {4'hF, param_pic[2:0], 2'b00, param_count};
            param_count_next = param_count + 3'd1;
            crc_next         = crc_pkg::crc32_advance_beat(crc ^ s2_crc_data);
            if (param_count == 3'd0) begin
              param_height_next = {s2_beat[23:16], s2_beat[31:24]};
              param_total_next  = {s2_beat[39:32], s2_beat[47:40]};
              set_ok_next       = s2_set_ok;
              set_eight_next    = s2_set_eight;
            end
            if (last_payload && param_clean) begin
              tag_write_next = 1'b1;
              tag_data_next  = {1'b1, param_pic};
              if (pic_started && pic_recovered && !param_ok && param_lc == first_lc) begin
                param_ok_next        = 1'b1;
                slices_four_next     = !set_eight;
                slices_eight_next    = set_eight;
                cur_pic_next         = param_pic;
                height_next          = param_height;
                newest_open_next     = param_open;
                total_next           = param_total;
                clean_seen_next      = clean_seen || !pic_blank;
                newest_next.pic      = param_pic;
                newest_next.complete = !newest.blank && !param_open;
                newest_changed       = 1'b1;
              end
            end
          end

          default: ;
        endcase

        if (last_payload)
          packet_next = PACKET_NONE;
      end

    end
  end

  // ==========================================================================
  // State registers
  // ==========================================================================

  always_ff @(posedge clk)
    if (rst) begin
      parse         <= PARSE_HUNT;
      packet        <= PACKET_NONE;
      remaining     <= '0;
      line_known    <= 1'b0;
      pic_started   <= 1'b0;
      pic_recovered <= 1'b0;
      param_ok      <= 1'b0;
      slices_four   <= 1'b0;
      slices_eight  <= 1'b0;
      pic_blank     <= 1'b0;
      clean_seen    <= 1'b0;
      fill_live     <= 1'b0;
      fill_apart    <= 1'b0;
      cur_pic       <= '0;
      cur_lc        <= '0;
      cur_ln        <= '0;
      height        <= '0;
      newest_open   <= 1'b0;
      last_payload  <= 1'b0;
    end else begin
      parse         <= parse_next;
      packet        <= packet_next;
      remaining     <= remaining_next;
      line_known    <= line_known_next;
      pic_started   <= pic_started_next;
      pic_recovered <= pic_recovered_next;
      param_ok      <= param_ok_next;
      slices_four   <= slices_four_next;
      slices_eight  <= slices_eight_next;
      pic_blank     <= pic_blank_next;
      clean_seen    <= clean_seen_next;
      fill_live     <= fill_live_next;
      fill_apart    <= fill_apart_next;
      cur_pic       <= cur_pic_next;
      cur_lc        <= cur_lc_next;
      cur_ln        <= cur_ln_next;
      height        <= height_next;
      total         <= total_next;
      newest_open   <= newest_open_next;
      last_payload  <= remaining_next == 6'd1;
    end

  always_ff @(posedge clk) begin
    target        <= target_next;
    chunk_queue   <= chunk_queue_next;
    chunk_index   <= chunk_index_next;
    chunk_last    <= chunk_last_next;
    chunk_length  <= chunk_length_next;
    param_pic     <= param_pic_next;
    param_lc      <= param_lc_next;
    param_count   <= param_count_next;
    param_height  <= param_height_next;
    param_total   <= param_total_next;
    set_ok        <= set_ok_next;
    set_eight     <= set_eight_next;
    crc           <= crc_next;
    first_lc      <= first_lc_next;
    newest_base   <= newest_base_next;
    fill_same_pic <= fill_same_pic_next;
    fill_lc       <= fill_lc_next;
    fill_base     <= fill_base_next;
    row_offset[0] <= row_offset_next[0];
    row_offset[1] <= row_offset_next[1];
    next_slice    <= next_slice_next;
    newest        <= newest_next;
    fill          <= fill_next;
    parked        <= parked_next;
  end

  // ==========================================================================
  // Descriptor writer
  // ==========================================================================

  // A bad block that starts a line can leave three entries waiting: the line
  // that was newest, the older line being filled and the new line. They go
  // out one a cycle, and the rest of the bad block changes none of them.
  line_t write_line;
  logic  write_now;

  assign write_now  = parked_dirty || fill_dirty || newest_dirty;
  assign write_line = parked_dirty ? parked : fill_dirty ? fill : newest;

  always_ff @(posedge clk)
    if (rst) begin
      parked_dirty <= 1'b0;
      fill_dirty   <= 1'b0;
      newest_dirty <= 1'b0;
    end else begin
      parked_dirty <= park;
      fill_dirty   <= fill_changed   || (fill_dirty && parked_dirty);
      newest_dirty <= newest_changed || (newest_dirty && (parked_dirty || fill_dirty));
    end

  // Whole-entry assignments with constant indices keep this portable.
  always_ff @(posedge clk) begin
    q_desc_slot[0] <= write_line.lc[4:0];
    q_desc_slot[1] <= write_line.lc[4:0];
    q_desc_data[0] <= {write_line.lc, write_line.pic, write_line.ln, write_line.ps,
                       write_line.blank, write_line.complete, write_line.length[0]};
    q_desc_data[1] <= {write_line.lc, write_line.pic, write_line.ln, write_line.ps,
                       write_line.blank, write_line.complete, write_line.length[1]};
  end

  always_ff @(posedge clk)
    if (rst) begin
      q_desc_write[0] <= 1'b0;
      q_desc_write[1] <= 1'b0;
    end else begin
      q_desc_write[0] <= write_now && write_enable;
      q_desc_write[1] <= write_now && write_enable;
    end

  // ==========================================================================
  // Queue rows, ring tags and events
  // ==========================================================================

  // Each write is qualified by the link state of the cycle in which it
  // lands, so nothing is queued in the cycle the link drops, before the
  // flush has reached these registers.

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      q_row_address[q] <= row_address_next[q];
      q_row_data[q]    <= s2_beat;
      q_tag_index[q]   <= tag_data_next.pic[2:0];
      q_tag_data[q]    <= tag_data_next;
    end
    event_data <= {s2_block_tag[9:8], s2_column, s2_picture_start, s2_lc};
  end

  always_ff @(posedge clk)
    if (rst) begin
      q_row_write[0]        <= 1'b0;
      q_row_write[1]        <= 1'b0;
      q_tag_write[0]        <= 1'b0;
      q_tag_write[1]        <= 1'b0;
      event_write           <= 1'b0;
      count_picture         <= 1'b0;
      count_line            <= 1'b0;
      count_chunk           <= 1'b0;
      count_packet_error    <= 1'b0;
      count_bad_block       <= 1'b0;
      count_blanked_picture <= 2'd0;
    end else begin
      q_row_write[0]        <= row_write_next[0] && write_enable;
      q_row_write[1]        <= row_write_next[1] && write_enable;
      q_tag_write[0]        <= tag_write_next    && write_enable;
      q_tag_write[1]        <= tag_write_next    && write_enable;
      event_write           <= event_write_next  && write_enable;
      count_picture         <= picture_pulse;
      count_line            <= line_pulse;
      count_chunk           <= chunk_pulse;
      count_packet_error    <= error_pulse;
      count_bad_block       <= bad_pulse;
      count_blanked_picture <= blanked_pulse;
    end

  assign waiting_clean  = !clean_seen;
  assign current_pic    = cur_pic;
  assign current_lc     = cur_lc;

  // ==========================================================================
  // Line state for the capture
  // ==========================================================================

  logic [3:0] previous_slices;

  always_ff @(posedge clk)
    if (rst)
      previous_slices <= '0;
    else if (new_picture)
      previous_slices <= {slices_eight, slices_four, 2'b00};

  // The first affected line is chosen as the bad-block branch would choose
  // it, so a good block reports the line that a bad one would have blanked.
  always_ff @(posedge clk) begin
    extract_state.link_up         <= write_enable && !rst;
    extract_state.block_start     <= s2_valid && s2_index == 8'd0 && !rst;
    extract_state.block_tag       <= s2_block_tag;
    extract_state.line_known      <= line_known;
    extract_state.newest_lc       <= cur_lc;
    extract_state.newest_ln       <= cur_ln;
    extract_state.pic             <= cur_pic;
    extract_state.slices          <= {slices_eight, slices_four, 2'b00};
    extract_state.previous_slices <= previous_slices;
    extract_state.total           <= (pic_started && param_ok) ? total[11:0] : 12'd0;
    extract_state.queuing         <= queuing;
    extract_state.blanked         <= pic_started && pic_blank;
    extract_state.affected_valid  <= line_known;
    extract_state.affected_lc     <= older_open ? fill.lc  : newest.lc;
    extract_state.affected_pic    <= older_open ? fill.pic : newest.pic;
    extract_state.line_start      <= s2_valid && s2_index == 8'd0 && s2_recovered && s2_line_start && !rst;
    extract_state.picture_start   <= s2_picture_start;
    extract_state.inferred        <= inferred_picture;
    extract_state.start_lc        <= s2_lc;
  end

endmodule
