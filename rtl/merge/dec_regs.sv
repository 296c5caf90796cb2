// ============================================================================
// dec_regs.sv    Lane and extractor registers of the dec window
// ============================================================================

module dec_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_request,
  input  logic        bus_write,
  // Writing any value clears a counter, and bits 1:0 select no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bus_address,
  input  logic [31:0] bus_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        bus_done,
  output logic [31:0] bus_read_data,
  output logic        bus_error,

  input  logic        header_error       [4],
  input  logic [2:0]  lane_codewords     [4],
  input  logic [5:0]  lane_corrected     [4],
  input  logic [2:0]  lane_uncorrectable [4],
  input  logic [9:0]  fifo_level         [4],

  input  logic        link_up,
  input  logic        lanes_matched,
  input  logic        holdoff_running,
  input  logic        waiting_clean,
  input  logic [7:0]  current_pic,
  input  logic [13:0] current_lc,
  input  logic [3:0]  current_slices,
  input  logic [9:0]  deskew_level,
  input  logic        count_picture,
  input  logic        count_line,
  input  logic        count_chunk,
  input  logic        count_packet_error,
  input  logic        count_bad_block,
  input  logic [1:0]  count_blanked_picture
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // The upper half of the window belongs to the field diagnostics, which
  // answer their own requests, so nothing here responds to it.
  logic       mine;
  logic       lane_area;
  logic       extract_area;
  logic [1:0] lane;
  logic [3:0] lane_register;
  logic [2:0] extract_register;

  assign mine             = bus_request && !bus_address[11];
  assign lane_area        = bus_address[10:8] == 3'd0 && bus_address[5:2] <= 4'd4;
  assign extract_area     = bus_address[10:5] == 6'b001000;
  assign lane             = bus_address[7:6];
  assign lane_register    = bus_address[5:2];
  assign extract_register = bus_address[4:2];

  logic lane_clear    [4][4];
  logic extract_clear [8];
  logic lane_level_read    [4];
  logic deskew_level_read;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int r = 0; r < 4; r++)
        lane_clear[l][r] = mine && bus_write && lane_area && lane == 2'(l) && lane_register == 4'(r);
      lane_level_read[l] = mine && !bus_write && lane_area && lane == 2'(l) && lane_register == 4'd4;
    end
    for (int r = 0; r < 8; r++)
      extract_clear[r] = mine && bus_write && extract_area && extract_register == 3'(r);
    deskew_level_read = mine && !bus_write && extract_area && extract_register == 3'd7;
  end

  // ==========================================================================
  // Lane counters
  // ==========================================================================

  logic [31:0] header_errors [4];
  logic [31:0] codewords     [4];
  logic [31:0] corrected     [4];
  logic [31:0] uncorrectable [4];
  logic [9:0]  fifo_peak     [4];
  logic [9:0]  fifo_level_q  [4];

  // The FIFO levels come from the left edge of the die, so they are taken
  // into a register of this block before any use.
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      fifo_level_q[l] <= fifo_level[l];

  for (genvar l = 0; l < 4; l++) begin : lane_count
    dec_counter #(.STEP_BITS(1)) header_error_count (
      .clk(clk), .rst(rst), .clear(lane_clear[l][0]), .step(header_error[l]), .value(header_errors[l]));
    dec_counter #(.STEP_BITS(3)) codeword_count (
      .clk(clk), .rst(rst), .clear(lane_clear[l][1]), .step(lane_codewords[l]), .value(codewords[l]));
    dec_counter #(.STEP_BITS(6)) corrected_count (
      .clk(clk), .rst(rst), .clear(lane_clear[l][2]), .step(lane_corrected[l]), .value(corrected[l]));
    dec_counter #(.STEP_BITS(3)) uncorrectable_count (
      .clk(clk), .rst(rst), .clear(lane_clear[l][3]), .step(lane_uncorrectable[l]), .value(uncorrectable[l]));

    always_ff @(posedge clk)
      if (rst || lane_level_read[l])         fifo_peak[l] <= fifo_level_q[l];
      else if (fifo_level_q[l] > fifo_peak[l]) fifo_peak[l] <= fifo_level_q[l];
  end

  // ==========================================================================
  // Extractor counters
  // ==========================================================================

  logic [31:0] pictures;
  logic [31:0] lines;
  logic [31:0] chunks;
  logic [31:0] packet_errors;
  logic [31:0] bad_blocks;
  logic [31:0] blanked_pictures;
  logic [9:0]  deskew_peak;

  dec_counter #(.STEP_BITS(1)) picture_count (
    .clk(clk), .rst(rst), .clear(extract_clear[1]), .step(count_picture),         .value(pictures));
  dec_counter #(.STEP_BITS(1)) line_count (
    .clk(clk), .rst(rst), .clear(extract_clear[2]), .step(count_line),            .value(lines));
  dec_counter #(.STEP_BITS(1)) chunk_count (
    .clk(clk), .rst(rst), .clear(extract_clear[3]), .step(count_chunk),           .value(chunks));
  dec_counter #(.STEP_BITS(1)) packet_error_count (
    .clk(clk), .rst(rst), .clear(extract_clear[4]), .step(count_packet_error),    .value(packet_errors));
  dec_counter #(.STEP_BITS(1)) bad_block_count (
    .clk(clk), .rst(rst), .clear(extract_clear[5]), .step(count_bad_block),       .value(bad_blocks));
  dec_counter #(.STEP_BITS(2)) blanked_picture_count (
    .clk(clk), .rst(rst), .clear(extract_clear[6]), .step(count_blanked_picture), .value(blanked_pictures));

  always_ff @(posedge clk)
    if (rst || deskew_level_read)       deskew_peak <= deskew_level;
    else if (deskew_level > deskew_peak) deskew_peak <= deskew_level;

  // ==========================================================================
  // Read and response
  // ==========================================================================

  // The read multiplexer works from a copy of the request held for one
  // cycle, so the address need not cross from the bus slice in the cycle of
  // the multiplexer. The peak read in the access cycle is the one returned.
  logic        mine_hold, write_hold, lane_area_hold, extract_area_hold;
  logic [1:0]  lane_hold;
  logic [3:0]  lane_register_hold;
  logic [2:0]  extract_register_hold;
  logic [9:0]  peak_hold;
  logic [31:0] read_value;
  logic        decoded;

  always_ff @(posedge clk) begin
    mine_hold             <= mine && !rst;
    write_hold            <= bus_write;
    lane_area_hold        <= lane_area;
    extract_area_hold     <= extract_area;
    lane_hold             <= lane;
    lane_register_hold    <= lane_register;
    extract_register_hold <= extract_register;
    peak_hold             <= fifo_peak[lane];
  end

  always_comb begin
    read_value = 32'd0;
    decoded    = 1'b1;
    if (lane_area_hold)
      case (lane_register_hold)
        4'd0:    read_value = header_errors[lane_hold];
        4'd1:    read_value = codewords[lane_hold];
        4'd2:    read_value = corrected[lane_hold];
        4'd3:    read_value = uncorrectable[lane_hold];
        default: read_value = {6'd0, peak_hold, 6'd0, fifo_level_q[lane_hold]};
      endcase
    else if (extract_area_hold)
      case (extract_register_hold)
        3'd0:    read_value = {2'd0, current_lc, current_pic, current_slices, holdoff_running,
                               waiting_clean, lanes_matched, link_up};
        3'd1:    read_value = pictures;
        3'd2:    read_value = lines;
        3'd3:    read_value = chunks;
        3'd4:    read_value = packet_errors;
        3'd5:    read_value = bad_blocks;
        3'd6:    read_value = blanked_pictures;
        default: read_value = {22'd0, deskew_peak};
      endcase
    else
      decoded = 1'b0;
  end

  always_ff @(posedge clk)
    if (rst) begin
      bus_done      <= 1'b0;
      bus_error     <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_done      <= mine_hold;
      bus_error     <= mine_hold && !decoded;
      bus_read_data <= (mine_hold && decoded && !write_hold) ? read_value : 32'd0;
    end

endmodule
