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
  input  logic [3:0][3:0]  lane_pair_miss_event,

  output logic [3:0]       flywheel_hold,
  output logic [15:0][6:0] delay_tap,
  output logic             input_order,
  output logic             delay_load
);

  // ------------------------------------------------------------------ address decode
  localparam logic [2:0]  LANE_STATUS     = 3'd0;
  localparam logic [2:0]  DELAY_TAP       = 3'd1;
  localparam logic [2:0]  UNLOCK_COUNT    = 3'd2;
  localparam logic [2:0]  SYNC_MISS_COUNT = 3'd3;
  localparam logic [2:0]  PAIR_MISSES     = 3'd4;
  localparam logic [2:0]  LANE_CONTROL    = 3'd5;
  localparam logic [11:0] DELAY_TAP_ALL   = 12'h100;
  localparam logic [11:0] INPUT_ORDER     = 12'h104;

  logic       access;
  logic       lane_space;
  logic       all_lanes;
  logic       order_space;
  logic [1:0] lane;
  logic [2:0] register_index;

  assign access         = bus_request && !rst;
  assign lane_space     = (bus_address[11:8] == 4'h0) && !bus_address[5] &&
                          (bus_address[4:2] <= LANE_CONTROL);
  assign all_lanes      = bus_address[11:2] == DELAY_TAP_ALL[11:2];
  assign order_space    = bus_address[11:2] == INPUT_ORDER[11:2];
  assign lane           = bus_address[7:6];
  assign register_index = bus_address[4:2];

  // Every strobe and the read multiplexer work from a copy of the request
  // held for one cycle, so the address need not travel from the bus slice
  // to the lanes' registers in the cycle of its decode.
  logic        access_hold, write_hold, lane_space_hold, all_lanes_hold, order_hold;
  logic [1:0]  lane_hold;
  logic [2:0]  index_hold;
  logic [31:0] write_data_hold;

  always_ff @(posedge clk) begin
    access_hold     <= access;
    write_hold      <= bus_write;
    lane_space_hold <= lane_space;
    all_lanes_hold  <= all_lanes;
    order_hold      <= order_space;
    lane_hold       <= lane;
    index_hold      <= register_index;
    write_data_hold <= bus_write_data;
  end

  logic       lane_write;
  logic       tap_all_write;
  logic [3:0] tap_write;
  logic [3:0] unlock_clear;
  logic [3:0] miss_clear;
  logic [3:0] pair_clear;
  logic [3:0] control_write;

  assign lane_write    = access_hold && write_hold && lane_space_hold;
  assign tap_all_write = access_hold && write_hold && all_lanes_hold;

  always_comb
    for (int l = 0; l < 4; l++) begin
      tap_write[l]     = lane_write && lane_hold == 2'(l) && index_hold == DELAY_TAP;
      unlock_clear[l]  = lane_write && lane_hold == 2'(l) && index_hold == UNLOCK_COUNT;
      miss_clear[l]    = lane_write && lane_hold == 2'(l) && index_hold == SYNC_MISS_COUNT;
      pair_clear[l]    = lane_write && lane_hold == 2'(l) && index_hold == PAIR_MISSES;
      control_write[l] = lane_write && lane_hold == 2'(l) && index_hold == LANE_CONTROL;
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
    tap_write_hold <= rst ? 4'b0 : (tap_write | {4{tap_all_write}});
    tap_data_hold  <= tap_all_write ? {4{1'b0, write_data_hold[6:0]}} : write_data_hold;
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

  // ------------------------------------------------------------------ input order
  // No reset, so the order survives an rx reset like the taps.

  logic order_setting;

  initial order_setting = 1'b0;

  always_ff @(posedge clk)
    if (!rst && access_hold && write_hold && order_hold)
      order_setting <= write_data_hold[0];

  assign input_order = order_setting;

  // ------------------------------------------------------------------ lane control
  always_ff @(posedge clk)
    for (int l = 0; l < 4; l++)
      if (rst)                   flywheel_hold[l] <= 1'b0;
      else if (control_write[l]) flywheel_hold[l] <= write_data_hold[0];

  // ------------------------------------------------------------------ counters
  // A write clears a counter, and an event in the same cycle still counts.
  // The events are delayed by one cycle to meet the strobes, which come from
  // the held request, so the cycle of the clear is that of the request.

  logic [3:0]      unlock_event_hold;
  logic [3:0]      sync_miss_event_hold;
  logic [3:0][3:0] pair_miss_event_hold;

  always_ff @(posedge clk) begin
    unlock_event_hold    <= lane_unlock_event;
    sync_miss_event_hold <= lane_sync_miss_event;
    pair_miss_event_hold <= lane_pair_miss_event;
  end

  logic [3:0][31:0]     unlock_count;
  logic [3:0][31:0]     miss_count;
  logic [3:0][3:0][7:0] pair_count;

  for (genvar l = 0; l < 4; l++) begin : counter
    event_counter #(.WIDTH(32)) unlocks (
      .clk       (clk),
      .rst       (rst),
      .clear     (unlock_clear[l]),
      .increment (unlock_event_hold[l]),
      .count     (unlock_count[l])
    );

    event_counter #(.WIDTH(32)) misses (
      .clk       (clk),
      .rst       (rst),
      .clear     (miss_clear[l]),
      .increment (sync_miss_event_hold[l]),
      .count     (miss_count[l])
    );

    for (genvar p = 0; p < 4; p++) begin : pair
      event_counter #(.WIDTH(8)) pair_misses (
        .clk       (clk),
        .rst       (rst),
        .clear     (pair_clear[l]),
        .increment (pair_miss_event_hold[l][p]),
        .count     (pair_count[l][p])
      );
    end
  end

  // ------------------------------------------------------------------ read and completion
  // The lane is selected in one cycle and the register in the next, because
  // the whole read multiplexer in one cycle missed 187 MHz out of context.

  logic [5:0][31:0] lane_value;
  logic [5:0][31:0] lane_value_hold;
  logic             done_late, error_late, read_late;
  logic             order_read_late, order_value_hold;
  logic [2:0]       index_late;

  always_comb begin
    lane_value                  = '0;
    lane_value[LANE_STATUS]     = {24'h0, lane_miss_count[lane_hold], lane_word_phase[lane_hold],
                                   lane_bit_offset[lane_hold], lane_locked[lane_hold]};
    lane_value[DELAY_TAP]       = {1'b0, tap_setting[4*lane_hold + 3], 1'b0, tap_setting[4*lane_hold + 2],
                                   1'b0, tap_setting[4*lane_hold + 1], 1'b0, tap_setting[4*lane_hold]};
    lane_value[UNLOCK_COUNT]    = unlock_count[lane_hold];
    lane_value[SYNC_MISS_COUNT] = miss_count[lane_hold];
    lane_value[PAIR_MISSES]     = pair_count[lane_hold];
    lane_value[LANE_CONTROL]    = {31'h0, flywheel_hold[lane_hold]};
  end

  always_ff @(posedge clk) begin
    lane_value_hold  <= lane_value;
    order_value_hold <= order_setting;
    index_late       <= index_hold;
  end

  always_ff @(posedge clk)
    if (rst) begin
      done_late       <= 1'b0;
      error_late      <= 1'b0;
      read_late       <= 1'b0;
      order_read_late <= 1'b0;
      bus_done        <= 1'b0;
      bus_error       <= 1'b0;
      bus_read_data   <= '0;
    end else begin
      done_late       <= access_hold;
      error_late      <= access_hold && !lane_space_hold && !all_lanes_hold && !order_hold;
      read_late       <= access_hold && !write_hold && lane_space_hold;
      order_read_late <= access_hold && !write_hold && order_hold;
      bus_done        <= done_late;
      bus_error       <= error_late;
      bus_read_data   <= (read_late ? lane_value_hold[index_late] : '0) |
                         {31'h0, order_read_late && order_value_hold};
    end

endmodule
