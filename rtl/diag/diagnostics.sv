// ============================================================================
// diagnostics.sv    Playback, capture, rate meters and histograms
// ============================================================================

module diagnostics
  import splitter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        bus_request,
  input  logic        bus_write,
  input  logic [11:0] bus_address,
  input  logic [31:0] bus_write_data,
  output logic        bus_done,
  output logic [31:0] bus_read_data,
  output logic        bus_error,

  input  logic        frame_valid       [4],
  input  logic [31:0] frame_column      [4],
  input  logic        frame_block_start [4],
  input  logic [9:0]  frame_tag         [4],

  input  logic        dec_valid         [4],
  input  logic [7:0]  dec_index         [4],
  input  logic [9:0]  dec_tag           [4],
  input  logic        dec_block_end     [4],
  input  logic [3:0]  dec_uncorrectable [4],
  input  logic [15:0] dec_corrected     [4],

  // The capture takes the slice count with the rest of the extractor state.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  current_slices,
  /* verilator lint_on UNUSEDSIGNAL */
  input  extract_state_t extract_state,

  output logic        playback_on,
  output logic        playback_valid,
  output logic [35:0] playback_entry [4],
  output logic        playback_force_down
);

  // ==========================================================================
  // Lane inputs
  // ==========================================================================

  // The lanes sit in their own bands of the die, so every decoder output is
  // registered once here before it fans out. The capture registers the
  // deframer outputs in its own lane blocks.
  logic [3:0]  out_report;
  logic [3:0]  out_hit;
  logic [9:0]  out_tag      [4];
  logic        verdict      [4];
  logic [3:0]  uncorrectable[4];
  logic [15:0] corrected    [4];

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) begin
      out_report[l]    <= dec_valid[l] && dec_index[l] == 8'd0 && !rst;
      out_hit[l]       <= dec_valid[l] && dec_index[l] == 8'd0 && dec_uncorrectable[l] != 4'd0 && !rst;
      out_tag[l]       <= dec_tag[l];
      verdict[l]       <= dec_valid[l] && dec_block_end[l] && !rst;
      uncorrectable[l] <= dec_uncorrectable[l];
      corrected[l]     <= dec_corrected[l];
    end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [31:0] access_data;
  logic        playback_control_write, playback_address_write;
  logic        playback_data_write, playback_data_read;
  logic        capture_control_write, capture_address_write, capture_data_read;
  logic        meter_window_write;
  logic [3:0]  meter_snapshot;
  logic [3:0]  histogram_clear;
  logic        histogram_read, histogram_done;
  logic [1:0]  histogram_lane;
  logic [3:0]  histogram_bin;
  logic [31:0] playback_control, playback_data, playback_status;
  logic [13:0] playback_address;
  logic [31:0] capture_control, capture_data, capture_trigger, capture_flags;
  logic [31:0] capture_line, capture_picture, capture_affected, capture_next;
  logic [12:0] capture_address;
  logic [11:0] capture_kept [4];
  logic [31:0] meter_window, meter_number, histogram_value;
  logic [31:0] meter_codewords     [4];
  logic [31:0] meter_corrected     [4];
  logic [31:0] meter_uncorrectable [4];

  diag_regs registers (
    .clk                    (clk),
    .rst                    (rst),
    .bus_request            (bus_request),
    .bus_write              (bus_write),
    .bus_address            (bus_address),
    .bus_write_data         (bus_write_data),
    .bus_done               (bus_done),
    .bus_read_data          (bus_read_data),
    .bus_error              (bus_error),
    .access_data            (access_data),
    .playback_control_write (playback_control_write),
    .playback_address_write (playback_address_write),
    .playback_data_write    (playback_data_write),
    .playback_data_read     (playback_data_read),
    .capture_control_write  (capture_control_write),
    .capture_address_write  (capture_address_write),
    .capture_data_read      (capture_data_read),
    .meter_window_write     (meter_window_write),
    .meter_snapshot         (meter_snapshot),
    .histogram_clear        (histogram_clear),
    .histogram_read         (histogram_read),
    .histogram_lane         (histogram_lane),
    .histogram_bin          (histogram_bin),
    .playback_control       (playback_control),
    .playback_address       (playback_address),
    .playback_data          (playback_data),
    .playback_status        (playback_status),
    .capture_control        (capture_control),
    .capture_address        (capture_address),
    .capture_data           (capture_data),
    .capture_trigger        (capture_trigger),
    .capture_flags          (capture_flags),
    .capture_line           (capture_line),
    .capture_picture        (capture_picture),
    .capture_affected       (capture_affected),
    .capture_next           (capture_next),
    .capture_kept           (capture_kept),
    .meter_window           (meter_window),
    .meter_number           (meter_number),
    .meter_codewords        (meter_codewords),
    .meter_corrected        (meter_corrected),
    .meter_uncorrectable    (meter_uncorrectable),
    .histogram_done         (histogram_done),
    .histogram_value        (histogram_value)
  );

  // ==========================================================================
  // Units
  // ==========================================================================

  playback playback (
    .clk           (clk),
    .rst           (rst),
    .write_data    (access_data),
    .control_write (playback_control_write),
    .address_write (playback_address_write),
    .data_write    (playback_data_write),
    .data_read     (playback_data_read),
    .control       (playback_control),
    .address       (playback_address),
    .data          (playback_data),
    .status        (playback_status),
    .playing       (playback_on),
    .entry_valid   (playback_valid),
    .entry         (playback_entry),
    .force_down    (playback_force_down)
  );

  capture capture (
    .clk               (clk),
    .rst               (rst),
    .frame_valid       (frame_valid),
    .frame_column      (frame_column),
    .frame_block_start (frame_block_start),
    .frame_tag         (frame_tag),
    .dec_report        (out_report),
    .dec_hit           (out_hit),
    .dec_tag           (out_tag),
    .dec_uncorrectable (uncorrectable),
    .extract_state     (extract_state),
    .write_data        (access_data),
    .control_write     (capture_control_write),
    .address_write     (capture_address_write),
    .data_read         (capture_data_read),
    .control           (capture_control),
    .address           (capture_address),
    .data              (capture_data),
    .trigger_record    (capture_trigger),
    .flags_record      (capture_flags),
    .line_record       (capture_line),
    .picture_record    (capture_picture),
    .affected_record   (capture_affected),
    .next_record       (capture_next),
    .kept              (capture_kept)
  );

  rate_meter meters (
    .clk                (clk),
    .rst                (rst),
    .verdict            (verdict),
    .uncorrectable      (uncorrectable),
    .corrected          (corrected),
    .write_data         (access_data),
    .window_write       (meter_window_write),
    .snapshot           (meter_snapshot),
    .window             (meter_window),
    .number_read        (meter_number),
    .codewords_read     (meter_codewords),
    .corrected_read     (meter_corrected),
    .uncorrectable_read (meter_uncorrectable)
  );

  histogram histograms (
    .clk           (clk),
    .rst           (rst),
    .verdict       (verdict),
    .uncorrectable (uncorrectable),
    .corrected     (corrected),
    .clear         (histogram_clear),
    .read          (histogram_read),
    .read_lane     (histogram_lane),
    .read_bin      (histogram_bin),
    .read_done     (histogram_done),
    .read_value    (histogram_value)
  );

endmodule
