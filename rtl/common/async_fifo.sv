// ============================================================================
// async_fifo.sv    Dual-clock FIFO with Gray pointers
// ============================================================================

// A reset of either side resets both, so neither side ever sees a pointer
// that the other side has abandoned. rst_any must be the OR of both domain
// resets. Read data appears the cycle after read_enable, or two cycles after
// with OUTPUT_REGISTER.
//
// The read side converts the synchronized write pointer to binary in one
// register stage, so empty is one cycle more pessimistic. The write side
// converts the read pointer in two stages of one LUT level each and
// registers full from the level, so full sees the read pointer four write
// cycles after it changed and asserts from DEPTH - 1 entries. These delays
// only make empty and full more pessimistic, never optimistic, and they keep
// every path from a write-side synchronizer flop to one LUT level.

module async_fifo #(
  parameter int WIDTH           = 36,
  parameter int ADDR_BITS       = 9,
  parameter bit OUTPUT_REGISTER = 1'b0
) (
  input  logic                 rst_any,

  input  logic                 write_clk,
  input  logic                 write_enable,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic                 write_in_reset,

  input  logic                 read_clk,
  input  logic                 read_enable,
  output logic [WIDTH-1:0]     read_data,
  output logic                 read_valid,
  output logic                 read_empty,
  output logic [ADDR_BITS:0]   read_level,
  output logic                 read_in_reset
);

  localparam int DEPTH = 1 << ADDR_BITS;

  // ------------------------------------------------------------------ Gray conversion
  // Bit i of the binary value is the parity of Gray bits ADDR_BITS down to i.
  // group_parity takes the parity of four bits from i upwards, and
  // combine_groups adds up to four of those, which covers 16 pointer bits.

  function automatic logic [ADDR_BITS:0] group_parity(input logic [ADDR_BITS:0] gray);
    for (int i = 0; i <= ADDR_BITS; i++)
      group_parity[i] = ^((gray >> i) & (ADDR_BITS + 1)'(4'hF));
  endfunction

  function automatic logic [ADDR_BITS:0] combine_groups(input logic [ADDR_BITS:0] parity);
    for (int i = 0; i <= ADDR_BITS; i++) begin
      combine_groups[i] = 1'b0;
      for (int j = i; j <= ADDR_BITS; j = j + 4)
        combine_groups[i] = combine_groups[i] ^ parity[j];
    end
  endfunction

  if (ADDR_BITS > 15) begin : address_check
    $error("async_fifo: the two-stage Gray conversion covers at most 15 address bits");
  end

  // ------------------------------------------------------------------ resets
  logic write_rst, read_rst;

  reset_sync write_reset (.clk(write_clk), .rst_in(rst_any), .rst_out(write_rst));
  reset_sync read_reset  (.clk(read_clk),  .rst_in(rst_any), .rst_out(read_rst));

  assign write_in_reset = write_rst;
  assign read_in_reset  = read_rst;

  // ------------------------------------------------------------------ storage
  logic [WIDTH-1:0] memory [DEPTH];

  // ------------------------------------------------------------------ pointers
  logic [ADDR_BITS:0] write_binary, write_gray;
  logic [ADDR_BITS:0] read_binary, read_gray;

  // ------------------------------------------------------------------ write side
  logic [ADDR_BITS:0] read_gray_at_write, read_parity_at_write, read_binary_at_write;
  logic [ADDR_BITS:0] write_level;
  logic               write_full_registered;
  logic               write_accept;

  (* async_reg = "true" *) logic [ADDR_BITS:0] read_gray_sync [2];

  always_ff @(posedge write_clk) begin
    read_gray_sync[0] <= read_gray;
    read_gray_sync[1] <= read_gray_sync[0];
  end
  assign read_gray_at_write = read_gray_sync[1];

  // Gray to binary in two stages
  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      read_parity_at_write <= '0;
      read_binary_at_write <= '0;
    end else begin
      read_parity_at_write <= group_parity(read_gray_at_write);
      read_binary_at_write <= combine_groups(read_parity_at_write);
    end

  // Full one entry early, because it takes effect a cycle after the level
  // it was computed from.
  assign write_level = write_binary - read_binary_at_write;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) write_full_registered <= 1'b0;
    else           write_full_registered <= write_level >= (ADDR_BITS + 1)'(DEPTH - 1);

  assign write_full   = write_rst || write_full_registered;
  assign write_accept = write_enable && !write_full;

  always_ff @(posedge write_clk)
    if (write_accept)
      memory[write_binary[ADDR_BITS-1:0]] <= write_data;

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary + 1'b1;
      write_gray   <= (write_binary + 1'b1) ^ ((write_binary + 1'b1) >> 1);
    end

  // ------------------------------------------------------------------ read side
  logic [ADDR_BITS:0] write_binary_at_read;
  logic               read_accept;

  (* async_reg = "true" *) logic [ADDR_BITS:0] write_gray_sync [2];

  always_ff @(posedge read_clk) begin
    write_gray_sync[0] <= write_gray;
    write_gray_sync[1] <= write_gray_sync[0];
  end

  always_ff @(posedge read_clk)
    for (int i = ADDR_BITS; i >= 0; i--)
      write_binary_at_read[i] <= ^(write_gray_sync[1] >> i);

  assign read_empty  = read_rst || (write_binary_at_read == read_binary);
  assign read_accept = read_enable && !read_empty;

  // The level is registered, because its reader may sit across the die.
  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) read_level <= '0;
    else          read_level <= write_binary_at_read - read_binary;

  logic [WIDTH-1:0] memory_data;
  logic             memory_valid;

  always_ff @(posedge read_clk)
    if (read_accept)
      memory_data <= memory[read_binary[ADDR_BITS-1:0]];

  if (OUTPUT_REGISTER) begin : output_stage
    always_ff @(posedge read_clk or posedge read_rst)
      if (read_rst) read_valid <= 1'b0;
      else          read_valid <= memory_valid;

    always_ff @(posedge read_clk)
      read_data <= memory_data;
  end else begin : direct_output
    assign read_valid = memory_valid;
    assign read_data  = memory_data;
  end

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_binary  <= '0;
      read_gray    <= '0;
      memory_valid <= 1'b0;
    end else begin
      memory_valid <= read_accept;
      if (read_accept) begin
        read_binary <= read_binary + 1'b1;
        read_gray   <= (read_binary + 1'b1) ^ ((read_binary + 1'b1) >> 1);
      end
    end

endmodule
