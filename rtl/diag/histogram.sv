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
  // Next verdict
  // ==========================================================================

  // The pick is registered so that the bin RAM address comes from a
  // flip-flop. A lane with a verdict or a clear in this cycle stays out of
  // the pick until its waiting flags have settled, so a registered pick is
  // always still waiting, with its bin unchanged, when it is issued.
  logic       pick;
  logic [1:0] pick_lane;
  logic [1:0] pick_codeword;
  logic       next_valid;
  logic [1:0] next_lane;
  logic [1:0] next_codeword;
  logic [3:0] next_bin;

  always_comb begin
    pick          = 1'b0;
    pick_lane     = '0;
    pick_codeword = '0;
    for (int l = LANES - 1; l >= 0; l--)
      for (int k = 3; k >= 0; k--)
        if (waiting[l][k] && !verdict[l] && !clear[l]) begin
          pick          = 1'b1;
          pick_lane     = 2'(l);
          pick_codeword = 2'(k);
        end
  end

  always_ff @(posedge clk)
    if (rst)
      next_valid <= 1'b0;
    else
      next_valid <= pick;

  always_ff @(posedge clk) begin
    next_lane     <= pick_lane;
    next_codeword <= pick_codeword;
    next_bin      <= waiting_bin[pick_lane][pick_codeword];
  end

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

  assign take         = step == STEP_ISSUE && !host_waiting && next_valid;
  assign read_address = host_waiting ? {read_lane, read_bin} : {next_lane, next_bin};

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
      else if (take && next_lane == 2'(l))
        waiting[l][next_codeword] <= 1'b0;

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
          if (host_waiting || next_valid) begin
            step         <= STEP_FETCH;
            op_host      <= host_waiting;
            op_live      <= host_waiting || !clear[next_lane];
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

  ram_check #(.ADDR_BITS(6), .NAME("histogram")) collision (
    .clk           (clk),
    .write         (step == STEP_WRITE && op_live),
    .write_address ({op_lane, op_bin}),
    .read          (step == STEP_ISSUE),
    .read_address  (read_address)
  );

endmodule
