// ============================================================================
// chunk_queue.sv    Line slots, parameter ring and slot tables
// ============================================================================

module chunk_queue
  import splitter_pkg::*;
(
  input  logic          write_clk,
  input  logic          row_write,
  input  logic [11:0]   row_address,
  input  logic [127:0]  row_data,
  input  logic          desc_write,
  input  logic [4:0]    desc_slot,
  input  descriptor_t   desc_data,
  input  logic          tag_write,
  input  logic [2:0]    tag_index,
  input  ring_tag_t     tag_data,

  input  logic          read_clk,
  input  logic          row_read,
  input  logic [11:0]   row_read_address,
  output logic [127:0]  row_read_data,
  input  logic [4:0]    desc_read_slot,
  output descriptor_t   desc_read_data,
  input  logic [2:0]    tag_read_index,
  output ring_tag_t     tag_read_data
);

  // ==========================================================================
  // Row memory
  // ==========================================================================

  // One DP16KD per 4 bits of the row, in 4096 x 4 mode, instantiated because
  // the mapper leaves the output register unused. That register drives
  // row_read_data, so the array's 5 ns clock-to-output stays inside the EBR,
  // and a row read in cycle t still arrives in cycle t+2.
  //
  // Whether the output register also needs CEB, or only OCEB, is not settled
  // for this device, so the design does not depend on it. OCEB is tied high
  // and CEB is high in the cycle of a read and in the cycle after it, when
  // row_read_address still holds the row read: it changes only with a read,
  // or at a tx reset, after which no row is used before the next read. The
  // repeated read returns the same row, and the register loads it in either
  // case. From then on CEB is low, the read latch and the register
  // keep the last row read, and the output does not change until the next
  // read. The simulation model has both behaviours
  // (+dp16kd_ce_gates_outreg).
  localparam int BANK_BITS = 4;
  localparam int BANKS     = 128 / BANK_BITS;

  logic [13:0] write_address;
  logic [13:0] read_address;
  logic        row_read_last;
  logic        read_enable;

  always_ff @(posedge read_clk)
    row_read_last <= row_read;

  assign read_enable = row_read || row_read_last;

  assign write_address = {row_address, 2'b00};
  assign read_address  = {row_read_address, 2'b00};

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [BANK_BITS-1:0] write_data;
    logic [BANK_BITS-1:0] read_data;

    assign write_data = row_data[b*BANK_BITS +: BANK_BITS];
    assign row_read_data[b*BANK_BITS +: BANK_BITS] = read_data;

    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A (BANK_BITS),
      .DATA_WIDTH_B (BANK_BITS),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .GSR          ("DISABLED")
    ) rows (
      // write port, dec
      .CLKA  (write_clk),      .CEA   (1'b1),           .OCEA  (1'b1),
      .WEA   (row_write),      .RSTA  (1'b0),
      .CSA2  (1'b0),           .CSA1  (1'b0),           .CSA0  (1'b0),
      .ADA13 (write_address[13]), .ADA12 (write_address[12]), .ADA11 (write_address[11]),
      .ADA10 (write_address[10]), .ADA9  (write_address[9]),  .ADA8  (write_address[8]),
      .ADA7  (write_address[7]),  .ADA6  (write_address[6]),  .ADA5  (write_address[5]),
      .ADA4  (write_address[4]),  .ADA3  (write_address[3]),  .ADA2  (write_address[2]),
      .ADA1  (write_address[1]),  .ADA0  (write_address[0]),
      .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
      .DIA11 (1'b0), .DIA10 (1'b0), .DIA9  (1'b0), .DIA8  (1'b0), .DIA7  (1'b0), .DIA6  (1'b0),
      .DIA5  (1'b0), .DIA4  (1'b0),
      .DIA3  (write_data[3]), .DIA2 (write_data[2]), .DIA1 (write_data[1]), .DIA0 (write_data[0]),
      .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (),
      .DOA9  (), .DOA8  (), .DOA7  (), .DOA6  (), .DOA5  (), .DOA4  (), .DOA3  (), .DOA2  (),
      .DOA1  (), .DOA0  (),

      // read port, tx
      .CLKB  (read_clk),       .CEB   (read_enable),    .OCEB  (1'b1),
      .WEB   (1'b0),           .RSTB  (1'b0),
      .CSB2  (1'b0),           .CSB1  (1'b0),           .CSB0  (1'b0),
      .ADB13 (read_address[13]), .ADB12 (read_address[12]), .ADB11 (read_address[11]),
      .ADB10 (read_address[10]), .ADB9  (read_address[9]),  .ADB8  (read_address[8]),
      .ADB7  (read_address[7]),  .ADB6  (read_address[6]),  .ADB5  (read_address[5]),
      .ADB4  (read_address[4]),  .ADB3  (read_address[3]),  .ADB2  (read_address[2]),
      .ADB1  (read_address[1]),  .ADB0  (read_address[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
      .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
      .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (), .DOB10 (),
      .DOB9  (), .DOB8  (), .DOB7  (), .DOB6  (), .DOB5  (), .DOB4  (),
      .DOB3  (read_data[3]), .DOB2 (read_data[2]), .DOB1 (read_data[1]), .DOB0 (read_data[0])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // ==========================================================================
  // Slot descriptors and ring tags
  // ==========================================================================

  // Both tables are written in dec and read without a clock in tx. This is
  // safe by timing alone: every read whose data is used comes at least 5 us
  // after the entry's last write and 5 us before its next one, and the
  // crossing monitor of the testbench holds every case to that. Do not add a
  // synchronizer here.
  descriptor_t descriptors [SLOTS];
  ring_tag_t   ring_tags   [RING_ENTRIES];

  initial begin
    for (int s = 0; s < SLOTS; s++)
      descriptors[s] = '0;
    for (int e = 0; e < RING_ENTRIES; e++)
      ring_tags[e] = '0;
  end

  always_ff @(posedge write_clk) begin
    if (desc_write)
      descriptors[desc_slot] <= desc_data;
    if (tag_write)
      ring_tags[tag_index] <= tag_data;
  end

  assign desc_read_data = descriptors[desc_read_slot];
  assign tag_read_data  = ring_tags[tag_read_index];

endmodule
