// ============================================================================
// deskew_lane.sv    Deskew buffer and verdict queue of one lane
// ============================================================================

module deskew_lane
  import splitter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [31:0] in_column,
  input  logic [7:0]  in_index,
  input  logic [9:0]  in_tag,
  input  logic        in_block_end,
  input  logic [3:0]  in_uncorrectable,

  output logic        head_valid,
  output logic [9:0]  head_tag,
  output logic [3:0]  head_uncorrectable,
  input  logic        head_pop,
  input  logic        head_skip,

  input  logic        read_enable,
  output logic [31:0] read_column,

  output logic [9:0]  level
);

  localparam int          DEPTH_BITS   = 9;
  localparam logic [9:0]  BLOCK        = 10'(DATA_COLUMNS);
  localparam int          VERDICTS     = 4;

  // ==========================================================================
  // Column store
  // ==========================================================================

  logic [31:0] memory [1 << DEPTH_BITS];

  logic [9:0]  committed;
  logic [9:0]  read_pointer;
  logic [7:0]  count;
  logic        block_active;
  logic        block_ok;

  logic        starting;
  logic        data_column;
  logic        in_block;
  logic [9:0]  write_address;
  logic [9:0]  used;
  logic        column_ok;
  logic        write_enable;

  assign starting      = in_index == 8'd0;
  assign data_column   = in_index < 8'(DATA_COLUMNS);
  assign in_block      = starting || block_active;
  assign write_address = committed + {2'b00, in_index};
  assign used          = write_address - read_pointer;

  // A column may only land where the reader has finished, so a lane that
  // runs too far ahead loses its block instead of overwriting older data.
  assign column_ok     = !used[DEPTH_BITS] && in_index == (starting ? 8'd0 : count);
  assign write_enable  = in_valid && data_column && in_block && !used[DEPTH_BITS];

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address[DEPTH_BITS-1:0]] <= in_column;

  always_ff @(posedge clk)
    if (read_enable)
      read_column <= memory[read_pointer[DEPTH_BITS-1:0]];

  ram_check #(.ADDR_BITS(DEPTH_BITS), .NAME("deskew")) collision (
    .clk           (clk),
    .write         (write_enable),
    .write_address (write_address[DEPTH_BITS-1:0]),
    .read          (read_enable),
    .read_address  (read_pointer[DEPTH_BITS-1:0])
  );

  // ==========================================================================
  // Verdict queue
  // ==========================================================================

  logic [9:0]  verdict_tag [VERDICTS];
  logic [3:0]  verdict_uncorrectable [VERDICTS];
  logic [2:0]  verdict_write;
  logic [2:0]  verdict_read;
  logic        verdict_full;
  logic        commit;

  assign verdict_full = (verdict_write - verdict_read) == 3'(VERDICTS);
  assign commit       = in_valid && in_block_end && block_active && block_ok &&
                        count == 8'(DATA_COLUMNS) && !verdict_full;

  assign head_valid         = verdict_write != verdict_read;
  assign head_tag           = verdict_tag[verdict_read[1:0]];
  assign head_uncorrectable = verdict_uncorrectable[verdict_read[1:0]];

  always_ff @(posedge clk)
    if (commit) begin
      verdict_tag[verdict_write[1:0]]           <= in_tag;
      verdict_uncorrectable[verdict_write[1:0]] <= in_uncorrectable;
    end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  always_ff @(posedge clk)
    if (rst) begin
      committed     <= '0;
      read_pointer  <= '0;
      count         <= '0;
      block_active  <= 1'b0;
      block_ok      <= 1'b0;
      verdict_write <= '0;
      verdict_read  <= '0;
      level         <= '0;
    end else begin
      if (in_valid && data_column && in_block) begin
        block_active <= 1'b1;
        block_ok     <= (starting || block_ok) && column_ok;
        count        <= in_index + 8'd1;
      end

      if (in_valid && in_block_end)
        block_active <= 1'b0;

      if (commit) begin
        committed     <= committed + BLOCK;
        verdict_write <= verdict_write + 3'd1;
      end

      if (head_pop)
        verdict_read <= verdict_read + 3'd1;

      if (head_skip)
        read_pointer <= read_pointer + BLOCK;
      else if (read_enable)
        read_pointer <= read_pointer + 10'd1;

      level <= committed + (block_active ? {2'b00, count} : 10'd0) - read_pointer;
    end

endmodule
