// ============================================================================
// histogram.sv    Corrected-symbol histograms of the four lanes
// ============================================================================

module histogram
  import splitter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        verdict       [4],
  input  logic [3:0]  uncorrectable [4],
  input  logic [15:0] corrected     [4],

  input  logic [3:0]  clear,
  input  logic        read,
  input  logic [1:0]  read_lane,
  input  logic [3:0]  read_bin,
  output logic        read_done,
  output logic [31:0] read_value
);

  localparam int         BINS              = 10;
  localparam logic [3:0] UNCORRECTABLE_BIN = 4'd9;

  // ==========================================================================
  // Waiting verdicts
  // ==========================================================================

  // A block's four verdicts wait here until the engine has taken them, which
  // is within 64 cycles even with all four lanes ending together. A clear
  // drops those of its lane, but a verdict arriving in the cycle of the
  // clear is kept.
  logic [3:0] waiting     [4];
  logic [3:0] waiting_bin [4][4];

  // ==========================================================================
  // Engine
  // ==========================================================================

  typedef enum logic [1:0] {
    STEP_ISSUE,
    STEP_FETCH,
    STEP_ADD,
    STEP_WRITE
  } step_t;

  step_t       step;
  logic        take;
  logic [1:0]  take_lane;
  logic [1:0]  take_codeword;
  logic        host_waiting;
  logic        op_host;
  logic        op_live;
  logic [1:0]  op_lane;
  logic [3:0]  op_bin;
  logic [31:0] fetched;
  logic        fetched_valid;
  logic [31:0] sum;
  logic        valid [4][16];
  logic [31:0] bin_word;
  logic [5:0]  read_address;

  always_comb begin
    take          = 1'b0;
    take_lane     = '0;
    take_codeword = '0;
    for (int l = LANES - 1; l >= 0; l--)
      for (int k = 3; k >= 0; k--)
        if (waiting[l][k]) begin
          take          = 1'b1;
          take_lane     = 2'(l);
          take_codeword = 2'(k);
        end
  end

  assign read_address = host_waiting ? {read_lane, read_bin}
                                     : {take_lane, waiting_bin[take_lane][take_codeword]};

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (rst)
        waiting[l] <= '0;
      else if (verdict[l]) begin
        waiting[l] <= 4'hF;
        for (int k = 0; k < 4; k++)
          waiting_bin[l][k] <= uncorrectable[l][k] ? UNCORRECTABLE_BIN : corrected[l][4*k +: 4];
      end else if (clear[l])
        waiting[l] <= '0;
      else if (step == STEP_ISSUE && !host_waiting && take && take_lane == 2'(l))
        waiting[l][take_codeword] <= 1'b0;

  always_ff @(posedge clk)
    if (rst) begin
      step         <= STEP_ISSUE;
      host_waiting <= 1'b0;
      op_host      <= 1'b0;
      op_live      <= 1'b0;
      read_done    <= 1'b0;
      read_value   <= '0;
    end else begin
      read_done <= 1'b0;

      case (step)
        STEP_ISSUE:
          if (host_waiting || take) begin
            step         <= STEP_FETCH;
            op_host      <= host_waiting;
            op_live      <= host_waiting || !clear[take_lane];
            op_lane      <= read_address[5:4];
            op_bin       <= read_address[3:0];
            if (host_waiting)
              host_waiting <= 1'b0;
          end

        STEP_FETCH: begin
          step    <= STEP_ADD;
          op_live <= op_live && (op_host || !clear[op_lane]);
        end

        STEP_ADD: begin
          if (op_host) step <= STEP_ISSUE;
          else         step <= STEP_WRITE;
          op_live <= op_live && (op_host || !clear[op_lane]);
          if (op_host) begin
            read_done  <= 1'b1;
            read_value <= fetched_valid ? fetched : 32'd0;
          end
        end

        default: step <= STEP_ISSUE;
      endcase

      // A host read that arrives while a verdict is taken waits for the
      // next issue, so it is set after the issue step has cleared the last.
      if (read)
        host_waiting <= 1'b1;
    end

  // A bin whose valid flag is clear reads as zero, so a clear or a dec reset
  // empties a whole lane at once while the RAM keeps its old words.
  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 16; b++)
        if (rst || clear[l])
          valid[l][b] <= 1'b0;
        else if (b < BINS && step == STEP_WRITE && op_live && op_lane == 2'(l) && op_bin == 4'(b))
          valid[l][b] <= 1'b1;

  always_ff @(posedge clk) begin
    fetched       <= bin_word;
    fetched_valid <= valid[op_lane][op_bin];
    sum           <= (!fetched_valid) ? 32'd1 : (fetched == '1) ? fetched : fetched + 32'd1;
  end

  // ==========================================================================
  // Bin memory
  // ==========================================================================

  (* ram_style = "block" *) logic [31:0] counts [64];

  always_ff @(posedge clk)
    if (step == STEP_WRITE && op_live)
      counts[{op_lane, op_bin}] <= sum;

  always_ff @(posedge clk)
    if (step == STEP_ISSUE)
      bin_word <= counts[read_address];

endmodule
