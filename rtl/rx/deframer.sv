// ============================================================================
// deframer.sv    Super-block header check and block tagging
// ============================================================================

module deframer
  import splitter_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        fifo_empty,
  output logic        fifo_read,
  input  logic        fifo_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] fifo_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        column_valid,
  output logic [31:0] column,
  output logic        block_start,
  output logic [9:0]  tag,
  output logic        locked,
  output logic        header_error
);

  // ------------------------------------------------------------------ header check
  function automatic logic [15:0] header_crc(input logic [15:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 15; i >= 0; i--)
      crc = (crc[15] ^ data[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  // ------------------------------------------------------------------ entry fields
  logic        entry_locked;
  logic        entry_header;
  logic [31:0] entry_column;

  assign entry_locked = fifo_data[33];
  assign entry_header = fifo_data[32];
  assign entry_column = fifo_data[31:0];

  // Entries are drained during a reset too, so a long flush never lets the
  // FIFO fill with stale columns.
  assign fifo_read = !fifo_empty;

  // ------------------------------------------------------------------ framing state
  typedef enum logic [1:0] {
    SEEK,
    HEADER,
    BLOCKS
  } state_t;

  state_t     state;
  logic [7:0] count;
  logic       count_known;
  logic [7:0] candidate;
  logic       candidate_known;
  logic [1:0] block_index;
  logic [7:0] column_index;

  // ------------------------------------------------------------------ header fields
  logic [7:0]  lane_field;
  logic [7:0]  count_field;
  logic [15:0] check_field;
  logic [7:0]  count_expected;
  logic        fields_good;
  logic        count_good;

  assign lane_field     = entry_column[7:0];
  assign count_field    = entry_column[15:8];
  assign check_field    = {entry_column[23:16], entry_column[31:24]};
  assign count_expected = count + 8'd1;
  assign fields_good    = (lane_field == 8'(LANE)) &&
                          (check_field == header_crc({lane_field, count_field}));
  assign count_good     = !count_known || (count_field == count_expected);

  // ------------------------------------------------------------------ framing
  always_ff @(posedge clk)
    if (rst) begin
      state        <= SEEK;
      count        <= '0;
      count_known  <= 1'b0;
      candidate       <= '0;
      candidate_known <= 1'b0;
      block_index  <= '0;
      column_index <= '0;
      locked       <= 1'b0;
      header_error <= 1'b0;
      column_valid <= 1'b0;
      block_start  <= 1'b0;
    end else begin
      header_error <= 1'b0;
      column_valid <= 1'b0;
      block_start  <= 1'b0;

      if (fifo_valid) begin
        locked <= entry_locked;

        if (!entry_locked) begin
          state           <= SEEK;
          count_known     <= 1'b0;
          candidate_known <= 1'b0;
        end else if (entry_header) begin
          state <= HEADER;
        end else begin
          case (state)
            SEEK: ;

            HEADER: begin
              block_index  <= '0;
              column_index <= '0;
              if (fields_good && count_good) begin
                state           <= BLOCKS;
                count           <= count_field;
                count_known     <= 1'b1;
                candidate_known <= 1'b0;
              end else begin
                header_error <= 1'b1;

                // A valid header with another count is adopted once the next
                // valid header agrees with it, so a restarted transmitter is
                // followed after two super-blocks.
                if (fields_good) begin
                  candidate       <= count_field;
                  candidate_known <= !(candidate_known && count_field == candidate + 8'd1);
                end

                if (fields_good && candidate_known && count_field == candidate + 8'd1) begin
                  state <= BLOCKS;
                  count <= count_field;
                end else if (count_known) begin
                  state <= BLOCKS;
                  count <= count_expected;
                end else begin
                  state <= SEEK;
                end
              end
            end

            BLOCKS: begin
              column_valid <= 1'b1;
              block_start  <= (column_index == '0);
              column_index <= (column_index == 8'(RS_N - 1)) ? '0 : column_index + 8'd1;
              if (column_index == 8'(RS_N - 1)) begin
                block_index <= block_index + 2'd1;
                if (block_index == 2'(BLOCKS_PER_SB - 1))
                  state <= SEEK;
              end
            end

            default: state <= SEEK;
          endcase
        end
      end
    end

  // ------------------------------------------------------------------ column output
  always_ff @(posedge clk)
    if (fifo_valid && state == BLOCKS) begin
      column <= entry_column;
      tag    <= {block_index, count};
    end

endmodule
