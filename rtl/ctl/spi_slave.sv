// ============================================================================
// spi_slave.sv    Oversampled mode 0 SPI slave
// ============================================================================

// Flops without a reset take their configuration value from the declaration.
/* verilator lint_off PROCASSINIT */

module spi_slave
  import host_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // pins
  input  logic         spi_sck,
  input  logic         spi_cs_n,
  input  logic         spi_mosi,
  output logic         spi_miso,
  output logic         spi_miso_enable,

  // register bus access
  output logic         access_valid,
  input  logic         access_ready,
  output logic         access_write,
  output logic [15:2]  access_address,
  output logic [31:0]  access_write_data,
  input  logic         access_done,
  input  bus_status_t  access_status,
  input  logic [31:0]  access_read_data
);

  localparam logic [7:0] COMMAND_WRITE        = 8'h02;
  localparam logic [7:0] COMMAND_READ         = 8'h03;
  localparam logic [7:0] COMMAND_WRITE_REPEAT = 8'h12;
  localparam logic [7:0] COMMAND_READ_REPEAT  = 8'h13;

  localparam logic [6:0] LAST_COMMAND_BIT = 7'd7;
  localparam logic [6:0] LAST_ADDRESS_BIT = 7'd23;
  localparam logic [6:0] LAST_DUMMY_BIT   = 7'd39;
  localparam logic [6:0] FIRST_WORD_BIT   = 7'd40;
  localparam logic [6:0] LAST_DATA_BIT    = 7'd55;
  localparam logic [6:0] LAST_WORD_BIT    = 7'd71;

  // ==========================================================================
  // Pin synchronizers
  // ==========================================================================

  logic sck_synced;
  logic cs_n_synced;
  logic mosi_synced;
  logic sck_last = 1'b0;
  logic rising;

  sync_bit #(.INIT(1'b0)) sck_sync  (.clk(clk), .d(spi_sck),  .q(sck_synced));
  sync_bit #(.INIT(1'b1)) cs_n_sync (.clk(clk), .d(spi_cs_n), .q(cs_n_synced));
  sync_bit #(.INIT(1'b0)) mosi_sync (.clk(clk), .d(spi_mosi), .q(mosi_synced));

  always_ff @(posedge clk)
    sck_last <= sck_synced;

  assign rising = sck_synced && !sck_last;

  // The output enable follows the pin itself, so MISO is released as soon as
  // the master deselects.
  assign spi_miso_enable = !spi_cs_n;

  // ==========================================================================
  // Frame
  // ==========================================================================
  // A frame whose CS_N fell during reset stays blocked until CS_N rises. In a
  // repeat frame the bit count wraps from 71 to 40, so the decodes of bits
  // 40, 55 and 71 come once for every word.

  logic        blocked;
  logic        selected;
  logic [6:0]  bit_count;
  logic [30:0] shift;
  logic [7:0]  command;
  logic [31:0] word;
  logic        frame_read;
  logic        frame_write;
  logic        repeat_read;
  logic        repeat_write;
  logic        repeat_frame;

  assign selected     = !cs_n_synced && !blocked;
  assign word         = {shift, mosi_synced};
  assign frame_read   = (command == COMMAND_READ);
  assign frame_write  = (command == COMMAND_WRITE);
  assign repeat_read  = (command == COMMAND_READ_REPEAT);
  assign repeat_write = (command == COMMAND_WRITE_REPEAT);
  assign repeat_frame = repeat_read || repeat_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked   <= 1'b1;
      bit_count <= '0;
      command   <= '0;
    end else if (!selected) begin
      blocked   <= blocked && !cs_n_synced;
      bit_count <= '0;
      command   <= '0;
    end else if (rising) begin
      if (repeat_frame && bit_count == LAST_WORD_BIT)
        bit_count <= FIRST_WORD_BIT;
      else if (bit_count != 7'h7F)
        bit_count <= bit_count + 7'd1;
      if (bit_count == LAST_COMMAND_BIT)
        command <= word[7:0];
    end
  end

  always_ff @(posedge clk)
    if (selected && rising) begin
      shift <= word[30:0];
      if (bit_count == LAST_ADDRESS_BIT)
        access_address <= word[15:2];
      if (bit_count == LAST_DATA_BIT)
        access_write_data <= word;
    end

  // ==========================================================================
  // Access
  // ==========================================================================
  // An access not yet taken when the frame ends is withdrawn. A done counts
  // for the latest access only, so one that ends after the next access was
  // requested is recorded in BUS_STATUS but never read out. Within the frame
  // timing of the interface neither happens, because every access ends within
  // 66 cycles and the next one is issued at least 17 bit times later.
  //
  // A read repeat frame of n words issues n + 1 reads, because the read for
  // the word after the last is issued before the master ends the frame.

  logic         issue_read;
  logic         issue_write;
  logic         owned;
  logic         result_valid;
  bus_status_t  result_status;
  logic [31:0]  result_data;

  always_comb begin
    issue_read  = 1'b0;
    issue_write = 1'b0;
    if (rising) begin
      issue_read  = (frame_read || repeat_read) && bit_count == LAST_ADDRESS_BIT;
      issue_write = (frame_write || repeat_write) && bit_count == LAST_DATA_BIT;

      // next read of a repeat frame with the first bit of each word
      if (repeat_read && bit_count == FIRST_WORD_BIT)
        issue_read = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !selected) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      owned        <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (access_valid && access_ready) begin
        access_valid <= 1'b0;
        owned        <= 1'b1;
      end else if (access_done) begin
        owned        <= 1'b0;
      end

      if (access_done && owned && !access_valid)
        result_valid <= 1'b1;

      if (issue_read || issue_write) begin
        access_valid <= 1'b1;
        access_write <= issue_write;
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk)
    if (access_done && owned) begin
      result_status <= access_status;
      result_data   <= access_read_data;
    end

  // ==========================================================================
  // MISO
  // ==========================================================================
  // The bit for rising edge n+1 is set after edge n is detected, between 40
  // and 60 ns after the edge, and a new byte is loaded after bit 7 of each
  // byte. A status byte without bit 7 set means the access had not ended.
  // Repeat reads shift out whole words instead, and a word whose read has
  // not ended with status done goes out as zero.

  logic [7:0] miso_shift;
  logic [3:0] next_byte;
  logic [7:0] byte_value;

  assign next_byte = bit_count[6:3] + 4'd1;

  always_comb begin
    byte_value = '0;
    if (result_valid && (frame_read || frame_write) && next_byte == 4'd9)
      byte_value = {6'b100000, result_status};
    else if (result_valid && frame_read)
      unique case (next_byte)
        4'd5:    byte_value = result_data[31:24];
        4'd6:    byte_value = result_data[23:16];
        4'd7:    byte_value = result_data[15:8];
        4'd8:    byte_value = result_data[7:0];
        default: byte_value = '0;
      endcase
  end

  always_ff @(posedge clk)
    if (rst || !selected)
      miso_shift <= '0;
    else if (rising)
      miso_shift <= (bit_count[2:0] == 3'd7) ? byte_value : {miso_shift[6:0], 1'b0};

  // repeat read words
  logic [31:0] word_shift;
  logic        word_ready;

  assign word_ready = result_valid && result_status == BUS_DONE;

  always_ff @(posedge clk)
    if (rst || !selected)
      word_shift <= '0;
    else if (rising) begin
      if (repeat_read && (bit_count == LAST_DUMMY_BIT || bit_count == LAST_WORD_BIT))
        word_shift <= word_ready ? result_data : '0;
      else
        word_shift <= {word_shift[30:0], 1'b0};
    end

  // Only one of the two shifters is ever loaded in a frame.
  assign spi_miso = miso_shift[7] || word_shift[31];

endmodule
