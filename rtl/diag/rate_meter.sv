// ============================================================================
// rate_meter.sv    Windowed verdict counts of the four lanes
// ============================================================================

module rate_meter
  import splitter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        verdict       [4],
  input  logic [3:0]  uncorrectable [4],
  input  logic [15:0] corrected     [4],

  input  logic [31:0] write_data,
  input  logic        window_write,
  input  logic [3:0]  snapshot,
  output logic [31:0] window,
  output logic [31:0] number_read,
  output logic [31:0] codewords_read     [4],
  output logic [31:0] corrected_read     [4],
  output logic [31:0] uncorrectable_read [4]
);

  localparam logic [31:0] DEFAULT_WINDOW = 32'h0400_0000;
  localparam logic [31:0] MIN_WINDOW     = 32'd256;

  // ==========================================================================
  // Verdict sums
  // ==========================================================================

  logic [5:0] corrected_sum     [4];
  logic [2:0] uncorrectable_sum [4];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      corrected_sum[l]     = '0;
      uncorrectable_sum[l] = '0;
      for (int k = 0; k < 4; k++) begin
        uncorrectable_sum[l] = uncorrectable_sum[l] + 3'(uncorrectable[l][k]);
        if (!uncorrectable[l][k])
          corrected_sum[l] = corrected_sum[l] + 6'(corrected[l][4*k +: 4]);
      end
    end

  logic [2:0] add_codewords     [4];
  logic [5:0] add_corrected     [4];
  logic [2:0] add_uncorrectable [4];

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      add_codewords[l]     <= (verdict[l] && !rst) ? 3'd4 : 3'd0;
      add_corrected[l]     <= (verdict[l] && !rst) ? corrected_sum[l] : 6'd0;
      add_uncorrectable[l] <= (verdict[l] && !rst) ? uncorrectable_sum[l] : 3'd0;
    end

  // ==========================================================================
  // Window
  // ==========================================================================

  logic [31:0] number;
  logic [31:0] left;
  logic        window_end;
  logic [31:0] new_length;

  assign window_end = left == '0;
  assign new_length = (write_data < MIN_WINDOW) ? MIN_WINDOW : write_data;

  always_ff @(posedge clk)
    if (rst) begin
      window      <= DEFAULT_WINDOW;
      left        <= DEFAULT_WINDOW - 32'd1;
      number      <= '0;
      number_read <= '0;
    end else begin
      if (snapshot != 4'd0)
        number_read <= number;

      if (window_write)
        window <= write_data;

      if (window_end)
        number <= number + 32'd1;

      // A write drops the window in progress and starts one of the new
      // length in the next cycle.
      if (window_write)
        left <= new_length - 32'd1;
      else if (window_end)
        left <= ((window < MIN_WINDOW) ? MIN_WINDOW : window) - 32'd1;
      else
        left <= left - 32'd1;
    end

  // ==========================================================================
  // Counts, published sets and snapshots
  // ==========================================================================

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [31:0] codewords_count,     codewords_total,     codewords_published;
    logic [31:0] corrected_count,     corrected_total,     corrected_published;
    logic [31:0] uncorrectable_count, uncorrectable_total, uncorrectable_published;

    assign codewords_total     = codewords_count     + 32'(add_codewords[l]);
    assign corrected_total     = corrected_count     + 32'(add_corrected[l]);
    assign uncorrectable_total = uncorrectable_count + 32'(add_uncorrectable[l]);

    always_ff @(posedge clk)
      if (rst) begin
        codewords_count         <= '0;
        corrected_count         <= '0;
        uncorrectable_count     <= '0;
        codewords_published     <= '0;
        corrected_published     <= '0;
        uncorrectable_published <= '0;
        codewords_read[l]       <= '0;
        corrected_read[l]       <= '0;
        uncorrectable_read[l]   <= '0;
      end else begin
        if (window_end) begin
          codewords_published     <= codewords_total;
          corrected_published     <= corrected_total;
          uncorrectable_published <= uncorrectable_total;
        end

        if (window_end || window_write) begin
          codewords_count     <= '0;
          corrected_count     <= '0;
          uncorrectable_count <= '0;
        end else begin
          codewords_count     <= codewords_total;
          corrected_count     <= corrected_total;
          uncorrectable_count <= uncorrectable_total;
        end

        if (snapshot[l]) begin
          codewords_read[l]     <= codewords_published;
          corrected_read[l]     <= corrected_published;
          uncorrectable_read[l] <= uncorrectable_published;
        end
      end
  end

endmodule
