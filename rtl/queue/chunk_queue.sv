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

  // One bank per 4 bits keeps every EBR in 4096 x 4 mode. Left to itself the
  // mapper picks 2048 x 9 and puts a 2:1 mux behind the RAMs in the tx path.
  localparam int BANKS = 32;
  localparam int BANK_BITS = 128 / BANKS;

  logic [127:0] row_word;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [BANK_BITS-1:0] rows [QUEUE_ROWS];

    always_ff @(posedge write_clk)
      if (row_write)
        rows[row_address] <= row_data[b*BANK_BITS +: BANK_BITS];

    always_ff @(posedge read_clk)
      if (row_read)
        row_word[b*BANK_BITS +: BANK_BITS] <= rows[row_read_address];
  end

  always_ff @(posedge read_clk)
    row_read_data <= row_word;

  // ==========================================================================
  // Slot descriptors and ring tags
  // ==========================================================================

  // Both tables are written in dec and read without a clock in tx. This is
  // safe by timing alone: an entry is read more than 100 us after its last
  // write and more than 10 us before its next one, so its value is settled
  // at every read. Do not add a synchronizer here.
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
