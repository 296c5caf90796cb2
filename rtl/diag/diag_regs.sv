// ============================================================================
// diag_regs.sv    Field diagnostics registers of the dec window
// ============================================================================

module diag_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_request,
  input  logic        bus_write,
  // Bits 1:0 select no register.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] bus_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic [31:0] bus_read_data,
  output logic        bus_error,

  output logic [31:0] access_data,
  output logic        playback_control_write,
  output logic        playback_address_write,
  output logic        playback_data_write,
  output logic        playback_data_read,
  output logic        capture_control_write,
  output logic        capture_address_write,
  output logic        capture_data_read,
  output logic        meter_window_write,
  output logic [3:0]  meter_snapshot,
  output logic [3:0]  histogram_clear,
  output logic        histogram_read,
  output logic [1:0]  histogram_lane,
  output logic [3:0]  histogram_bin,

  input  logic [31:0] playback_control,
  input  logic [13:0] playback_address,
  input  logic [31:0] playback_data,
  input  logic [31:0] playback_status,
  input  logic [31:0] capture_control,
  input  logic [12:0] capture_address,
  input  logic [31:0] capture_data,
  input  logic [31:0] capture_trigger,
  input  logic [31:0] capture_flags,
  input  logic [31:0] capture_line,
  input  logic [31:0] capture_picture,
  input  logic [31:0] capture_affected,
  input  logic [31:0] capture_next,
  input  logic [11:0] capture_kept        [4],
  input  logic [31:0] meter_window,
  input  logic [31:0] meter_number,
  input  logic [31:0] meter_codewords     [4],
  input  logic [31:0] meter_corrected     [4],
  input  logic [31:0] meter_uncorrectable [4],
  input  logic        histogram_done,
  input  logic [31:0] histogram_value
);

  // ==========================================================================
  // Access
  // ==========================================================================

  // The lower half of the window belongs to the lane and extractor registers.
  // An access is taken one cycle after its request and answered a fixed
  // four cycles later, when every memory read has settled, or once the
  // histogram engine has returned the bin.
  logic       access;
  logic       busy;
  logic       write;
  logic [8:0] word;
  logic [1:0] wait_count;
  logic       histogram_ready;

  always_ff @(posedge clk)
    if (rst) begin
      access <= 1'b0;
      busy   <= 1'b0;
    end else begin
      access <= bus_request && bus_address[11];
      if (access)
        busy <= 1'b1;
      else if (bus_done)
        busy <= 1'b0;
    end

  always_ff @(posedge clk)
    if (bus_request) begin
      write       <= bus_write;
      word        <= bus_address[10:2];
      access_data <= bus_write_data;
    end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  // Every strobe is decoded from the request and registered, so the units see
  // a flip-flop in the access cycle.
  logic       meter_area;
  logic       histogram_area;
  logic [1:0] meter_lane;
  logic [1:0] meter_register;
  logic       decoded;

  assign meter_area     = word[8:4] == 5'b00001;
  assign histogram_area = word[8:6] == 3'b001 && word[3:0] <= 4'd9;
  assign meter_lane     = word[3:2];
  assign meter_register = word[1:0];
  assign histogram_lane = word[5:4];
  assign histogram_bin  = word[3:0];
  assign decoded        = word <= 9'd13 || meter_area || (word >= 9'd32 && word <= 9'd35) ||
                          word == 9'd40 || histogram_area;

  logic       hit;
  logic [8:0] request_word;

  assign hit          = bus_request && bus_address[11];
  assign request_word = bus_address[10:2];

  always_ff @(posedge clk)
    if (rst) begin
      playback_control_write <= 1'b0;
      playback_address_write <= 1'b0;
      playback_data_write    <= 1'b0;
      playback_data_read     <= 1'b0;
      capture_control_write  <= 1'b0;
      capture_address_write  <= 1'b0;
      capture_data_read      <= 1'b0;
      meter_window_write     <= 1'b0;
      histogram_read         <= 1'b0;
      meter_snapshot         <= '0;
      histogram_clear        <= '0;
    end else begin
      playback_control_write <= hit &&  bus_write && request_word == 9'd0;
      playback_address_write <= hit &&  bus_write && request_word == 9'd1;
      playback_data_write    <= hit &&  bus_write && request_word == 9'd2;
      playback_data_read     <= hit && !bus_write && request_word == 9'd2;
      capture_control_write  <= hit &&  bus_write && request_word == 9'd4;
      capture_address_write  <= hit &&  bus_write && request_word == 9'd5;
      capture_data_read      <= hit && !bus_write && request_word == 9'd6;
      meter_window_write     <= hit &&  bus_write && request_word == 9'd12;
      histogram_read         <= hit && !bus_write && request_word[8:6] == 3'b001 &&
                                request_word[3:0] <= 4'd9;
      for (int l = 0; l < 4; l++) begin
        meter_snapshot[l]  <= hit && !bus_write && request_word[8:4] == 5'b00001 &&
                              request_word[3:2] == 2'(l) && request_word[1:0] == 2'd0;
        histogram_clear[l] <= hit && bus_write && request_word == 9'd40 && bus_write_data[l];
      end
    end

  // ==========================================================================
  // Read and response
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (meter_area)
      case (meter_register)
        2'd0:    read_value = meter_number;
        2'd1:    read_value = meter_codewords[meter_lane];
        2'd2:    read_value = meter_corrected[meter_lane];
        default: read_value = meter_uncorrectable[meter_lane];
      endcase
    else if (histogram_area)
      read_value = histogram_value;
    else
      case (word)
        9'd0:    read_value = playback_control;
        9'd1:    read_value = {18'd0, playback_address};
        9'd2:    read_value = playback_data;
        9'd3:    read_value = playback_status;
        9'd4:    read_value = capture_control;
        9'd5:    read_value = {19'd0, capture_address};
        9'd6:    read_value = capture_data;
        9'd7:    read_value = capture_trigger;
        9'd8:    read_value = {20'd0, capture_kept[0]};
        9'd9:    read_value = {20'd0, capture_kept[1]};
        9'd10:   read_value = {20'd0, capture_kept[2]};
        9'd11:   read_value = {20'd0, capture_kept[3]};
        9'd12:   read_value = meter_window;
        9'd13:   read_value = capture_flags;
        9'd32:   read_value = capture_line;
        9'd33:   read_value = capture_picture;
        9'd34:   read_value = capture_affected;
        9'd35:   read_value = capture_next;
        default: read_value = 32'd0;
      endcase
  end

  logic respond;

  assign respond = busy && !bus_done && wait_count == 2'd3 &&
                   !(histogram_area && decoded && !write && !histogram_ready);

  always_ff @(posedge clk)
    if (rst) begin
      wait_count      <= '0;
      histogram_ready <= 1'b0;
      bus_done        <= 1'b0;
      bus_error       <= 1'b0;
      bus_read_data   <= '0;
    end else begin
      if (access)
        wait_count <= '0;
      else if (wait_count != 2'd3)
        wait_count <= wait_count + 2'd1;

      if (access)
        histogram_ready <= 1'b0;
      else if (histogram_done)
        histogram_ready <= 1'b1;

      bus_done      <= respond;
      bus_error     <= respond && !decoded;
      bus_read_data <= (respond && decoded && !write) ? read_value : 32'd0;
    end

endmodule
