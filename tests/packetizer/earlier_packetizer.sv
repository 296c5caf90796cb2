// ============================================================================
// earlier_packetizer.sv    Packetizer of commit 7802aee, kept as a planted fault
// ============================================================================

module packetizer
  import splitter_pkg::*;
#(
  parameter int HALF = 0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         line_start,
  input  logic         line_send,
  input  logic [13:0]  line_lc,
  input  logic [11:0]  line_ln,
  input  logic         line_ps,
  input  logic [7:0]   line_pic,
  input  descriptor_t  line_desc [2],

  output logic         row_read,
  output logic [11:0]  row_read_address,
  input  logic [127:0] row_read_data,

  output logic [31:0]  word,
  output logic         line_cut
);

  localparam logic       HALF_BIT     = 1'(HALF);
  localparam int         PREPARE_LAST = 11;
  localparam logic [3:0] RING_PREFIX  = 4'(RING_BASE >> 8);
  localparam logic [7:0] PARAM_LENGTH = 8'(PARAM_BYTES);

  // header check over 14 zero bytes
  localparam logic [15:0] CRC16_EMPTY  = crc_pkg::crc16_serial(16'hFFFF, 128'd0, 14);

  // ==========================================================================
  // Line capture
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    SYNC,
    LINE_WORD,
    PARAM_HEADER,
    PARAM_PAYLOAD,
    CHUNK_HEADER,
    CHUNK_PAYLOAD
  } phase_t;

  phase_t      phase;
  logic        send;
  logic        first_line;
  logic [13:0] lc;
  logic [11:0] ln;
  logic [7:0]  pic;
  descriptor_t desc;

  // ==========================================================================
  // Line preparation
  // ==========================================================================

  logic [3:0]  prepare_count;
  logic [3:0]  prepare_step;
  logic        prepare_multiply;
  logic [31:0] line_word;
  logic [15:0] param_header_crc;
  logic [15:0] param_crc_part [4];
  logic        param_present;
  logic [7:0]  source_slices;
  logic [23:0] width_product;
  logic [15:0] width_multiplicand;
  logic [7:0]  width_multiplier;
  logic [15:0] regenerated_width;

  // chunks of the line, in order of k
  logic [15:0]             chunk_header_crc [QUEUE_CHUNKS];
  logic [15:0]             chunk_crc_part   [3];
  logic [15:0]             chunk_crc_length [QUEUE_CHUNKS];
  logic [11:0]             chunk_base       [QUEUE_CHUNKS];
  logic [6:0]              chunk_rows       [QUEUE_CHUNKS];
  logic [QUEUE_CHUNKS-1:0] chunk_present;
  logic                    chunk_any;
  logic [1:0]              chunk_first;
  logic [QUEUE_CHUNKS-1:0] chunk_more;
  logic [1:0]              chunk_after      [QUEUE_CHUNKS];

  // PIC, LC, LN and LEN groups of a header
  localparam logic [4*112-1:0] HEADER_PART = {
    {64'b0, 48'hFFFF_FFFF_FFFF},
    {36'b0, 28'hFFF_FFFF, 48'b0},
    {18'b0, 18'h3_FFFF, 76'b0},
    {18'h3_FFFF, 94'b0}
  };

  logic [111:0] param_header_fields;
  logic [111:0] chunk_header_fields;
  logic [111:0] chunk_length_fields [QUEUE_CHUNKS];

  assign param_header_fields = {TYPE_PARAM, pic, 2'b00, lc, 16'h0000,
                                8'h00, 8'h00, 8'h00, PARAM_LENGTH, 32'h0};

  // Chunk headers of a line differ only in SLICE and LEN. The PIC, LC and LN
  // groups are checked once with both zero, and each chunk adds its LEN group
  // and the constant term of its SLICE.
  assign chunk_header_fields = {TYPE_CHUNK, desc.pic, 2'b00, desc.lc, 4'h0, desc.ln,
                                8'h00, 8'h00, 16'h0000, 32'h0};

  logic [9:0]   chunk_length [QUEUE_CHUNKS];

  for (genvar k = 0; k < QUEUE_CHUNKS; k++) begin : g_chunk_fields
    assign chunk_length[k]        = desc.length[k];
    assign chunk_length_fields[k] = {64'b0, 6'b0, chunk_length[k], 32'h0};
  end

  // header check term of a SLICE value
  function automatic logic [15:0] slice_crc(input logic [7:0] slice);
    return crc_pkg::crc16_data(crc_pkg::message_beat(128'({48'b0, slice, 56'b0})));
  endfunction

  // lowest chunk present, 0 when none
  function automatic logic [1:0] next_chunk(input logic [QUEUE_CHUNKS-1:0] present);
    next_chunk = '0;
    for (int k = QUEUE_CHUNKS - 1; k >= 0; k--)
      if (present[k])
        next_chunk = 2'(k);
  endfunction

  // Step enables come straight from flip-flops. prepare_step is one-hot on
  // counts 0 to 3 and prepare_multiply covers counts 3 to PREPARE_LAST.
  always_ff @(posedge clk)
    if (rst) begin
      prepare_step     <= '0;
      prepare_multiply <= 1'b0;
    end else begin
      prepare_step     <= {prepare_step[2:0] & {3{!line_start}}, line_start};
      prepare_multiply <= !line_start && (prepare_step[2] ||
                          (prepare_multiply && prepare_count != 4'(PREPARE_LAST)));
    end

  always_ff @(posedge clk) begin
    // line word and header checks, each check in four field groups
    if (prepare_step[0]) begin
      line_word[23:0]   <= {pic, 1'b0, HALF_BIT, first_line, !send, ln};
      for (int part = 0; part < 4; part++)
        param_crc_part[part] <= crc_pkg::crc16_data(crc_pkg::message_beat(
                                128'(param_header_fields & HEADER_PART[112*part +: 112])));
      for (int part = 0; part < 3; part++)
        chunk_crc_part[part] <= crc_pkg::crc16_data(crc_pkg::message_beat(
                                128'(chunk_header_fields & HEADER_PART[112*part +: 112])));
      for (int k = 0; k < QUEUE_CHUNKS; k++) begin
        chunk_crc_length[k] <= crc_pkg::crc16_data(crc_pkg::message_beat(
                               128'(chunk_length_fields[k])));
        chunk_rows[k]       <= 7'((11'(chunk_length[k]) + 11'd15) >> 4);
        chunk_present[k]    <= send && chunk_length[k] != '0;
      end
      chunk_base[0] <= {desc.lc[4:0], 7'b0} - {4'b0, desc.lc[4:0], 3'b0};
      param_present <= send && first_line;
    end
    if (prepare_step[1]) begin
      line_word[31:24] <= crc_pkg::crc8_data(crc_pkg::message_beat(128'(line_word[23:0])));
      param_header_crc <= CRC16_EMPTY ^ param_crc_part[0] ^ param_crc_part[1] ^
                          param_crc_part[2] ^ param_crc_part[3];
      for (int k = 0; k < QUEUE_CHUNKS; k++)
        chunk_header_crc[k] <= CRC16_EMPTY ^ slice_crc(8'(k)) ^ chunk_crc_length[k] ^
                               chunk_crc_part[0] ^ chunk_crc_part[1] ^ chunk_crc_part[2];
    end

    // chunk rows packed back to back, one base a cycle
    for (int k = 1; k < QUEUE_CHUNKS; k++)
      if (prepare_step[k])
        chunk_base[k] <= chunk_base[k-1] + {5'b0, chunk_rows[k-1]};

    // sending order, the first chunk and the one after each
    if (prepare_step[1]) begin
      chunk_any   <= chunk_present != '0;
      chunk_first <= next_chunk(chunk_present);
      for (int k = 0; k < QUEUE_CHUNKS; k++) begin
        chunk_more[k]  <= (chunk_present >> (k + 1)) != '0;
        chunk_after[k] <= next_chunk(chunk_present >> (k + 1)) + 2'(k + 1);
      end
    end

    // parameter row 0 fields
    if (prepare_step[2]) begin
      source_slices      <= row_read_data[55:48];
      width_multiplicand <= {row_read_data[71:64], row_read_data[79:72]};
      width_multiplier   <= row_read_data[55:48];
      width_product      <= '0;
    end

    // WIDTH = SWIDTH x SLICES / 2 by shift and add, to keep the multipliers free
    if (prepare_multiply) begin
      if (width_multiplier[0])
        width_product <= width_product + {8'b0, width_multiplicand};
      width_multiplicand <= {width_multiplicand[14:0], 1'b0};
      width_multiplier   <= {1'b0, width_multiplier[7:1]};
    end
  end

  assign regenerated_width = width_product[16:1];

  // ==========================================================================
  // Word sequencer
  // ==========================================================================

  typedef struct packed {
    phase_t     phase;
    logic [1:0] chunk;
    logic [2:0] row;
    logic [1:0] index;
  } token_t;

  localparam token_t IDLE_TOKEN = {IDLE, 2'b0, 3'b0, 2'b0};

  logic [1:0]  chunk;
  logic [2:0]  param_row;
  logic [1:0]  word_index;
  logic [6:0]  rows_left;
  logic [11:0] row_address_next;
  logic        last_row;
  logic [11:0] current_base;
  logic [6:0]  current_rows;
  logic        current_more;
  logic [1:0]  current_after;
  token_t      head_token;
  token_t      [5:1] token;

  // A row lasts four cycles and a chunk at least eight, so these can lag by
  // two.
  always_ff @(posedge clk) begin
    row_address_next <= row_read_address + 1'b1;
    last_row         <= rows_left == 7'd1;
    current_base     <= chunk_base[chunk];
    current_rows     <= chunk_rows[chunk];
    current_more     <= chunk_more[chunk];
    current_after    <= chunk_after[chunk];
  end

  // Steps of the next cycle
  //
  // Every change of phase, row or chunk is decided a cycle early into a step
  // flag, so that each enable of the sequencer state is one LUT from a
  // flip-flop. The decision is taken in the cycle before the last word of a
  // header or row, from state that changes only on such a last word.
  logic        plan_phase;
  phase_t      plan_target;
  logic        plan_param;
  logic        plan_rows;
  logic        plan_chunk;
  logic        plan_read;
  logic [11:0] plan_address;

  logic        step_phase;
  phase_t      step_target;
  logic        step_param;
  logic [2:0]  step_param_row;
  logic        step_rows;
  logic        step_rows_load;
  logic        step_chunk;
  logic        step_chunk_first;
  logic        step_read;
  logic [11:0] step_address;

  logic        before_last_word;

  assign before_last_word = word_index == 2'd2;

  always_comb begin
    plan_phase   = 1'b0;
    plan_target  = IDLE;
    plan_param   = 1'b0;
    plan_rows    = 1'b0;
    plan_chunk   = 1'b0;
    plan_read    = 1'b0;
    plan_address = {RING_PREFIX, pic[2:0], 5'd0};

    unique case (phase)
      IDLE: ;

      PREPARE:
        if (prepare_count == 4'(PREPARE_LAST - 1)) begin
          plan_phase  = 1'b1;
          plan_target = SYNC;
        end else if (prepare_count == 4'(PREPARE_LAST)) begin
          plan_phase  = 1'b1;
          plan_target = LINE_WORD;
        end

      SYNC: begin
        plan_phase = 1'b1;
        if (param_present) begin
          plan_target = PARAM_HEADER;
        end else if (chunk_any) begin
          plan_target = CHUNK_HEADER;
          plan_chunk  = 1'b1;
        end
      end

      LINE_WORD: ;

      PARAM_HEADER: begin
        plan_phase  = before_last_word;
        plan_target = PARAM_PAYLOAD;
        plan_param  = before_last_word;
        plan_read   = before_last_word;
      end

      PARAM_PAYLOAD: begin
        plan_address = {RING_PREFIX, pic[2:0], 2'b00, param_row + 1'b1};
        if (param_row != 3'(PARAM_ROWS - 1)) begin
          plan_param = before_last_word;
          plan_read  = before_last_word;
        end else begin
          plan_phase = before_last_word;
          if (chunk_any) begin
            plan_target = CHUNK_HEADER;
            plan_chunk  = before_last_word;
          end
        end
      end

      CHUNK_HEADER: begin
        plan_phase   = before_last_word;
        plan_target  = CHUNK_PAYLOAD;
        plan_rows    = before_last_word;
        plan_read    = before_last_word;
        plan_address = current_base;
      end

      CHUNK_PAYLOAD: begin
        plan_address = row_address_next;
        if (!last_row) begin
          plan_rows = before_last_word;
          plan_read = before_last_word;
        end else begin
          plan_phase = before_last_word;
          if (current_more) begin
            plan_target = CHUNK_HEADER;
            plan_chunk  = before_last_word;
          end
        end
      end

      default: ;
    endcase
  end

  always_ff @(posedge clk)
    if (rst || line_start) begin
      step_phase <= 1'b0;
      step_param <= 1'b0;
      step_rows  <= 1'b0;
      step_chunk <= 1'b0;
      step_read  <= 1'b0;
    end else begin
      step_phase <= plan_phase;
      step_param <= plan_param;
      step_rows  <= plan_rows;
      step_chunk <= plan_chunk;
      step_read  <= plan_read;
    end

  always_ff @(posedge clk) begin
    step_target      <= plan_target;
    step_param_row   <= phase == PARAM_HEADER ? 3'd0 : param_row + 1'b1;
    step_rows_load   <= phase == CHUNK_HEADER;
    step_chunk_first <= phase == SYNC || phase == PARAM_PAYLOAD;
    step_address     <= plan_address;
  end

  // Sequencer state
  always_ff @(posedge clk) begin
    row_read <= 1'b0;
    line_cut <= 1'b0;

    if (rst) begin
      phase            <= IDLE;
      prepare_count    <= '0;
      word_index       <= '0;
      param_row        <= '0;
      rows_left        <= '0;
      chunk            <= '0;
      row_read_address <= '0;

    end else if (line_start) begin
      line_cut         <= phase != IDLE || token[1].phase != IDLE || token[2].phase != IDLE;
      phase            <= PREPARE;
      prepare_count    <= '0;
      send             <= line_send;
      first_line       <= line_ps;
      lc               <= line_lc;
      ln               <= line_ln;
      pic              <= line_pic;
      desc             <= line_desc[HALF];
      row_read         <= 1'b1;
      row_read_address <= {RING_PREFIX, line_pic[2:0], 5'd0};

    end else begin
      if (phase == PREPARE)
        prepare_count <= prepare_count + 1'b1;

      if (phase == LINE_WORD)
        word_index <= '0;
      else if (phase == PARAM_HEADER || phase == PARAM_PAYLOAD ||
               phase == CHUNK_HEADER || phase == CHUNK_PAYLOAD)
        word_index <= word_index + 1'b1;

      if (step_phase)
        phase <= step_target;

      if (step_param)
        param_row <= step_param_row;

      if (step_rows)
        rows_left <= step_rows_load ? current_rows : rows_left - 1'b1;

      if (step_chunk)
        chunk <= step_chunk_first ? chunk_first : current_after;

      if (step_read) begin
        row_read         <= 1'b1;
        row_read_address <= step_address;
      end
    end
  end

  // ==========================================================================
  // Word pipeline
  // ==========================================================================
  // Row data of a read issued with the head token arrives with token[2] and
  // is held for the row's four words.

  always_comb
    if (phase == IDLE || phase == PREPARE)
      head_token = IDLE_TOKEN;
    else
      head_token = {phase, chunk, param_row, word_index};

  always_ff @(posedge clk)
    if (rst || line_start) begin
      for (int s = 1; s <= 5; s++)
        token[s] <= IDLE_TOKEN;
    end else begin
      token[1] <= head_token;
      for (int s = 2; s <= 5; s++)
        token[s] <= token[s-1];
    end

  // Token decodes are registered one stage ahead of their use.
  logic row_arrives;
  logic take_row;
  logic take_width;
  logic take_slices;
  logic crc_start;
  logic crc_step;
  logic crc_word;

  always_ff @(posedge clk)
    if (rst || line_start) begin
      row_arrives <= 1'b0;
      take_row    <= 1'b0;
      take_width  <= 1'b0;
      take_slices <= 1'b0;
      crc_start   <= 1'b0;
      crc_step    <= 1'b0;
      crc_word    <= 1'b0;
    end else begin
      row_arrives <= (token[1].phase == PARAM_PAYLOAD || token[1].phase == CHUNK_PAYLOAD) &&
                     token[1].index == 2'd0;
      take_row    <= token[2].phase == PARAM_PAYLOAD || token[2].phase == CHUNK_PAYLOAD;
      take_width  <= token[2].phase == PARAM_PAYLOAD && token[2].row == 3'd0 &&
                     token[2].index == 2'd0;
      take_slices <= token[2].phase == PARAM_PAYLOAD && token[2].row == 3'd0 &&
                     token[2].index == 2'd1;
      crc_start   <= token[4].phase == PARAM_HEADER;
      crc_step    <= token[4].phase == PARAM_PAYLOAD &&
                     !(token[4].row == 3'(PARAM_ROWS - 1) && token[4].index == 2'd3);
      crc_word    <= token[4].phase == PARAM_PAYLOAD &&
                     token[4].row == 3'(PARAM_ROWS - 1) && token[4].index == 2'd3;
    end

  // row hold
  logic [127:0] row_buffer;

  always_ff @(posedge clk)
    if (row_arrives)
      row_buffer <= row_read_data;

  // word selection
  logic [31:0]  row_word;
  logic [127:0] param_header_beat;
  logic [127:0] chunk_header_beat;
  logic [31:0]  fixed_word;
  logic [31:0]  data_next;
  logic [31:0]  data_word;

  logic [1:0]   header_slice;
  logic [9:0]   header_length;
  logic [15:0]  header_crc;

  // chunk fields, a stage ahead
  always_ff @(posedge clk) begin
    header_slice  <= token[1].chunk;
    header_length <= chunk_length[token[1].chunk];
    header_crc    <= chunk_header_crc[token[1].chunk];
  end

  assign param_header_beat = {param_header_fields, param_header_crc};
  assign chunk_header_beat = {chunk_header_fields[111:64], 6'b0, header_slice, 8'h00,
                              6'b0, header_length, 32'h0, header_crc};

  // Words that need no row data are chosen a stage early.
  always_ff @(posedge clk)
    if (rst || line_start)
      fixed_word <= IDLE_WORD;
    else
      unique case (token[2].phase)
        SYNC:         fixed_word <= LINE_SYNC;
        LINE_WORD:    fixed_word <= line_word;
        PARAM_HEADER: fixed_word <= param_header_beat[127 - 32*int'(token[2].index) -: 32];
        CHUNK_HEADER: fixed_word <= chunk_header_beat[127 - 32*int'(token[2].index) -: 32];
        default:      fixed_word <= IDLE_WORD;
      endcase

  always_comb
    for (int j = 0; j < 4; j++)
      row_word[31 - 8*j -: 8] = row_buffer[8*(4*int'(token[3].index) + j) +: 8];

  always_comb begin
    data_next = take_row ? row_word : fixed_word;
    if (take_width)
      data_next[31:16] = regenerated_width;
    if (take_slices)
      data_next[15:0] = {1'b0, source_slices[7:1], 7'b0, HALF_BIT};
  end

  always_ff @(posedge clk)
    if (rst)
      data_word <= IDLE_WORD;
    else
      data_word <= data_next;

  // ==========================================================================
  // Parameter check and output register
  // ==========================================================================

  // The data term of the check is taken a stage ahead of the state term.
  logic [31:0] word_stage;
  logic [31:0] data_term;
  logic [31:0] param_crc;

  always_ff @(posedge clk) begin
    data_term <= crc_pkg::crc32_data(crc_pkg::message_beat(128'(data_word)));
    if (crc_start)
      param_crc <= '1;
    else if (crc_step)
      param_crc <= crc_pkg::crc32_advance_word(param_crc) ^ data_term;
  end

  always_ff @(posedge clk)
    if (rst) begin
      word_stage <= IDLE_WORD;
      word       <= IDLE_WORD;
    end else begin
      word_stage <= data_word;
      word       <= crc_word ? ~param_crc : word_stage;
    end

  // ==========================================================================
  // Unused fields
  // ==========================================================================

  logic unused;
  assign unused = ^{source_slices[0], desc.ps, desc.blank, desc.complete};

endmodule
