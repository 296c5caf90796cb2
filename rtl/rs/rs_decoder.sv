// ============================================================================
// rs_decoder.sv    RS(255,239) decoder for four interleaved codewords
// ============================================================================

module rs_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_column,
  input  logic        in_block_start,
  input  logic [9:0]  in_tag,
  output logic        out_valid,
  output logic [31:0] out_column,
  output logic [7:0]  out_index,
  output logic [9:0]  out_tag,
  output logic        out_block_end,
  output logic [3:0]  out_uncorrectable,
  output logic [15:0] out_corrected,
  output logic        frame_error
);

  localparam logic [7:0] LAST_COLUMN = 8'd254;

  // Solver schedule in cycles after the syndrome capture
  localparam int RESULT_STEP   = 1 + 4 * 16;
  localparam int CHIEN_LATENCY = 6;
  localparam int WINDOW_STEP   = RESULT_STEP + 3 + CHIEN_LATENCY;
  localparam logic [6:0] STEP_IDLE = 7'd127;

  // Column j of block b leaves OUTPUT_DELAY cycles after column j of block
  // b+2 enters. The block b decision is ready WINDOW_STEP + 258 cycles after
  // its last column enters, and column 0 of block b+2 can enter 256 cycles
  // after that column, which sets the lower bound.
  localparam int OUTPUT_DELAY     = 80;
  localparam int MIN_OUTPUT_DELAY = WINDOW_STEP + 3;

  if (OUTPUT_DELAY < MIN_OUTPUT_DELAY) begin : delay_check
    $error("OUTPUT_DELAY is below the decision latency");
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        sampled_valid, sampled_start;
  logic [31:0] sampled_column;
  logic [9:0]  sampled_tag;

  always_ff @(posedge clk) begin
    sampled_valid  <= in_valid && !rst;
    sampled_start  <= in_block_start;
    sampled_column <= in_column;
    sampled_tag    <= in_tag;
  end

  // ==========================================================================
  // Column framing
  // ==========================================================================

  // The column count runs freely from the first block start on. A start out
  // of place sets frame_error only, and the decoder keeps its phase.

  logic        synced;
  logic [7:0]  next_index;
  logic [1:0]  input_block;
  logic [1:0]  blocks_seen;
  logic [9:0]  block_tag [4];

  logic        accept;
  logic [7:0]  index;

  assign accept = sampled_valid && (synced || sampled_start);
  assign index  = synced ? next_index : 8'd0;

  logic        framed_valid, framed_last, framed_push;
  logic [7:0]  framed_index;
  logic [1:0]  framed_block;
  logic [31:0] framed_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      synced      <= 1'b0;
      next_index  <= '0;
      input_block <= '0;
      blocks_seen <= '0;
      frame_error <= 1'b0;
    end else if (accept) begin
      synced     <= 1'b1;
      next_index <= (index == LAST_COLUMN) ? 8'd0 : index + 8'd1;
      if (index == LAST_COLUMN) begin
        input_block <= input_block + 2'd1;
        if (blocks_seen != 2'd2)
          blocks_seen <= blocks_seen + 2'd1;
      end
      if (synced && (sampled_start != (next_index == 8'd0)))
        frame_error <= 1'b1;
    end

    if (accept && index == 8'd0)
      block_tag[input_block] <= sampled_tag;

    framed_valid  <= accept && !rst;
    framed_last   <= accept && !rst && index == LAST_COLUMN;
    framed_push   <= accept && !rst && blocks_seen == 2'd2;
    framed_index  <= index;
    framed_block  <= input_block;
    framed_column <= sampled_column;
  end

  // ==========================================================================
  // Syndrome banks
  // ==========================================================================

  logic                  capture;
  logic [3:0][15:0][7:0] syndrome;

  assign capture = framed_valid && framed_last;

  for (genvar c = 0; c < 4; c++) begin : bank
    rs_syndrome syndrome_bank (
      .clk           (clk),
      .clear         (rst || capture),
      .enable        (framed_valid),
      .symbol        (framed_column[8*c +: 8]),
      .syndrome_next (syndrome[c])
    );
  end

  // ==========================================================================
  // Column delay memory
  // ==========================================================================

  // Block b is read during block b+2 plus OUTPUT_DELAY, so the memory holds
  // four blocks addressed by block number modulo 4.

  logic        read_valid;
  logic [7:0]  output_index;
  logic [1:0]  output_block;
  logic [31:0] raw_column;

  rs_ram #(.WIDTH(32), .DEPTH(1024)) column_memory (
    .clk           (clk),
    .write_enable  (framed_valid),
    .write_address ({framed_block, framed_index}),
    .write_data    (framed_column),
    .read_enable   (read_valid),
    .read_address  ({output_block, output_index}),
    .read_data     (raw_column)
  );

  // ==========================================================================
  // Key-equation solver
  // ==========================================================================

  logic [6:0]        solve_step;
  logic              solve_parity;
  logic              ring_load;
  logic [3:0]        chien_load;
  logic [8:0][7:0]   lambda;
  logic [7:0][7:0]   omega;
  // Bit 0 of k is never read, because k is even whenever it is not negative
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [5:0] k;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (rst)
      solve_step <= STEP_IDLE;
    else if (capture) begin
      solve_step   <= '0;
      solve_parity <= framed_block[0];
    end else if (solve_step != STEP_IDLE)
      solve_step <= solve_step + 7'd1;

  // Load strobes are decoded one step early, because each one fans out to
  // a whole register file.
  always_ff @(posedge clk) begin
    ring_load <= !rst && (capture || solve_step < 7'd3);
    for (int c = 0; c < 4; c++)
      chien_load[c] <= !rst && solve_step == 7'(RESULT_STEP + c - 1);
  end

  rs_ribm solver (
    .clk      (clk),
    .capture  (capture),
    .load     (ring_load),
    .syndrome (syndrome),
    .lambda   (lambda),
    .omega    (omega),
    .k        (k)
  );

  // ==========================================================================
  // Chien and Forney units
  // ==========================================================================

  logic [3:0]      aligned_root;
  logic [3:0][7:0] aligned_value;
  logic [3:0]      length_invalid;
  logic [3:0][3:0] length;

  for (genvar c = 0; c < 4; c++) begin : unit
    logic       root;
    logic [7:0] value;

    rs_chien chien (
      .clk    (clk),
      .load   (chien_load[c]),
      .lambda (lambda),
      .omega  (omega),
      .root   (root),
      .value  (value)
    );

    // Locator length is (16 - k) / 2, above 8 exactly when k is negative
    always_ff @(posedge clk)
      if (chien_load[c]) begin
        length_invalid[c] <= k[5];
        length[c]         <= 4'd8 - 4'(k[4:1]);
      end

    // Unit c starts c cycles after unit 0, so it is delayed 3 - c cycles
    if (c == 3) begin : direct
      assign aligned_root[c]  = root;
      assign aligned_value[c] = value;
    end else begin : delayed
      logic [8:0] delay [3 - c];
      always_ff @(posedge clk) begin
        delay[0] <= {root, value};
        for (int i = 1; i < 3 - c; i++)
          delay[i] <= delay[i - 1];
      end
      assign {aligned_root[c], aligned_value[c]} = delay[2 - c];
    end
  end

  // ==========================================================================
  // Error window and decisions
  // ==========================================================================

  logic            window_active;
  logic [7:0]      window_index;
  logic            window_parity;
  logic [3:0]      window_length_invalid;
  logic [3:0][3:0] window_length;
  logic [3:0][3:0] root_count;
  logic [3:0][3:0] root_total;
  logic [3:0]      window_uncorrectable;
  logic [15:0]     window_corrected;

  logic [3:0]  decision_uncorrectable [2];
  logic [15:0] decision_corrected [2];

  always_comb
    for (int c = 0; c < 4; c++) begin
      root_total[c]              = (root_count[c] == 4'hF) ? 4'hF : root_count[c] + 4'(aligned_root[c]);
      window_uncorrectable[c]    = window_length_invalid[c] || root_total[c] != window_length[c];
      window_corrected[4*c +: 4] = window_uncorrectable[c] ? 4'd0 : window_length[c];
    end

  always_ff @(posedge clk) begin
    if (window_active) begin
      for (int c = 0; c < 4; c++)
        root_count[c] <= root_total[c];
      window_index <= window_index + 8'd1;
      if (window_index == LAST_COLUMN) begin
        window_active                         <= 1'b0;
        decision_uncorrectable[window_parity] <= window_uncorrectable;
        decision_corrected[window_parity]     <= window_corrected;
      end
    end

    // A new window may open on the last cycle of the previous one
    if (solve_step == 7'(WINDOW_STEP - 1)) begin
      window_active         <= 1'b1;
      window_index          <= '0;
      window_parity         <= solve_parity;
      window_length_invalid <= length_invalid;
      window_length         <= length;
      root_count            <= '0;
    end

    if (rst)
      window_active <= 1'b0;
  end

  // Error columns are addressed by block parity. Column j of block b is read
  // before the search of block b+2 reaches j, because that search starts
  // only after block b+2 has entered.
  logic [31:0] error_column;

  rs_ram #(.WIDTH(32), .DEPTH(512)) error_memory (
    .clk           (clk),
    .write_enable  (window_active),
    .write_address ({window_parity, window_index}),
    .write_data    (aligned_value),
    .read_enable   (read_valid),
    .read_address  ({output_block[0], output_index}),
    .read_data     (error_column)
  );

  // ==========================================================================
  // Output schedule
  // ==========================================================================

  logic [OUTPUT_DELAY-5:0] push_delay;
  logic                    data_valid;
  logic [7:0]              data_index;
  logic                    data_parity;
  logic [9:0]              data_tag;

  assign read_valid = push_delay[OUTPUT_DELAY-5];

  always_ff @(posedge clk) begin
    if (rst) begin
      push_delay   <= '0;
      output_index <= '0;
      output_block <= '0;
      data_valid   <= 1'b0;
    end else begin
      push_delay <= {push_delay[OUTPUT_DELAY-6:0], framed_push};
      data_valid <= read_valid;
      if (read_valid) begin
        output_index <= (output_index == LAST_COLUMN) ? 8'd0 : output_index + 8'd1;
        if (output_index == LAST_COLUMN)
          output_block <= output_block + 2'd1;
      end
    end
    data_index  <= output_index;
    data_parity <= output_block[0];
    data_tag    <= block_tag[output_block];
  end

  // ==========================================================================
  // Correction and output register
  // ==========================================================================

  logic [31:0] correction;

  always_comb
    for (int c = 0; c < 4; c++)
      correction[8*c +: 8] = decision_uncorrectable[data_parity][c] ? 8'h00 : error_column[8*c +: 8];

  always_ff @(posedge clk)
    if (rst) begin
      out_valid         <= 1'b0;
      out_column        <= '0;
      out_index         <= '0;
      out_tag           <= '0;
      out_block_end     <= 1'b0;
      out_uncorrectable <= '0;
      out_corrected     <= '0;
    end else begin
      out_valid     <= data_valid;
      out_block_end <= data_valid && data_index == LAST_COLUMN;
      if (data_valid) begin
        out_column        <= raw_column ^ correction;
        out_index         <= data_index;
        out_tag           <= data_tag;
        out_uncorrectable <= decision_uncorrectable[data_parity];
        out_corrected     <= decision_corrected[data_parity];
      end
    end

endmodule
