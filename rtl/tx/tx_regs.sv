// ============================================================================
// tx_regs.sv    Panel timing and packetizer registers
// ============================================================================

module tx_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [11:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic [31:0] bus_read_data,
  output logic        bus_error,

  input  logic        line_start,
  input  logic        line_send,
  input  logic        line_ps,
  input  logic        line_freewheel,
  input  logic [7:0]  line_pic,
  input  logic [11:0] line_ln,
  input  logic [1:0]  line_cut,
  input  logic [15:0] measured_period,
  input  logic [11:0] measured_lines,
  input  logic [5:0]  queue_lines,

  output logic [15:0] default_period,
  output logic [11:0] default_lines,
  output logic        output_order
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] TIMING_STATUS   = 10'h000;
  localparam logic [9:0] LINE_PERIOD     = 10'h001;
  localparam logic [9:0] PICTURE_LINES   = 10'h002;
  localparam logic [9:0] DEFAULT_PERIOD  = 10'h003;
  localparam logic [9:0] DEFAULT_LINES   = 10'h004;
  localparam logic [9:0] OUTPUT_LINES    = 10'h005;
  localparam logic [9:0] BLANK_LINES     = 10'h006;
  localparam logic [9:0] FREEWHEEL_LINES = 10'h007;
  localparam logic [9:0] PICTURES_SENT   = 10'h008;
  localparam logic [9:0] LINE_CUTS       = 10'h009;
  localparam logic [9:0] QUEUE_LINES     = 10'h00A;
  localparam logic [9:0] OUTPUT_ORDER    = 10'h00B;

  localparam int COUNTERS = 5;

  logic [9:0] word_address;
  logic [1:0] unused_byte_offset;

  assign word_address       = bus_address[11:2];
  assign unused_byte_offset = bus_address[1:0];

  // ==========================================================================
  // Defaults and output order
  // ==========================================================================
  // No reset, so the values the host wrote survive a tx reset. The
  // initializers give the configuration values.

  /* verilator lint_off PROCASSINIT */
  logic [31:0] default_period_register = 32'd597;
  logic [31:0] default_lines_register  = 32'd2250;
  logic        output_order_register   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (!rst && bus_request && bus_write) begin
      if (word_address == DEFAULT_PERIOD) default_period_register <= bus_write_data;
      if (word_address == DEFAULT_LINES)  default_lines_register  <= bus_write_data;
      if (word_address == OUTPUT_ORDER)   output_order_register   <= bus_write_data[0];
    end

  assign output_order = output_order_register;

  assign default_period = default_period_register[31:16] != '0 ? 16'hFFFF :
                          default_period_register[15:0];
  assign default_lines  = default_lines_register[31:12] != '0 ? 12'hFFF :
                          default_lines_register[11:0];

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0]         count [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] clear;

  assign increment = {line_cut != '0,
                      line_start && line_ps && line_send,
                      line_start && line_freewheel,
                      line_start && !line_send,
                      line_start};

  always_comb
    for (int c = 0; c < COUNTERS; c++)
      clear[c] = bus_request && bus_write && word_address == OUTPUT_LINES + 10'(c);

  for (genvar c = 0; c < COUNTERS; c++) begin : counter
    event_counter #(.WIDTH(32)) events (
      .clk       (clk),
      .rst       (rst),
      .clear     (clear[c]),
      .increment (increment[c]),
      .count     (count[c])
    );
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic freewheeling;

  always_ff @(posedge clk)
    if (rst)
      freewheeling <= 1'b1;
    else if (line_start)
      freewheeling <= line_freewheel;

  // ==========================================================================
  // Queue peak
  // ==========================================================================
  // A read restarts the peak from the level of the cycle in which the read
  // value is taken, so that level counts towards the next read.

  logic [5:0] queue_peak;
  logic       queue_read;

  always_ff @(posedge clk)
    if (rst)
      queue_peak <= '0;
    else if (queue_read || queue_lines > queue_peak)
      queue_peak <= queue_lines;

  // ==========================================================================
  // Bus
  // ==========================================================================

  // The address is decoded into one select per register while the request
  // is held for a cycle, so the read data is an AND-OR of registered
  // selects and the address need not travel from the bus slice in the same
  // cycle as the multiplexer.
  localparam int REGISTERS = 12;

  logic                 request_hold;
  logic                 unknown_hold;
  logic [REGISTERS-1:0] select_hold;
  logic [31:0]          value [REGISTERS];
  logic [31:0]          read_value;

  always_ff @(posedge clk) begin
    request_hold <= bus_request && !rst;
    unknown_hold <= word_address >= 10'(REGISTERS);
    for (int r = 0; r < REGISTERS; r++)
      select_hold[r] <= bus_request && !bus_write && word_address == 10'(r);
  end

  assign value[4'(TIMING_STATUS)]   = {4'b0, line_ln, line_pic, 6'b0, !freewheeling, freewheeling};
  assign value[4'(LINE_PERIOD)]     = {16'b0, measured_period};
  assign value[4'(PICTURE_LINES)]   = {20'b0, measured_lines};
  assign value[4'(DEFAULT_PERIOD)]  = default_period_register;
  assign value[4'(DEFAULT_LINES)]   = default_lines_register;
  assign value[4'(OUTPUT_LINES)]    = count[0];
  assign value[4'(BLANK_LINES)]     = count[1];
  assign value[4'(FREEWHEEL_LINES)] = count[2];
  assign value[4'(PICTURES_SENT)]   = count[3];
  assign value[4'(LINE_CUTS)]       = count[4];
  assign value[4'(QUEUE_LINES)]     = {26'b0, queue_peak};
  assign value[4'(OUTPUT_ORDER)]    = {31'b0, output_order_register};

  assign queue_read = request_hold && select_hold[4'(QUEUE_LINES)];

  always_comb begin
    read_value = '0;
    for (int r = 0; r < REGISTERS; r++)
      read_value = read_value | (select_hold[r] ? value[r] : 32'd0);
  end

  always_ff @(posedge clk)
    if (rst) begin
      bus_done      <= 1'b0;
      bus_error     <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_done      <= request_hold;
      bus_error     <= request_hold && unknown_hold;
      bus_read_data <= read_value;
    end

endmodule
