// ============================================================================
// rx_regs.sv    Lane receiver status, delay taps and counters
// ============================================================================

module rx_regs (
  input  logic             clk,
  input  logic             rst,

  input  logic             bus_request,
  input  logic             bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      bus_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      bus_write_data,
  output logic             bus_done,
  output logic [31:0]      bus_read_data,
  output logic             bus_error,

  input  logic [3:0]       lane_locked,
  input  logic [3:0][1:0]  lane_bit_offset,
  input  logic [3:0]       lane_word_phase,
  input  logic [3:0][3:0]  lane_miss_count,
  input  logic [3:0]       lane_unlock_event,
  input  logic [3:0]       lane_sync_miss_event,

  output logic [15:0][6:0] delay_tap,
  output logic             delay_load
);

  // ------------------------------------------------------------------ address decode
  localparam logic [1:0] LANE_STATUS     = 2'd0;
  localparam logic [1:0] DELAY_TAP       = 2'd1;
  localparam logic [1:0] UNLOCK_COUNT    = 2'd2;
  localparam logic [1:0] SYNC_MISS_COUNT = 2'd3;

  logic       access;
  logic       address_valid;
  logic [1:0] lane;
  logic [1:0] register_index;

  assign access         = bus_request && !rst;
  assign address_valid  = (bus_address[11:8] == 4'h0) && (bus_address[5:4] == 2'b00);
  assign lane           = bus_address[7:6];
  assign register_index = bus_address[3:2];

  // Every strobe and the read multiplexer work from a copy of the request
  // held for one cycle, so the address need not travel from the bus slice
  // to the lanes' registers in the cycle of its decode.
  logic        access_hold, write_hold, valid_hold;
  logic [1:0]  lane_hold, index_hold;
  logic [31:0] write_data_hold;

  always_ff @(posedge clk) begin
    access_hold     <= access;
    write_hold      <= bus_write;
    valid_hold      <= address_valid;
    lane_hold       <= lane;
    index_hold      <= register_index;
    write_data_hold <= bus_write_data;
  end

  logic [3:0] tap_write;
  logic [3:0] unlock_clear;
  logic [3:0] miss_clear;

  always_comb
    for (int l = 0; l < 4; l++) begin
      tap_write[l]    = access_hold && write_hold && valid_hold && lane_hold == 2'(l) &&
                        index_hold == DELAY_TAP;
      unlock_clear[l] = access_hold && write_hold && valid_hold && lane_hold == 2'(l) &&
                        index_hold == UNLOCK_COUNT;
      miss_clear[l]   = access_hold && write_hold && valid_hold && lane_hold == 2'(l) &&
                        index_hold == SYNC_MISS_COUNT;
    end

  // ------------------------------------------------------------------ delay taps
  // The tap flops have no reset, so the settings survive an rx reset.

  logic [15:0][6:0] tap_setting;

  initial tap_setting = '0;

  // The tap registers sit by their pairs' DELAYF cells along the lanes, so
  // the decoded write strobe and the data are registered once before them.
  logic [3:0]  tap_write_hold;
  logic [31:0] tap_data_hold;

  always_ff @(posedge clk) begin
    tap_write_hold <= rst ? 4'b0 : tap_write;
    tap_data_hold  <= write_data_hold;
  end

  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (tap_write_hold[l])
        for (int p = 0; p < 4; p++)
          tap_setting[4*l + p] <= tap_data_hold[8*p +: 7];

  always_ff @(posedge clk)
    if (rst) delay_load <= 1'b0;
    else     delay_load <= |tap_write_hold;

  assign delay_tap = tap_setting;

  // ------------------------------------------------------------------ counters
  // A write clears a counter, and an event in the same cycle still counts.

  logic [3:0][31:0] unlock_count;
  logic [3:0][31:0] miss_count;

  for (genvar l = 0; l < 4; l++) begin : counter
    event_counter #(.WIDTH(32)) unlocks (
      .clk       (clk),
      .rst       (rst),
      .clear     (unlock_clear[l]),
      .increment (lane_unlock_event[l]),
      .count     (unlock_count[l])
    );

    event_counter #(.WIDTH(32)) misses (
      .clk       (clk),
      .rst       (rst),
      .clear     (miss_clear[l]),
      .increment (lane_sync_miss_event[l]),
      .count     (miss_count[l])
    );
  end

  // ------------------------------------------------------------------ read and completion
  logic [31:0] read_value;

  always_comb
    case (index_hold)
      LANE_STATUS:     read_value = {24'h0, lane_miss_count[lane_hold], lane_word_phase[lane_hold],
                                     lane_bit_offset[lane_hold], lane_locked[lane_hold]};
      DELAY_TAP:       read_value = {1'b0, tap_setting[4*lane_hold + 3], 1'b0, tap_setting[4*lane_hold + 2],
                                     1'b0, tap_setting[4*lane_hold + 1], 1'b0, tap_setting[4*lane_hold]};
      UNLOCK_COUNT:    read_value = unlock_count[lane_hold];
      SYNC_MISS_COUNT: read_value = miss_count[lane_hold];
    endcase

  always_ff @(posedge clk)
    if (rst) begin
      bus_done      <= 1'b0;
      bus_error     <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_done      <= access_hold;
      bus_error     <= access_hold && !valid_hold;
      bus_read_data <= (access_hold && !write_hold && valid_hold) ? read_value : '0;
    end

endmodule
