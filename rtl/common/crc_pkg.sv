// ============================================================================
// crc_pkg.sv    Link and output CRC functions
// ============================================================================

package crc_pkg;

  // CRC-8 polynomial 0x07 and CRC-16 polynomial 0x1021 shift most significant
  // bit first. CRC-32 is polynomial 0x04C11DB7 reflected, least significant
  // bit first.
  localparam logic [7:0]  CRC8_POLY  = 8'h07;
  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [31:0] CRC32_POLY = 32'hEDB8_8320;

  // ==========================================================================
  // Bit-serial definitions
  // ==========================================================================

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] state;
    state = crc ^ data;
    for (int i = 0; i < 8; i++)
      state = {state[6:0], 1'b0} ^ (state[7] ? CRC8_POLY : 8'h00);
    return state;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] state;
    state = crc ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      state = {state[14:0], 1'b0} ^ (state[15] ? CRC16_POLY : 16'h0000);
    return state;
  endfunction

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] state;
    state = crc ^ {24'h000000, data};
    for (int i = 0; i < 8; i++)
      state = {1'b0, state[31:1]} ^ (state[0] ? CRC32_POLY : 32'h0000_0000);
    return state;
  endfunction

  // ==========================================================================
  // Messages in a beat
  // ==========================================================================

  // A message of up to 16 bytes is held as on the merged stream, byte b of a
  // beat in bits 8b+7:8b, and a shorter one takes the last bytes of the beat.
  // Leading zero bytes leave the data term unchanged, so one matrix serves
  // every message length. A field packed first byte high, and zero above its
  // last byte, is turned into that order by reversing all 16 bytes.
  function automatic logic [127:0] message_beat(input logic [127:0] message);
    for (int b = 0; b < 16; b++)
      message_beat[8*b +: 8] = message[8*(15-b) +: 8];
  endfunction

  function automatic logic [7:0] crc8_serial(input logic [7:0] seed, input logic [127:0] beat,
                                             input int bytes);
    crc8_serial = seed;
    for (int b = 16 - bytes; b < 16; b++)
      crc8_serial = crc8_byte(crc8_serial, beat[8*b +: 8]);
  endfunction

  function automatic logic [15:0] crc16_serial(input logic [15:0] seed, input logic [127:0] beat,
                                               input int bytes);
    crc16_serial = seed;
    for (int b = 16 - bytes; b < 16; b++)
      crc16_serial = crc16_byte(crc16_serial, beat[8*b +: 8]);
  endfunction

  function automatic logic [31:0] crc32_serial(input logic [31:0] seed, input logic [127:0] beat,
                                               input int bytes);
    crc32_serial = seed;
    for (int b = 16 - bytes; b < 16; b++)
      crc32_serial = crc32_byte(crc32_serial, beat[8*b +: 8]);
  endfunction

  // ==========================================================================
  // Matrices
  // ==========================================================================

  // Every term is linear, so each is a constant matrix and every output bit
  // one flat XOR of exactly its input bits. Unrolled shift loops give the
  // same logic but take abc9 over ten minutes. Row i of a matrix sits at
  // bits [width*i +: width], because packed array parameters are not
  // portable between simulators.
  function automatic logic [8*128-1:0] crc8_data_matrix();
    for (int j = 0; j < 128; j++) begin
      logic [7:0] column;
      column = crc8_serial(8'h00, 128'd1 << j, 16);
      for (int i = 0; i < 8; i++)
        crc8_data_matrix[128*i + j] = column[i];
    end
  endfunction

  function automatic logic [16*128-1:0] crc16_data_matrix();
    for (int j = 0; j < 128; j++) begin
      logic [15:0] column;
      column = crc16_serial(16'h0000, 128'd1 << j, 16);
      for (int i = 0; i < 16; i++)
        crc16_data_matrix[128*i + j] = column[i];
    end
  endfunction

  function automatic logic [32*128-1:0] crc32_data_matrix();
    for (int j = 0; j < 128; j++) begin
      logic [31:0] column;
      column = crc32_serial(32'd0, 128'd1 << j, 16);
      for (int i = 0; i < 32; i++)
        crc32_data_matrix[128*i + j] = column[i];
    end
  endfunction

  function automatic logic [32*32-1:0] crc32_advance_matrix(input int bytes);
    for (int j = 0; j < 32; j++) begin
      logic [31:0] column;
      column = crc32_serial(32'd1 << j, 128'd0, bytes);
      for (int i = 0; i < 32; i++)
        crc32_advance_matrix[32*i + j] = column[i];
    end
  endfunction

  // A big-endian CRC-32 in the last four bytes of a beat changes the data
  // term by this map of the top word alone.
  function automatic logic [32*32-1:0] crc32_swap_matrix();
    for (int j = 0; j < 32; j++) begin
      logic [31:0] word;
      logic [31:0] column;
      word   = 32'd1 << j;
      column = crc32_serial(32'd0, {word, 96'd0}, 16) ^
               crc32_serial(32'd0, {word[7:0], word[15:8], word[23:16], word[31:24], 96'd0}, 16);
      for (int i = 0; i < 32; i++)
        crc32_swap_matrix[32*i + j] = column[i];
    end
  endfunction

  localparam logic [8*128-1:0]  CRC8_DATA          = crc8_data_matrix();
  localparam logic [16*128-1:0] CRC16_DATA         = crc16_data_matrix();
  localparam logic [32*128-1:0] CRC32_DATA         = crc32_data_matrix();
  localparam logic [32*32-1:0]  CRC32_ADVANCE_BEAT = crc32_advance_matrix(16);
  localparam logic [32*32-1:0]  CRC32_ADVANCE_WORD = crc32_advance_matrix(4);
  localparam logic [32*32-1:0]  CRC32_SWAP         = crc32_swap_matrix();

  // ==========================================================================
  // Terms
  // ==========================================================================

  function automatic logic [7:0] crc8_data(input logic [127:0] beat);
    for (int i = 0; i < 8; i++)
      crc8_data[i] = ^(beat & CRC8_DATA[128*i +: 128]);
  endfunction

  function automatic logic [15:0] crc16_data(input logic [127:0] beat);
    for (int i = 0; i < 16; i++)
      crc16_data[i] = ^(beat & CRC16_DATA[128*i +: 128]);
  endfunction

  function automatic logic [31:0] crc32_data(input logic [127:0] beat);
    for (int i = 0; i < 32; i++)
      crc32_data[i] = ^(beat & CRC32_DATA[128*i +: 128]);
  endfunction

  // state after 16 zero bytes
  function automatic logic [31:0] crc32_advance_beat(input logic [31:0] state);
    for (int i = 0; i < 32; i++)
      crc32_advance_beat[i] = ^(state & CRC32_ADVANCE_BEAT[32*i +: 32]);
  endfunction

  // state after 4 zero bytes
  function automatic logic [31:0] crc32_advance_word(input logic [31:0] state);
    for (int i = 0; i < 32; i++)
      crc32_advance_word[i] = ^(state & CRC32_ADVANCE_WORD[32*i +: 32]);
  endfunction

  function automatic logic [31:0] crc32_swap(input logic [31:0] word);
    for (int i = 0; i < 32; i++)
      crc32_swap[i] = ^(word & CRC32_SWAP[32*i +: 32]);
  endfunction

endpackage
