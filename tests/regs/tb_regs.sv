// ============================================================================
// tb_regs.sv    Host accesses meeting hardware updates, cycle by cycle
// ============================================================================

`timescale 1ps / 1ps

module tb_regs;

  import splitter_pkg::*;
  import host_pkg::*;

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================

  localparam int HALF = 5000;

  logic   clk   = 1'b0;
  longint cycle = 0;

  always #(HALF) clk = !clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Stimulus changes 1 ps after an edge, so a value set while the count
  // reads n is present in cycle n and taken at the edge that ends it.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) step();
  endtask

  task automatic idle(input int cycles);
    wait_until(cycle + longint'(cycles));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rx_rst  = 1'b1;
  logic dec_rst = 1'b1;
  logic tx_rst  = 1'b1;
  logic ctl_rst = 1'b1;

  task automatic dec_reset();
    dec_rst = 1'b1;
    idle(4);
    dec_rst = 1'b0;
    idle(4);
  endtask

  // ==========================================================================
  // Event lines
  // ==========================================================================
  // Every counting input of the register blocks hangs on one line, which
  // carries a burst of cycles with one value.

  localparam int LINES              = 64;
  localparam int LINE_UNLOCK        = 0;
  localparam int LINE_SYNC_MISS     = 4;
  localparam int LINE_PAIR_MISS     = 8;
  localparam int LINE_HEADER        = 24;
  localparam int LINE_CODEWORDS     = 28;
  localparam int LINE_CORRECTED     = 32;
  localparam int LINE_UNCORRECTABLE = 36;
  localparam int LINE_EXTRACT       = 40;
  localparam int LINE_TX            = 46;
  localparam int LINE_LINK_DOWN     = 51;
  localparam int LINE_LINK_EVENT    = 52;

  longint     burst_first  [LINES];
  int         burst_cycles [LINES];
  logic [5:0] burst_value  [LINES];
  logic [5:0] line_value   [LINES];

  initial
    for (int i = 0; i < LINES; i++) begin
      burst_first[i]  = -1;
      burst_cycles[i] = 0;
      burst_value[i]  = '0;
    end

  always_comb
    for (int i = 0; i < LINES; i++)
      line_value[i] = (burst_first[i] >= 0 && cycle >= burst_first[i] &&
                       cycle < burst_first[i] + longint'(burst_cycles[i])) ? burst_value[i] : 6'd0;

  task automatic burst(input int line, input longint first, input int cycles, input int value);
    burst_first[line]  = first;
    burst_cycles[line] = cycles;
    burst_value[line]  = 6'(value);
  endtask

  // ==========================================================================
  // Decoder outputs
  // ==========================================================================
  // A scheduled block leaves the decoder as 255 columns on consecutive
  // cycles from its first, with its verdict held through the block.

  localparam int BLOCK_SLOTS = 8;

  longint      block_first     [LANES][BLOCK_SLOTS];
  logic [3:0]  block_flags     [LANES][BLOCK_SLOTS];
  logic [15:0] block_corrected [LANES][BLOCK_SLOTS];
  logic [9:0]  block_tag       [LANES][BLOCK_SLOTS];

  logic        dec_valid         [4];
  logic [7:0]  dec_index         [4];
  logic [9:0]  dec_tag           [4];
  logic        dec_block_end     [4];
  logic [3:0]  dec_uncorrectable [4];
  logic [15:0] dec_corrected     [4];

  initial
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < BLOCK_SLOTS; s++)
        block_first[l][s] = -1;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      dec_valid[l]         = 1'b0;
      dec_index[l]         = '0;
      dec_tag[l]           = '0;
      dec_block_end[l]     = 1'b0;
      dec_uncorrectable[l] = '0;
      dec_corrected[l]     = '0;
      for (int s = 0; s < BLOCK_SLOTS; s++)
        if (block_first[l][s] >= 0 && cycle >= block_first[l][s] &&
            cycle < block_first[l][s] + longint'(RS_N)) begin
          dec_valid[l]         = 1'b1;
          dec_index[l]         = 8'(cycle - block_first[l][s]);
          dec_tag[l]           = block_tag[l][s];
          dec_block_end[l]     = cycle == block_first[l][s] + longint'(RS_N - 1);
          dec_uncorrectable[l] = block_flags[l][s];
          dec_corrected[l]     = block_corrected[l][s];
        end
    end

  task automatic clear_blocks();
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < BLOCK_SLOTS; s++)
        block_first[l][s] = -1;
  endtask

  task automatic schedule_block(input int lane, input longint first, input logic [3:0] flags,
                                input logic [15:0] corrected, input logic [9:0] tag);
    int free;
    free = -1;
    for (int s = BLOCK_SLOTS - 1; s >= 0; s--)
      if (block_first[lane][s] < 0 || block_first[lane][s] + longint'(RS_N) <= cycle) free = s;
    if (free < 0) $fatal(1, "no free block slot on lane %0d", lane);
    block_flags[lane][free]     = flags;
    block_corrected[lane][free] = corrected;
    block_tag[lane][free]       = tag;
    block_first[lane][free]     = first;
  endtask

  // ==========================================================================
  // Register blocks
  // ==========================================================================

  localparam int TARGET_RX  = 0;
  localparam int TARGET_DEC = 1;
  localparam int TARGET_TX  = 2;
  localparam int TARGET_CTL = 3;
  localparam int TARGETS    = 4;

  string target_names [TARGETS] = '{"rx", "dec", "tx", "ctl"};

  longint      request_at      [TARGETS] = '{-1, -1, -1, -1};
  logic        request_write   [TARGETS];
  logic [15:0] request_address [TARGETS];
  logic [31:0] request_data    [TARGETS];
  logic        request         [TARGETS];
  logic        done            [TARGETS];
  logic [31:0] read_data       [TARGETS];
  logic        error           [TARGETS];

  always_comb
    for (int t = 0; t < TARGETS; t++)
      request[t] = cycle == request_at[t];

  // ------------------------------------------------------------------ rx
  logic [3:0]       lane_unlock_event;
  logic [3:0]       lane_sync_miss_event;
  logic [3:0][3:0]  lane_pair_miss_event;
  logic [3:0]       flywheel_hold;
  logic [15:0][6:0] delay_tap;
  logic             delay_load;

  always_comb
    for (int l = 0; l < LANES; l++) begin
      lane_unlock_event[l]    = line_value[LINE_UNLOCK + l][0];
      lane_sync_miss_event[l] = line_value[LINE_SYNC_MISS + l][0];
      for (int p = 0; p < PAIRS_PER_LANE; p++)
        lane_pair_miss_event[l][p] = line_value[LINE_PAIR_MISS + 4 * l + p][0];
    end

  logic input_order;
  logic output_order;

  rx_regs rx_registers (
    .clk                  (clk),
    .rst                  (rx_rst),
    .bus_request          (request[TARGET_RX]),
    .bus_write            (request_write[TARGET_RX]),
    .bus_address          (request_address[TARGET_RX][11:0]),
    .bus_write_data       (request_data[TARGET_RX]),
    .bus_done             (done[TARGET_RX]),
    .bus_read_data        (read_data[TARGET_RX]),
    .bus_error            (error[TARGET_RX]),
    .lane_locked          (4'hF),
    .lane_bit_offset      ('0),
    .lane_word_phase      ('0),
    .lane_miss_count      ('0),
    .lane_unlock_event    (lane_unlock_event),
    .lane_sync_miss_event (lane_sync_miss_event),
    .lane_pair_miss_event (lane_pair_miss_event),
    .flywheel_hold        (flywheel_hold),
    .delay_tap            (delay_tap),
    .input_order          (input_order),
    .delay_load           (delay_load)
  );

  // ------------------------------------------------------------------ dec
  logic        header_error       [4];
  logic [2:0]  lane_codewords     [4];
  logic [5:0]  lane_corrected     [4];
  logic [2:0]  lane_uncorrectable [4];
  logic [9:0]  fifo_level         [4];
  logic        frame_valid        [4];
  logic [31:0] frame_column       [4];
  logic        frame_block_start  [4];
  logic [9:0]  frame_tag          [4];

  always_comb
    for (int l = 0; l < LANES; l++) begin
      header_error[l]       = line_value[LINE_HEADER + l][0];
      lane_codewords[l]     = line_value[LINE_CODEWORDS + l][2:0];
      lane_corrected[l]     = line_value[LINE_CORRECTED + l];
      lane_uncorrectable[l] = line_value[LINE_UNCORRECTABLE + l][2:0];
      fifo_level[l]         = '0;
    end

  // ------------------------------------------------------------------ deframer outputs
  // Every lane passes a column in each cycle of [frames_from, frames_until)
  // and in each listed cycle. Column n since the count was cleared carries
  // its own word, and a block starts every RS_N columns.
  longint frames_from  = -1;
  longint frames_until = -1;
  bit     frame_listed [longint];
  longint frames_sent  [LANES] = '{0, 0, 0, 0};

  function automatic logic [31:0] frame_word(input int lane, input longint number);
    return {2'(lane), 2'b10, 28'(number * 5 + 1)};
  endfunction

  always_comb
    for (int l = 0; l < LANES; l++) begin
      frame_valid[l]       = (cycle >= frames_from && cycle < frames_until) || frame_listed.exists(cycle);
      frame_column[l]      = frame_word(l, frames_sent[l]);
      frame_block_start[l] = frames_sent[l] % RS_N == 0;
      frame_tag[l]         = 10'(frames_sent[l] / RS_N);
    end

  always @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (frame_valid[l]) frames_sent[l] <= frames_sent[l] + 1;

  task automatic stop_frames();
    frames_from  = -1;
    frames_until = -1;
    frame_listed.delete();
  endtask

  // ------------------------------------------------------------------ extractor state
  // Block starts and line starts are placed at listed cycles. In every other
  // cycle the state fields carry noise, so a capture taken one cycle early
  // or late shows.
  bit             state_active     = 1'b0;
  longint         link_down_first  = -1;
  longint         link_down_last   = -1;
  extract_state_t state_events [longint];
  extract_state_t extract_state;
  logic [3:0]     current_slices;

  function automatic extract_state_t state_noise(input longint at);
    logic [127:0] bits;
    bits = {32'(at * 64'd2654435761), 32'(at * 64'd40503 + 64'd7), 32'(at * 64'd69069 + 64'd1),
            32'(at * 64'd1103515245 + 64'd12345)};
    return extract_state_t'(bits[$bits(extract_state_t)-1:0]);
  endfunction

  always_comb begin
    extract_state = '0;
    if (state_active) begin
      extract_state             = state_events.exists(cycle) ? state_events[cycle] : state_noise(cycle);
      extract_state.link_up     = !(cycle >= link_down_first && cycle <= link_down_last);
      if (!state_events.exists(cycle)) begin
        extract_state.block_start = 1'b0;
        extract_state.line_start  = 1'b0;
      end
    end
  end

  // The record's slice count comes from the extractor state alone, so the
  // slice count input carries a value that no state event uses.
  assign current_slices = state_active ? 4'hF : 4'd0;

  logic        lane_regs_done, lane_regs_error, diag_done, diag_error;
  logic [31:0] lane_regs_read_data, diag_read_data;

  assign done[TARGET_DEC]      = lane_regs_done || diag_done;
  assign read_data[TARGET_DEC] = lane_regs_read_data | diag_read_data;
  assign error[TARGET_DEC]     = lane_regs_error || diag_error;

  dec_regs dec_registers (
    .clk                   (clk),
    .rst                   (dec_rst),
    .bus_request           (request[TARGET_DEC]),
    .bus_write             (request_write[TARGET_DEC]),
    .bus_address           (request_address[TARGET_DEC][11:0]),
    .bus_write_data        (request_data[TARGET_DEC]),
    .bus_done              (lane_regs_done),
    .bus_read_data         (lane_regs_read_data),
    .bus_error             (lane_regs_error),
    .header_error          (header_error),
    .lane_codewords        (lane_codewords),
    .lane_corrected        (lane_corrected),
    .lane_uncorrectable    (lane_uncorrectable),
    .fifo_level            (fifo_level),
    .link_up               (1'b0),
    .holdoff_running       (1'b0),
    .lanes_matched         (1'b0),
    .waiting_clean         (1'b0),
    .current_pic           (8'd0),
    .current_lc            (14'd0),
    .current_slices        (4'd0),
    .deskew_level          (10'd0),
    .count_picture         (line_value[LINE_EXTRACT][0]),
    .count_line            (line_value[LINE_EXTRACT + 1][0]),
    .count_chunk           (line_value[LINE_EXTRACT + 2][0]),
    .count_packet_error    (line_value[LINE_EXTRACT + 3][0]),
    .count_bad_block       (line_value[LINE_EXTRACT + 4][0]),
    .count_blanked_picture (line_value[LINE_EXTRACT + 5][1:0])
  );

  logic        playback_on;
  logic        playback_valid;
  logic [35:0] playback_entry [4];
  logic        playback_force_down;

  diagnostics diagnostics (
    .clk                 (clk),
    .rst                 (dec_rst),
    .bus_request         (request[TARGET_DEC]),
    .bus_write           (request_write[TARGET_DEC]),
    .bus_address         (request_address[TARGET_DEC][11:0]),
    .bus_write_data      (request_data[TARGET_DEC]),
    .bus_done            (diag_done),
    .bus_read_data       (diag_read_data),
    .bus_error           (diag_error),
    .frame_valid         (frame_valid),
    .frame_column        (frame_column),
    .frame_block_start   (frame_block_start),
    .frame_tag           (frame_tag),
    .dec_valid           (dec_valid),
    .dec_index           (dec_index),
    .dec_tag             (dec_tag),
    .dec_block_end       (dec_block_end),
    .dec_uncorrectable   (dec_uncorrectable),
    .dec_corrected       (dec_corrected),
    .current_slices      (current_slices),
    .extract_state       (extract_state),
    .playback_on         (playback_on),
    .playback_valid      (playback_valid),
    .playback_entry      (playback_entry),
    .playback_force_down (playback_force_down)
  );

  // ------------------------------------------------------------------ tx
  // A line start counted by OUTPUT_LINES alone is sent, not freewheeled
  // and not a picture start.
  logic [4:0]  tx_pulse;
  logic [15:0] default_period;
  logic [11:0] default_lines;

  always_comb
    for (int c = 0; c < 5; c++)
      tx_pulse[c] = line_value[LINE_TX + c][0];

  tx_regs tx_registers (
    .clk             (clk),
    .rst             (tx_rst),
    .bus_request     (request[TARGET_TX]),
    .bus_write       (request_write[TARGET_TX]),
    .bus_address     (request_address[TARGET_TX][11:0]),
    .bus_write_data  (request_data[TARGET_TX]),
    .bus_done        (done[TARGET_TX]),
    .bus_read_data   (read_data[TARGET_TX]),
    .bus_error       (error[TARGET_TX]),
    .line_start      (|tx_pulse[3:0]),
    .line_send       (tx_pulse[0] || tx_pulse[2] || tx_pulse[3]),
    .line_ps         (tx_pulse[3]),
    .line_freewheel  (tx_pulse[2]),
    .line_pic        (8'd0),
    .line_ln         (12'd0),
    .line_cut        ({1'b0, tx_pulse[4]}),
    .measured_period (16'd597),
    .measured_lines  (12'd8),
    .queue_lines     (6'd0),
    .default_period  (default_period),
    .default_lines   (default_lines),
    .output_order    (output_order)
  );

  // ------------------------------------------------------------------ ctl
  // The bridges are never answered, so an access to another window ends
  // with a time-out, or is refused while its domain is in reset.
  logic                       access_ready;
  logic [3:0]                 control;
  logic                       host_irq_n;
  bus_status_t                access_status;
  logic         [DOMAINS-1:0] bridge_request;
  bus_request_t [DOMAINS-1:0] bridge_payload;
  logic [EVENTS-2:0]          link_events;

  always_comb
    for (int k = 0; k < EVENTS - 1; k++)
      link_events[k] = line_value[LINE_LINK_EVENT + k][0];

  assign error[TARGET_CTL] = access_status != BUS_DONE;

  register_bus ctl_registers (
    .clk                (clk),
    .rst                (ctl_rst),
    .access_valid       (request[TARGET_CTL]),
    .access_ready       (access_ready),
    .access_write       (request_write[TARGET_CTL]),
    .access_address     (request_address[TARGET_CTL][15:2]),
    .access_write_data  (request_data[TARGET_CTL]),
    .access_done        (done[TARGET_CTL]),
    .access_status      (access_status),
    .access_read_data   (read_data[TARGET_CTL]),
    .control            (control),
    .status_word        (32'd0),
    .link_events        (link_events),
    .link_down          (line_value[LINE_LINK_DOWN][0]),
    .domain_unavailable ({tx_rst, dec_rst, rx_rst}),
    .host_irq_n         (host_irq_n),
    .bridge_request     (bridge_request),
    .bridge_payload     (bridge_payload),
    .bridge_acknowledge ('0),
    .bridge_read_data   ('0),
    .bridge_error       ('0)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int    passed = 0;
  int    failed = 0;
  int    failures_by_rule [string];
  string context_text = "start-up";

  function automatic void check(input bit condition, input string rule, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failures_by_rule.exists(rule)) failures_by_rule[rule]++;
      else failures_by_rule[rule] = 1;
      if (failed <= 60) $display("FAIL cycle %0d [%s] %s: %s", cycle, rule, context_text, what);
    end
  endfunction

  // A conditional between string literals would pad the shorter one.
  function automatic string choose(input bit condition, input string first, input string second);
    if (condition) return first;
    return second;
  endfunction

  function automatic string signed_text(input int value);
    return value > 0 ? $sformatf("+%0d", value) : value < 0 ? $sformatf("%0d", value) : "";
  endfunction

  // ==========================================================================
  // Accesses
  // ==========================================================================

  // The access is presented in cycle `at` alone, which for the ctl block
  // must find the bus ready, or the meeting would move. One process serves
  // every access, because Verilator inlines a task at each of its calls.
  int          accesses_asked  = 0;
  int          accesses_served = 0;
  int          served_target;
  bit          served_write;
  logic [15:0] served_address;
  logic [31:0] served_data;
  longint      served_at;
  bit          served_status_check;
  logic [31:0] served_value;
  bit          served_failed;

  initial forever begin : access_server
    int waited;
    wait (accesses_asked != accesses_served);
    request_write[served_target]   = served_write;
    request_address[served_target] = served_address;
    request_data[served_target]    = served_data;
    request_at[served_target]      = served_at;
    wait_until(served_at);
    if (served_target == TARGET_CTL)
      check(access_ready, "bus ready", $sformatf("ctl bus busy for the access to 0x%04h", served_address));
    waited = 0;
    do begin
      step();
      waited++;
    end while (!done[served_target] && waited < 200);
    check(done[served_target], "bus done", $sformatf("%s access to 0x%04h not done", target_names[served_target],
                                                     served_address));
    served_value  = read_data[served_target];
    served_failed = error[served_target];
    if (served_status_check)
      check(!served_failed, "bus status", $sformatf("%s %s of 0x%04h ended with an error", target_names[served_target],
                                                    choose(served_write, "write", "read"), served_address));
    accesses_served++;
  end

  task automatic serve(input int target, input bit write, input logic [15:0] address, input logic [31:0] data,
                       input longint at, input bit status_check, output logic [31:0] value, output bit failed_status);
    served_target       = target;
    served_write        = write;
    served_address      = address;
    served_data         = data;
    served_at           = at;
    served_status_check = status_check;
    accesses_asked++;
    wait (accesses_served == accesses_asked);
    value         = served_value;
    failed_status = served_failed;
  endtask

  task automatic access(input int target, input bit write, input logic [15:0] address,
                        input logic [31:0] data, input longint at,
                        output logic [31:0] value, output bit failed_status);
    serve(target, write, address, data, at, 1'b0, value, failed_status);
  endtask

  task automatic write_at(input int target, input logic [15:0] address, input logic [31:0] data,
                          input longint at);
    logic [31:0] value;
    bit          failed_status;
    serve(target, 1'b1, address, data, at, 1'b1, value, failed_status);
  endtask

  task automatic write_register(input int target, input logic [15:0] address, input logic [31:0] data);
    write_at(target, address, data, cycle + 1);
  endtask

  task automatic read_register(input int target, input logic [15:0] address, output logic [31:0] value);
    bit failed_status;
    serve(target, 1'b0, address, 32'd0, cycle + 1, 1'b1, value, failed_status);
  endtask

  // An access that the document ends with status 0x83
  task automatic check_unlisted(input int target, input bit write, input logic [15:0] address);
    logic [31:0] value;
    bit          failed_status;
    access(target, write, address, 32'hFFFF_FFFF, cycle + 1, value, failed_status);
    check(failed_status, "unlisted offset", $sformatf("%s %s of 0x%03h ended without an error",
                                                      target_names[target], choose(write, "write", "read"), address));
  endtask

  // ==========================================================================
  // INPUT_ORDER and OUTPUT_ORDER
  // ==========================================================================
  // Both registers are kept through a reset of their own domain, so the
  // reset value is the value after configuration.

  localparam logic [15:0] INPUT_ORDER  = 16'h104;
  localparam logic [15:0] OUTPUT_ORDER = 16'h02C;

  task automatic hold_reset(input int target, input logic value);
    if (target == TARGET_RX) rx_rst = value;
    else                     tx_rst = value;
  endtask

  function automatic logic order_output(input int target);
    return target == TARGET_RX ? input_order : output_order;
  endfunction

  function automatic string order_name(input int target);
    return choose(target == TARGET_RX, "INPUT_ORDER", "OUTPUT_ORDER");
  endfunction

  task automatic check_order(input int target, input logic expected, input string rule);
    logic [31:0] value;
    read_register(target, target == TARGET_RX ? INPUT_ORDER : OUTPUT_ORDER, value);
    check(value == {31'd0, expected}, rule, $sformatf("%s reads 0x%08h, expected %0d", order_name(target),
                                                      value, expected));
    check(order_output(target) === expected, "order output",
          $sformatf("%s output %b, expected %0d", order_name(target), order_output(target), expected));
  endtask

  task automatic write_order(input int target, input logic [31:0] data);
    write_register(target, target == TARGET_RX ? INPUT_ORDER : OUTPUT_ORDER, data);
    idle(1);
    check(order_output(target) === data[0], "order output",
          $sformatf("%s output %b after a write of 0x%08h", order_name(target), order_output(target), data));
  endtask

  task automatic order_reset_values();
    context_text = "bit order after configuration";
    check_order(TARGET_RX, 1'b0, "order reset value");
    check_order(TARGET_TX, 1'b0, "order reset value");
  endtask

  // A request that reaches the register block while its domain is in reset
  // must not be taken.
  task automatic request_in_reset(input int target, input logic [15:0] address, input logic [31:0] data);
    bit done_seen;
    request_write[target]   = 1'b1;
    request_address[target] = address;
    request_data[target]    = data;
    request_at[target]      = cycle + 1;
    done_seen = 1'b0;
    repeat (8) begin
      step();
      if (done[target]) done_seen = 1'b1;
    end
    check(!done_seen, "order access in reset",
          $sformatf("%s block answered a write to 0x%03h in reset", target_names[target], address));
  endtask

  task automatic order_trial(input int target);
    logic [15:0] address;
    logic [15:0] window;
    logic [31:0] value;
    logic [2:0]  sent;
    bit          failed_status;
    int          domain;

    address = target == TARGET_RX ? INPUT_ORDER : OUTPUT_ORDER;
    window  = target == TARGET_RX ? 16'h1000 : 16'h3000;
    domain  = target == TARGET_RX ? DOMAIN_RX : DOMAIN_TX;

    // bit 0 and the other bits
    context_text = $sformatf("%s read back", order_name(target));
    write_order(target, 32'hFFFF_FFFE);
    check_order(target, 1'b0, "order read back");
    write_order(target, 32'h0000_0001);
    check_order(target, 1'b1, "order read back");
    write_order(target, 32'hFFFF_FFFF);
    check_order(target, 1'b1, "order read back");
    write_order(target, 32'h0000_0001);
    check_order(target, 1'b1, "order read back");

    // own reset, with a write to the block and a host write refused in it
    context_text = $sformatf("%s through a reset of its domain", order_name(target));
    hold_reset(target, 1'b1);
    for (int k = 0; k < 6; k++) begin
      step();
      check(order_output(target) === 1'b1, "order kept through reset",
            $sformatf("%s output %b in reset", order_name(target), order_output(target)));
    end
    request_in_reset(target, address, 32'd0);
    sent = bridge_request;
    access(TARGET_CTL, 1'b1, window | address, 32'd0, cycle + 1, value, failed_status);
    check(access_status == BUS_REFUSED, "order access in reset",
          $sformatf("ctl write to 0x%04h in reset ended with status %0d", window | address, access_status));
    idle(4);
    check(bridge_request[domain] == sent[domain], "order access in reset",
          $sformatf("ctl write to 0x%04h in reset was sent", window | address));
    check(order_output(target) === 1'b1, "order kept through reset",
          $sformatf("%s output %b in reset", order_name(target), order_output(target)));

    // read in the first cycle after the reset
    hold_reset(target, 1'b0);
    access(target, 1'b0, address, 32'd0, cycle, value, failed_status);
    check(!failed_status && value == 32'd1, "order kept through reset",
          $sformatf("%s reads 0x%08h in the first cycle after the reset, status error %0b", order_name(target),
                    value, failed_status));
    check_order(target, 1'b1, "order kept through reset");

    // write in the first cycle after the reset
    context_text = $sformatf("%s written in the first cycle after a reset", order_name(target));
    hold_reset(target, 1'b1);
    idle(6);
    hold_reset(target, 1'b0);
    access(target, 1'b1, address, 32'd0, cycle, value, failed_status);
    check(!failed_status, "order first cycle", "write ended with an error");
    idle(1);
    check_order(target, 1'b0, "order first cycle");
    write_order(target, 32'd1);
    hold_reset(target, 1'b1);
    idle(6);
    hold_reset(target, 1'b0);
    idle(2);
    check_order(target, 1'b1, "order kept through reset");

    // neighbours
    context_text = $sformatf("offsets next to %s", order_name(target));
    if (target == TARGET_RX) begin
      write_register(TARGET_RX, 16'h100, 32'h0000_0040);
      read_register(TARGET_RX, 16'h100, value);
      check(value == 32'd0, "unlisted offset", $sformatf("DELAY_TAP_ALL reads 0x%08h", value));
      read_register(TARGET_RX, 16'h004, value);
      check(value == 32'h4040_4040, "unlisted offset", $sformatf("DELAY_TAP lane 0 reads 0x%08h", value));
      check_unlisted(TARGET_RX, 1'b0, 16'h0FC);
      check_unlisted(TARGET_RX, 1'b0, 16'h108);
      check_unlisted(TARGET_RX, 1'b1, 16'h108);
      check_unlisted(TARGET_RX, 1'b0, 16'h10C);
      write_register(TARGET_RX, 16'h100, 32'h0000_0000);
    end else begin
      read_register(TARGET_TX, 16'h028, value);
      check_unlisted(TARGET_TX, 1'b0, 16'h030);
      check_unlisted(TARGET_TX, 1'b1, 16'h030);
      check_unlisted(TARGET_TX, 1'b0, 16'h034);
    end
    check_order(target, 1'b1, "order read back");

    write_order(target, 32'd0);
    check_order(target, 1'b0, "order read back");
  endtask

  task automatic orders();
    order_trial(TARGET_RX);
    order_trial(TARGET_TX);
  endtask

  // ==========================================================================
  // Counter clear against increment
  // ==========================================================================
  // The clearing write is presented in cycle T and one increment in T + d.
  // Increments before T are cleared, the one in T and later ones are kept.

  task automatic counter_trial(input string name, input int target, input logic [15:0] address,
                               input int line, input int amount, input int offset);
    logic [31:0] value;
    longint      at;
    int          expected;

    context_text = $sformatf("%s %s, increment %0d at T%s", target_names[target], name, amount, signed_text(offset));

    // clear, then four increments
    write_register(target, address, 32'd0);
    burst(line, cycle + 2, 4, amount);
    idle(12);
    read_register(target, address, value);
    check(value == 32'(4 * amount), "counter counts",
          $sformatf("read %0d before the meeting, expected %0d", value, 4 * amount));

    // meeting
    at = cycle + 8;
    burst(line, at + longint'(offset), 1, amount);
    write_at(target, address, 32'hFFFF_FFFF, at);
    idle(8);
    read_register(target, address, value);
    expected = offset < 0 ? 0 : amount;
    check(value == 32'(expected), {target_names[target], " counter clear"},
          $sformatf("read %0d after the clear, expected %0d", value, expected));
  endtask

  // Any write to PAIR_MISSES clears the four counts of the lane, and the
  // meeting is on one pair while the others count before the clear only.
  task automatic pair_trial(input int lane, input int pair, input int offset);
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] expected;
    longint      at;

    address      = 16'(16'h040 * lane + 16'h010);
    context_text = $sformatf("rx PAIR_MISSES lane %0d pair %0d, increment at T%s", lane, pair, signed_text(offset));

    write_register(TARGET_RX, address, 32'd0);
    for (int p = 0; p < PAIRS_PER_LANE; p++)
      burst(LINE_PAIR_MISS + 4 * lane + p, cycle + 2, p + 1, 1);
    idle(12);
    read_register(TARGET_RX, address, value);
    check(value == 32'h0403_0201, "counter counts", $sformatf("read 0x%08h before the meeting", value));

    at = cycle + 8;
    burst(LINE_PAIR_MISS + 4 * lane + pair, at + longint'(offset), 1, 1);
    write_at(TARGET_RX, address, 32'd0, at);
    idle(8);
    read_register(TARGET_RX, address, value);
    expected = offset < 0 ? 32'd0 : 32'd1 << (8 * pair);
    check(value == expected, "rx counter clear",
          $sformatf("read 0x%08h after the clear, expected 0x%08h", value, expected));
  endtask

  task automatic pair_saturation();
    logic [31:0] value;
    context_text = "rx PAIR_MISSES stop at 255";
    write_register(TARGET_RX, 16'h0D0, 32'd0);
    burst(LINE_PAIR_MISS + 4 * 3 + 2, cycle + 2, 300, 1);
    idle(310);
    read_register(TARGET_RX, 16'h0D0, value);
    check(value == 32'h00FF_0000, "counter stop", $sformatf("read 0x%08h", value));
  endtask

  task automatic counters();
    int offsets [5] = '{-2, -1, 0, 1, 2};
    string lane_names [4] = '{"HEADER_ERRORS", "CODEWORDS", "CORRECTED", "UNCORRECTABLE"};
    int    lane_lines [4] = '{LINE_HEADER, LINE_CODEWORDS, LINE_CORRECTED, LINE_UNCORRECTABLE};
    string extract_names [6] = '{"PICTURES", "LINES", "CHUNKS", "PACKET_ERRORS", "BAD_BLOCKS",
                                 "BLANKED_PICTURES"};
    string tx_names [5] = '{"OUTPUT_LINES", "BLANK_LINES", "FREEWHEEL_LINES", "PICTURES_SENT", "LINE_CUTS"};

    foreach (offsets[o]) begin
      for (int l = 0; l < LANES; l++) begin
        counter_trial($sformatf("UNLOCK_COUNT lane %0d", l), TARGET_RX, 16'(16'h040 * l + 16'h008),
                      LINE_UNLOCK + l, 1, offsets[o]);
        counter_trial($sformatf("SYNC_MISS_COUNT lane %0d", l), TARGET_RX, 16'(16'h040 * l + 16'h00C),
                      LINE_SYNC_MISS + l, 1, offsets[o]);
        pair_trial(l, (l + o) % PAIRS_PER_LANE, offsets[o]);
        for (int r = 0; r < 4; r++)
          counter_trial($sformatf("%s lane %0d", lane_names[r], l), TARGET_DEC, 16'(16'h040 * l + 16'(4 * r)),
                        lane_lines[r] + l, 1, offsets[o]);
      end
      for (int r = 0; r < 6; r++)
        counter_trial(extract_names[r], TARGET_DEC, 16'(16'h104 + 16'(4 * r)), LINE_EXTRACT + r,
                      1, offsets[o]);
      for (int r = 0; r < 5; r++)
        counter_trial(tx_names[r], TARGET_TX, 16'(16'h014 + 16'(4 * r)), LINE_TX + r,
                      1, offsets[o]);
      counter_trial("LINK_DOWN_COUNT", TARGET_CTL, 16'h0020, LINE_LINK_DOWN, 1, offsets[o]);
    end

    // Counters stepping by more than one keep the whole step.
    for (int l = 0; l < LANES; l++) begin
      counter_trial($sformatf("CODEWORDS lane %0d", l), TARGET_DEC, 16'(16'h040 * l + 16'h004),
                    LINE_CODEWORDS + l, 4, 0);
      counter_trial($sformatf("CORRECTED lane %0d", l), TARGET_DEC, 16'(16'h040 * l + 16'h008),
                    LINE_CORRECTED + l, 32, 0);
    end
    counter_trial("BLANKED_PICTURES", TARGET_DEC, 16'h118, LINE_EXTRACT + 5, 2, 0);

    pair_saturation();
  endtask

  // ==========================================================================
  // LINK_EVENTS set against a host write of 1
  // ==========================================================================

  task automatic link_event_trial(input int bit_index, input int offset);
    logic [31:0] value;
    logic [31:0] expected;
    longint      at;

    context_text = $sformatf("LINK_EVENTS bit %0d set at T%s", bit_index, signed_text(offset));
    write_register(TARGET_CTL, 16'h0018, 32'h3F);
    write_register(TARGET_CTL, 16'h0014, 32'h3F);
    idle(2);
    read_register(TARGET_CTL, 16'h0014, value);
    check(value == 32'd0, "event clear", $sformatf("LINK_EVENTS 0x%02h after clearing all", value));

    at = cycle + 8;
    burst(LINE_LINK_EVENT + bit_index, at + longint'(offset), 1, 1);
    write_at(TARGET_CTL, 16'h0014, 32'd1 << bit_index, at);
    idle(4);
    read_register(TARGET_CTL, 16'h0014, value);
    expected = offset < 0 ? 32'd0 : 32'd1 << bit_index;
    check(value == expected, "event set wins",
          $sformatf("LINK_EVENTS 0x%02h, expected 0x%02h", value, expected));
    check(host_irq_n == (expected == 32'd0), "event interrupt",
          $sformatf("host_irq_n %0b with LINK_EVENTS 0x%02h enabled", host_irq_n, value));
  endtask

  // The time-out event is set with the done of the timed-out access, and the
  // bus is ready for the next access in that cycle.
  task automatic timeout_event_trial(input int offset);
    logic [31:0] value;
    logic [31:0] expected;
    bit          failed_status;

    context_text = $sformatf("LINK_EVENTS bus time-out, write of 1 at done%s", signed_text(offset));
    write_register(TARGET_CTL, 16'h0014, 32'h3F);
    access(TARGET_CTL, 1'b0, 16'h3000, 32'd0, cycle + 1, value, failed_status);
    check(access_status == BUS_TIMEOUT, "time-out", "access to the tx window did not time out");
    write_at(TARGET_CTL, 16'h0014, 32'h20, cycle + longint'(offset));
    idle(2);
    read_register(TARGET_CTL, 16'h0014, value);
    expected = offset == 0 ? 32'h20 : 32'h0;
    check(value == expected, "event set wins",
          $sformatf("LINK_EVENTS 0x%02h, expected 0x%02h", value, expected));
  endtask

  task automatic link_events_test();
    int offsets [5] = '{-2, -1, 0, 1, 2};
    write_register(TARGET_CTL, 16'h0018, 32'h3F);
    for (int k = 0; k < EVENTS - 1; k++)
      foreach (offsets[o])
        link_event_trial(k, offsets[o]);
    timeout_event_trial(0);
    timeout_event_trial(1);
    timeout_event_trial(2);
  endtask

  // ==========================================================================
  // HISTOGRAM_CLEAR against an increment
  // ==========================================================================
  // A verdict's cycle is the one in which column 254 of its block leaves the
  // decoder. Every lane ends a block in T + d, with the clear presented in
  // T, so the engine is at each of its steps for some d.

  logic [31:0] bins_expected [LANES][10];

  task automatic count_block(input int lane, input logic [3:0] flags, input logic [15:0] corrected);
    for (int k = 0; k < 4; k++)
      if (flags[k]) bins_expected[lane][9]++;
      else          bins_expected[lane][corrected[4*k +: 4]]++;
  endtask

  task automatic histogram_trial(input logic [3:0] lanes_cleared, input int offset);
    logic [31:0] value;
    logic [3:0]  early_flags     [LANES];
    logic [15:0] early_corrected [LANES];
    logic [3:0]  late_flags      [LANES];
    logic [15:0] late_corrected  [LANES];
    longint      at;

    context_text = $sformatf("HISTOGRAM_CLEAR 0x%h, verdicts at T%s", lanes_cleared, signed_text(offset));
    dec_reset();
    clear_blocks();
    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 10; b++)
        bins_expected[l][b] = 0;

    at = cycle + 900;
    for (int l = 0; l < LANES; l++) begin
      early_flags[l]     = 4'b1000;
      early_corrected[l] = {4'd0, 4'(l + 1), 4'd2, 4'd1};
      late_flags[l]      = l == 3 ? 4'b0001 : 4'b0000;
      late_corrected[l]  = {4'd8, 4'd4, 4'd4, 4'd0};
      schedule_block(l, at - 600 - longint'(RS_N - 1), early_flags[l], early_corrected[l], 10'(l));
      schedule_block(l, at + longint'(offset) - longint'(RS_N - 1), late_flags[l], late_corrected[l], 10'(l));
      if (!lanes_cleared[l]) count_block(l, early_flags[l], early_corrected[l]);
      if (!lanes_cleared[l] || offset >= 0) count_block(l, late_flags[l], late_corrected[l]);
    end

    write_at(TARGET_DEC, 16'h8A0, 32'(lanes_cleared), at);
    wait_until(at + longint'(offset) + 200);

    for (int l = 0; l < LANES; l++)
      for (int b = 0; b < 10; b++) begin
        read_register(TARGET_DEC, 16'(16'h900 + 16'h040 * l + 16'(4 * b)), value);
        check(value == bins_expected[l][b], "histogram clear",
              $sformatf("lane %0d bin %0d reads %0d, expected %0d", l, b, value, bins_expected[l][b]));
      end
  endtask

  task automatic histograms();
    logic [3:0] masks [3] = '{4'b0001, 4'b1000, 4'b1111};
    for (int d = -70; d <= 3; d++)
      histogram_trial(4'b0110, d);
    foreach (masks[m])
      for (int d = -1; d <= 1; d++)
        histogram_trial(masks[m], d);
  endtask

  // ==========================================================================
  // Capture arm against trigger
  // ==========================================================================
  // The decoder trigger's cycle is the one in which column 0 of a block with
  // an uncorrectable codeword leaves the decoder. Lanes 1 and 3 trigger
  // together, so the record names lane 1 with both lanes in its mask. Lane 2
  // never reports the block, so the lanes are never all taken.

  localparam logic [31:0] ARM_WORD     = 32'h0200_0005;
  localparam logic [31:0] NOW_WORD     = 32'h0200_000C;
  localparam logic [31:0] ARMED        = 32'h0200_0005;
  localparam logic [31:0] TRIGGERED    = 32'h0200_0006;
  localparam logic [31:0] LANE_RECORD  = {11'd0, 1'b0, 4'b1010, 4'b0100, 2'd1, 10'h2A5};
  localparam logic [31:0] LANE_FLAGS   = 32'h000B_9040;
  localparam logic [31:0] LATER_RECORD = {11'd0, 1'b0, 4'b0100, 4'b0010, 2'd2, 10'h0F3};
  localparam logic [31:0] LATER_FLAGS  = 32'h0004_0200;
  localparam logic [31:0] NOW_RECORD   = 32'h0010_0000;
  localparam logic [31:0] LANES_TAKEN  = 32'h0200_0000;
  localparam logic [31:0] STATE_TAKEN  = 32'h0400_0000;
  localparam logic [31:0] NEXT_TAKEN   = 32'h0800_0000;

  task automatic hardware_trigger(input longint first);
    schedule_block(0, first, 4'b0000, 16'h0123, 10'h2A5);
    schedule_block(1, first, 4'b0100, 16'h0003, 10'h2A5);
    schedule_block(3, first, 4'b1001, 16'h0120, 10'h2A5);
  endtask

  task automatic read_capture(output logic [31:0] control_value, output logic [31:0] record);
    read_register(TARGET_DEC, 16'h810, control_value);
    read_register(TARGET_DEC, 16'h81C, record);
  endtask

  task automatic check_flags(input logic [31:0] expected, input string rule);
    logic [31:0] value;
    read_register(TARGET_DEC, 16'h834, value);
    check(value == expected, rule, $sformatf("CAPTURE_FLAGS 0x%08h, expected 0x%08h", value, expected));
  endtask

  task automatic arm_trial(input bit armed_before, input int offset);
    logic [31:0] control_value;
    logic [31:0] record;
    longint      at;

    context_text = $sformatf("arm at T, %s, trigger at T%s", choose(armed_before, "armed", "not armed"),
                             signed_text(offset));
    dec_reset();
    clear_blocks();
    if (armed_before) begin
      write_register(TARGET_DEC, 16'h810, ARM_WORD);
      read_capture(control_value, record);
      check(control_value == ARMED, "capture arm", $sformatf("CAPTURE_CONTROL 0x%08h after arming", control_value));
    end

    at = cycle + 20;
    hardware_trigger(at + longint'(offset));
    write_at(TARGET_DEC, 16'h810, ARM_WORD, at);
    wait_until(at + 20);
    read_capture(control_value, record);
    if (offset <= 0) begin
      check(control_value == ARMED, "arm wins",
            $sformatf("CAPTURE_CONTROL 0x%08h, expected armed and not triggered", control_value));
      check(record == 32'd0, "arm wins", $sformatf("CAPTURE_TRIGGER 0x%08h, expected 0", record));
      check_flags(32'd0, "arm wins");

      // the capture stays armed for the next trigger
      schedule_block(2, cycle + 10, 4'b0010, 16'h0000, 10'h0F3);
      idle(30);
      read_capture(control_value, record);
      check(control_value == TRIGGERED, "armed after the meeting",
            $sformatf("CAPTURE_CONTROL 0x%08h after a later trigger", control_value));
      check(record == LATER_RECORD, "armed after the meeting",
            $sformatf("CAPTURE_TRIGGER 0x%08h after a later trigger, expected 0x%08h", record, LATER_RECORD));
      check_flags(LATER_FLAGS, "armed after the meeting");
    end else begin
      check(control_value == TRIGGERED, "trigger after arm",
            $sformatf("CAPTURE_CONTROL 0x%08h, expected triggered", control_value));
      check(record == LANE_RECORD, "trigger after arm",
            $sformatf("CAPTURE_TRIGGER 0x%08h, expected 0x%08h", record, LANE_RECORD));
      check_flags(LANE_FLAGS, "trigger after arm");
    end
  endtask

  // TRIGGER_NOW alone takes no lane report, so its record has LANES_TAKEN
  // set and no flags. In the cycle of a decoder trigger the decoder's
  // fields are kept with bit 20 set.
  task automatic trigger_now_trial(input int offset);
    logic [31:0] control_value;
    logic [31:0] record;
    logic [31:0] expected;
    longint      at;

    context_text = $sformatf("TRIGGER_NOW at T, decoder trigger at T%s", signed_text(offset));
    dec_reset();
    clear_blocks();
    write_register(TARGET_DEC, 16'h810, ARM_WORD);

    at = cycle + 20;
    hardware_trigger(at + longint'(offset));
    write_at(TARGET_DEC, 16'h810, NOW_WORD, at);
    wait_until(at + 20);
    read_capture(control_value, record);
    expected = offset < 0 ? LANE_RECORD : offset == 0 ? LANE_RECORD | NOW_RECORD : NOW_RECORD | LANES_TAKEN;
    check(control_value == TRIGGERED, "trigger now",
          $sformatf("CAPTURE_CONTROL 0x%08h, expected triggered", control_value));
    check(record == expected, "trigger now",
          $sformatf("CAPTURE_TRIGGER 0x%08h, expected 0x%08h", record, expected));
    check_flags(offset <= 0 ? LANE_FLAGS : 32'd0, "trigger now");
  endtask

  task automatic captures();
    for (int d = -2; d <= 2; d++) begin
      arm_trial(1'b0, d);
      arm_trial(1'b1, d);
      trigger_now_trial(d);
    end
  endtask

  // ==========================================================================
  // Capture record under lane skew
  // ==========================================================================
  // Blocks are numbered as super-block count x 4 + block index. One lane
  // reports the triggering block before the arm and is two blocks ahead at
  // the trigger, one lane triggers, one reports the block long after the
  // trigger with an earlier block in between, and one reports a later block
  // first. The rings stop soon after the trigger, before the late report.

  localparam int          TRIGGER_BLOCK   = 4 * 8'hC6 + 1;
  localparam int          BLOCK_PERIOD    = 260;
  localparam logic [31:0] SHORT_POST      = 32'h0010_0004;   // POST 16, trigger on uncorrectable
  localparam logic [31:0] SHORT_ARM       = SHORT_POST | 32'h1;
  localparam logic [31:0] SHORT_NOW       = SHORT_POST | 32'h8;
  localparam logic [31:0] SHORT_TRIGGERED = SHORT_POST | 32'h2;
  localparam logic [31:0] SHORT_DONE      = SHORT_POST | 32'h12;

  function automatic logic [9:0] numbered_tag(input int number);
    return {2'(number % 4), 8'(number / 4)};
  endfunction

  // Record fields 19:0 and 25 from the lanes taken so far
  function automatic logic [31:0] lane_record(input logic [9:0] tag, input logic [15:0] flags,
                                              input logic [3:0] taken, input bit all_taken);
    logic [31:0] record;
    bit          found;
    record       = '0;
    record[9:0]  = tag;
    record[25]   = all_taken;
    found        = 1'b0;
    for (int l = 0; l < LANES; l++)
      if (taken[l] && flags[4*l +: 4] != 4'd0) begin
        record[16 + l] = 1'b1;
        if (!found) begin
          record[11:10] = 2'(l);
          record[15:12] = flags[4*l +: 4];
          found         = 1'b1;
        end
      end
    return record;
  endfunction

  function automatic logic [31:0] flags_record(input logic [15:0] flags, input logic [3:0] taken);
    logic [31:0] record;
    record = '0;
    for (int l = 0; l < LANES; l++)
      if (taken[l]) begin
        record[4*l +: 4] = flags[4*l +: 4];
        record[16 + l]   = 1'b1;
      end
    return record;
  endfunction

  task automatic check_record(input logic [31:0] expected_record, input logic [31:0] expected_flags,
                              input logic [31:0] expected_control, input string when);
    logic [31:0] record;
    logic [31:0] control_value;
    read_register(TARGET_DEC, 16'h81C, record);
    check(record == expected_record, "capture lanes",
          $sformatf("CAPTURE_TRIGGER 0x%08h %s, expected 0x%08h", record, when, expected_record));
    check_flags(expected_flags, "capture flags");
    read_register(TARGET_DEC, 16'h810, control_value);
    check(control_value == expected_control, "done after lanes",
          $sformatf("CAPTURE_CONTROL 0x%08h %s, expected 0x%08h", control_value, when, expected_control));
  endtask

  task automatic record_trial(input int early, input int triggering, input int late, input int passed,
                              input logic [15:0] flags);
    logic [31:0] kept [2][LANES];
    logic [3:0]  taken;
    longint      base;
    longint      at;

    context_text = $sformatf("lane skew, early %0d, trigger %0d, late %0d, passed over %0d, flags 0x%04h",
                             early, triggering, late, passed, flags);
    dec_reset();
    clear_blocks();
    stop_frames();
    frames_sent = '{0, 0, 0, 0};
    write_register(TARGET_DEC, 16'h810, SHORT_POST);

    base = cycle + 20;
    at   = base + 4 * BLOCK_PERIOD + 150;
    frames_from  = base;
    frames_until = at + 4000;

    // early lane, reporting the block before the arm
    schedule_block(early, base, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 2));
    schedule_block(early, base + BLOCK_PERIOD, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 1));
    schedule_block(early, base + 2 * BLOCK_PERIOD, flags[4*early +: 4], 16'd0, numbered_tag(TRIGGER_BLOCK));
    schedule_block(early, base + 3 * BLOCK_PERIOD, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK + 1));
    schedule_block(early, base + 4 * BLOCK_PERIOD, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK + 2));

    // triggering lane
    schedule_block(triggering, base + 2 * BLOCK_PERIOD + 150, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 2));
    schedule_block(triggering, base + 3 * BLOCK_PERIOD + 150, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 1));
    schedule_block(triggering, at, flags[4*triggering +: 4], 16'd0, numbered_tag(TRIGGER_BLOCK));

    // late lane
    schedule_block(late, base + 2 * BLOCK_PERIOD + 200, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 3));
    schedule_block(late, base + 3 * BLOCK_PERIOD + 200, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 2));

    // lane that reports a later block first
    schedule_block(passed, base + 3 * BLOCK_PERIOD + 100, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 1));

    wait_until(base + 2 * BLOCK_PERIOD + 100);
    write_at(TARGET_DEC, 16'h810, SHORT_ARM, base + 2 * BLOCK_PERIOD + 100);

    // The late lane's reports are scheduled once the slots of its earlier
    // blocks have ended.
    wait_until(at + 10);
    schedule_block(late, at + 300, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK - 1));
    schedule_block(late, at + 300 + BLOCK_PERIOD, flags[4*late +: 4], 16'd0, numbered_tag(TRIGGER_BLOCK));
    schedule_block(passed, at + 50, flags[4*passed +: 4], 16'd0, numbered_tag(TRIGGER_BLOCK + 1));
    schedule_block(passed, at + 50 + BLOCK_PERIOD, 4'd0, 16'd0, numbered_tag(TRIGGER_BLOCK + 2));

    // rings stopped, late lane not yet taken
    wait_until(at + 60);
    taken = 4'(1 << early) | 4'(1 << triggering);
    check_record(lane_record(numbered_tag(TRIGGER_BLOCK), flags, taken, 1'b0), flags_record(flags, taken),
                 SHORT_TRIGGERED, "before the late report");
    for (int r = 0; r < 2; r++) begin
      for (int l = 0; l < LANES; l++)
        read_register(TARGET_DEC, 16'(16'h820 + 4 * l), kept[r][l]);
      idle(20);
    end
    for (int l = 0; l < LANES; l++)
      check(kept[0][l] == kept[1][l] && kept[0][l] < 32'd2048, "ring stop",
            $sformatf("lane %0d CAPTURE_KEPT %0d then %0d", l, kept[0][l], kept[1][l]));

    // the late lane reports the block before it
    wait_until(at + 340);
    check_record(lane_record(numbered_tag(TRIGGER_BLOCK), flags, taken, 1'b0), flags_record(flags, taken),
                 SHORT_TRIGGERED, "after the late lane's earlier block");

    // the late lane reports the block
    wait_until(at + 300 + BLOCK_PERIOD + 30);
    taken[late] = 1'b1;
    check_record(lane_record(numbered_tag(TRIGGER_BLOCK), flags, taken, 1'b1), flags_record(flags, taken),
                 SHORT_DONE, "after every report");
    wait_until(at + 50 + 2 * BLOCK_PERIOD + 10);
    check_record(lane_record(numbered_tag(TRIGGER_BLOCK), flags, taken, 1'b1), flags_record(flags, taken),
                 SHORT_DONE, "after later blocks");
    stop_frames();
  endtask

  // TRIGGER_NOW alone is taken with LANES_TAKEN set at once, and DONE waits
  // for the rings, which take no entry until the deframers send columns.
  task automatic now_done_trial();
    longint at;
    context_text = "TRIGGER_NOW alone, rings idle";
    dec_reset();
    clear_blocks();
    stop_frames();
    write_register(TARGET_DEC, 16'h810, SHORT_ARM);
    at = cycle + 10;
    for (int l = 0; l < LANES; l++)
      schedule_block(l, at + 2 + l, 4'(l + 1), 16'd0, numbered_tag(TRIGGER_BLOCK));
    write_at(TARGET_DEC, 16'h810, SHORT_NOW, at);
    idle(30);
    check_record(NOW_RECORD | LANES_TAKEN, 32'd0, SHORT_TRIGGERED, "with the rings idle");
    frames_from  = cycle + 2;
    frames_until = cycle + 40;
    idle(60);
    check_record(NOW_RECORD | LANES_TAKEN, 32'd0, SHORT_DONE, "after POST columns");
    stop_frames();
  endtask

  task automatic records();
    record_trial(0, 2, 1, 3, 16'hF825);
    record_trial(2, 3, 0, 1, 16'h4C61);
    record_trial(3, 1, 2, 0, 16'h0039);
    record_trial(1, 0, 3, 2, 16'h8F0F);
    now_done_trial();
  endtask

  // ==========================================================================
  // Extractor state at the triggering block
  // ==========================================================================
  // A hardware trigger has all four lanes reporting block TRIGGER_BLOCK in
  // the trigger cycle, lane 1 with an uncorrectable codeword. Extractor
  // block starts are placed around it, with their own state.

  localparam logic [31:0] STATE_LANES = {6'd0, 1'b1, 4'd0, 1'b0, 4'b0010, 4'b0100, 2'd1, 10'd0};

  function automatic extract_state_t state_value(input int seed);
    extract_state_t value;
    value = state_noise(longint'(seed) * 7919 + 104729);
    value.slices          = seed % 2 == 1 ? 4'd8 : 4'd4;
    value.previous_slices = seed % 3 == 0 ? 4'd0 : seed % 3 == 1 ? 4'd4 : 4'd8;
    return value;
  endfunction

  task automatic add_block(input longint at, input int number, input int seed, input bit line);
    extract_state_t value;
    value             = state_value(seed);
    value.block_start = 1'b1;
    value.block_tag   = numbered_tag(number);
    value.line_start  = line;
    state_events[at]  = value;
  endtask

  function automatic logic [31:0] line_word(input extract_state_t value);
    return {5'd0, value.line_known, value.newest_ln, value.newest_lc};
  endfunction

  function automatic logic [31:0] picture_word(input extract_state_t value);
    return {2'd0, value.blanked, value.queuing, value.total, value.previous_slices, value.slices, value.pic};
  endfunction

  function automatic logic [31:0] affected_word(input extract_state_t value);
    return {9'd0, value.affected_valid, value.affected_pic, value.affected_lc};
  endfunction

  function automatic logic [31:0] next_word(input extract_state_t value, input int blocks);
    return {8'd0, 8'(blocks > 255 ? 255 : blocks), value.inferred, value.picture_start, value.start_lc};
  endfunction

  task automatic state_setup(input string name, output longint at);
    context_text = name;
    dec_reset();
    clear_blocks();
    stop_frames();
    state_events.delete();
    link_down_first = -1;
    link_down_last  = -1;
    state_active    = 1'b1;
    write_register(TARGET_DEC, 16'h810, SHORT_ARM);
    at = cycle + 40;
  endtask

  task automatic fire_trigger(input bit hardware, input longint at);
    if (hardware)
      for (int l = 0; l < LANES; l++)
        schedule_block(l, at, l == 1 ? 4'b0100 : 4'b0000, 16'd0, numbered_tag(TRIGGER_BLOCK));
    else
      write_at(TARGET_DEC, 16'h810, SHORT_NOW, at);
  endtask

  // state_seed < 0: state not taken; next_seed < 0: next line start not taken
  task automatic check_state(input logic [31:0] record_low, input int state_seed, input int next_seed,
                             input int next_blocks, input string rule, input bit check_next);
    logic [31:0]    value;
    logic [31:0]    expected;
    extract_state_t state;
    extract_state_t next;
    logic [15:0]    addresses [5] = '{16'h81C, 16'h880, 16'h884, 16'h888, 16'h88C};

    state = state_seed >= 0 ? state_value(state_seed) : '0;
    next  = next_seed >= 0 ? state_value(next_seed) : '0;
    foreach (addresses[a]) begin
      read_register(TARGET_DEC, addresses[a], value);
      case (a)
        0: begin
          expected = record_low;
          if (state_seed >= 0) expected = expected | STATE_TAKEN | {7'd0, state.slices, 21'd0};
          if (next_seed >= 0)  expected = expected | NEXT_TAKEN;
          if (!check_next)     value[27] = expected[27];
        end
        1: expected = state_seed >= 0 ? line_word(state) : 32'd0;
        2: expected = state_seed >= 0 ? picture_word(state) : 32'd0;
        3: expected = state_seed >= 0 ? affected_word(state) : 32'd0;
        4: begin
          expected = next_seed >= 0 ? next_word(next, next_blocks) : 32'd0;
          if (!check_next) value = expected;
        end
      endcase
      check(value == expected, rule, $sformatf("0x%03h reads 0x%08h, expected 0x%08h", addresses[a], value,
                                               expected));
    end
  endtask

  task automatic state_trials();
    longint      at;
    logic [31:0] value;
    logic [15:0] record_addresses [5] = '{16'h834, 16'h880, 16'h884, 16'h888, 16'h88C};
    logic [15:0] unlisted [5]         = '{16'h838, 16'h83C, 16'h890, 16'h898, 16'h89C};
    int          blocks [2]           = '{254, 300};
    int          down [3]             = '{10, 29, 30};

    // blocks before and at the trigger, the block before after it, line
    // starts in the triggering block and in two later ones
    state_setup("state at the triggering block", at);
    add_block(at - 40, TRIGGER_BLOCK - 3, 1, 1'b1);
    add_block(at, TRIGGER_BLOCK - 2, 2, 1'b1);
    add_block(at + 30, TRIGGER_BLOCK - 1, 3, 1'b1);
    add_block(at + 130, TRIGGER_BLOCK, 4, 1'b1);
    add_block(at + 230, TRIGGER_BLOCK + 1, 5, 1'b0);
    add_block(at + 330, TRIGGER_BLOCK + 2, 6, 1'b1);
    add_block(at + 430, TRIGGER_BLOCK + 3, 7, 1'b1);
    fire_trigger(1'b1, at);
    wait_until(at + 140);
    check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), 4, -1, 0, "capture state", 1'b1);
    wait_until(at + 500);
    check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), 4, 6, 2, "capture next", 1'b1);
    check_flags(32'h000F_0040, "capture flags");

    // the record registers are read-only
    context_text = "writes to the record registers";
    foreach (record_addresses[a])
      write_register(TARGET_DEC, record_addresses[a], 32'hFFFF_FFFF);
    check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), 4, 6, 2, "capture state", 1'b1);

    // an arm clears the record, and block starts without a trigger leave it
    context_text = "arm after a full record";
    write_register(TARGET_DEC, 16'h810, SHORT_ARM);
    at = cycle + 10;
    add_block(at, TRIGGER_BLOCK, 8, 1'b0);
    add_block(at + 20, TRIGGER_BLOCK + 1, 9, 1'b1);
    wait_until(at + 30);
    check_state(32'd0, -1, -1, 0, "capture arm clears", 1'b1);
    check_flags(32'd0, "capture arm clears");
    read_register(TARGET_DEC, 16'h810, value);
    check(value == SHORT_ARM, "capture arm clears", $sformatf("CAPTURE_CONTROL 0x%08h", value));

    // line start in the block right after, a picture start inferred
    state_setup("next line start one block after", at);
    add_block(at + 30, TRIGGER_BLOCK, 10, 1'b0);
    add_block(at + 60, TRIGGER_BLOCK + 1, 11, 1'b1);
    state_events[at + 60].picture_start = 1'b1;
    state_events[at + 60].inferred      = 1'b1;
    add_block(at + 90, TRIGGER_BLOCK + 2, 12, 1'b1);
    fire_trigger(1'b1, at);
    wait_until(at + 100);
    begin
      extract_state_t next;
      next = state_events[at + 60];
      check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), 10, -1, 0, "capture state", 1'b0);
      read_register(TARGET_DEC, 16'h88C, value);
      check(value == next_word(next, 1), "capture next", $sformatf("CAPTURE_NEXT 0x%08h, expected 0x%08h", value,
                                                                    next_word(next, 1)));
    end

    // block counts near and past 255
    foreach (blocks[k]) begin
      state_setup($sformatf("next line start %0d blocks after", blocks[k]), at);
      add_block(at + 30, TRIGGER_BLOCK, 13, 1'b0);
      for (int b = 1; b <= blocks[k] + 1; b++)
        add_block(at + 30 + 6 * b, TRIGGER_BLOCK + b, 14 + b % 3, b >= blocks[k]);
      fire_trigger(1'b1, at);
      wait_until(at + 40 + 6 * (blocks[k] + 1));
      check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), 13, 14 + blocks[k] % 3, blocks[k], "capture next", 1'b1);
    end

    // a later block first
    state_setup("later block started first", at);
    add_block(at + 30, TRIGGER_BLOCK + 1, 17, 1'b0);
    add_block(at + 60, TRIGGER_BLOCK, 18, 1'b0);
    add_block(at + 90, TRIGGER_BLOCK + 2, 19, 1'b1);
    fire_trigger(1'b1, at);
    wait_until(at + 100);
    check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), -1, -1, 0, "state link down", 1'b0);

    // link down between the trigger and the block, or at the block
    foreach (down[k]) begin
      state_setup($sformatf("link down at T+%0d, triggering block at T+30", down[k]), at);
      link_down_first = at + down[k];
      link_down_last  = at + down[k];
      add_block(at + 30, TRIGGER_BLOCK, 20, 1'b0);
      add_block(at + 60, TRIGGER_BLOCK + 1, 21, 1'b1);
      fire_trigger(1'b1, at);
      wait_until(at + 70);
      check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), -1, -1, 0, "state link down", 1'b0);
    end

    // link down from before the trigger until after the block
    state_setup("link down from T-20 to T+40, triggering block at T+30", at);
    link_down_first = at - 20;
    link_down_last  = at + 40;
    add_block(at + 30, TRIGGER_BLOCK, 29, 1'b0);
    add_block(at + 60, TRIGGER_BLOCK + 1, 30, 1'b1);
    fire_trigger(1'b1, at);
    wait_until(at + 70);
    check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), -1, -1, 0, "state link already down", 1'b0);

    // link down right after the block: state taken, next line start not
    state_setup("link down at T+31, triggering block at T+30", at);
    link_down_first = at + 31;
    link_down_last  = at + 31;
    add_block(at + 30, TRIGGER_BLOCK, 22, 1'b0);
    add_block(at + 60, TRIGGER_BLOCK + 1, 23, 1'b1);
    add_block(at + 90, TRIGGER_BLOCK + 2, 24, 1'b1);
    fire_trigger(1'b1, at);
    wait_until(at + 100);
    check_state(STATE_LANES | numbered_tag(TRIGGER_BLOCK), 22, -1, 0, "state link down", 1'b1);

    // TRIGGER_NOW alone meets a block start
    for (int d = -1; d <= 1; d++) begin
      state_setup($sformatf("TRIGGER_NOW at T, block start at T%s", signed_text(d)), at);
      add_block(at + d, 40, 25, 1'b0);
      add_block(at + d + 40, 41, 26, 1'b0);
      add_block(at + d + 80, 42, 27, 1'b1);
      add_block(at + d + 120, 43, 28, 1'b1);
      fire_trigger(1'b0, at);
      wait_until(at + 130);
      if (d <= 0) check_state(NOW_RECORD | LANES_TAKEN, 26, 27, 1, "capture state", 1'b1);
      else        check_state(NOW_RECORD | LANES_TAKEN, 25, 27, 2, "capture state", 1'b1);
      check_flags(32'd0, "trigger now");
    end

    // offsets around the new registers that the document leaves unlisted
    context_text = "offsets next to the record registers";
    foreach (unlisted[a])
      check_unlisted(TARGET_DEC, 1'b0, unlisted[a]);
    check_unlisted(TARGET_DEC, 1'b1, 16'h838);
    check_unlisted(TARGET_DEC, 1'b1, 16'h890);

    state_active = 1'b0;
    state_events.delete();
  endtask

  // ==========================================================================
  // CAPTURE_DATA read against a ring write
  // ==========================================================================
  // A read whose request is in cycle R numbers the entries from the columns
  // that arrived before R - 2. Columns that arrived in R - 2 and R - 1 take
  // the places of the oldest entries, in order of arrival.

  localparam int RING_SINGLE = 0;
  localparam int RING_START  = 1;
  localparam int RING_STEADY = 2;

  string  ring_modes    [3] = '{"one column at A", "columns every cycle from A", "columns every cycle around A"};
  longint frame_arrival [LANES][$];

  always @(posedge clk)
    for (int l = 0; l < LANES; l++)
      if (frame_valid[l]) frame_arrival[l].push_back(cycle);

  // Number of the column that an entry returns, with the count of columns
  // that arrived before R - 2
  task automatic entry_column(input int lane, input int entry, input longint read_at, output longint number,
                              output longint earlier);
    longint kept;
    longint late [$];

    earlier = 0;
    foreach (frame_arrival[lane][n])
      if (frame_arrival[lane][n] < read_at - 2) earlier++;
      else if (frame_arrival[lane][n] < read_at) late.push_back(longint'(n));
    kept = earlier < 2048 ? earlier : 2048;
    if (entry < late.size()) number = late[entry];
    else                     number = earlier - kept + longint'(entry);
  endtask

  task automatic ring_trial(input int lane, input int entry, input int offset, input int mode);
    logic [31:0] value;
    logic [31:0] tag;
    logic [31:0] expected;
    bit          failed_status;
    longint      arrival;
    longint      read_at;
    longint      number;
    longint      earlier;

    context_text = $sformatf("CAPTURE_DATA lane %0d entry %0d read at A%s, %s", lane, entry, signed_text(offset),
                             ring_modes[mode]);
    write_register(TARGET_DEC, 16'h814, 32'((lane << 11) | entry));
    idle(4);
    arrival = cycle + 10;
    read_at = arrival + longint'(offset);
    case (mode)
      RING_SINGLE: frame_listed[arrival] = 1'b1;
      RING_START: begin
        frames_from  = arrival;
        frames_until = arrival + 8;
      end
      default: begin
        frames_from  = arrival - 5;
        frames_until = arrival + 5;
      end
    endcase

    access(TARGET_DEC, 1'b0, 16'h818, 32'd0, read_at, value, failed_status);
    entry_column(lane, entry, read_at, number, earlier);
    expected = frame_word(lane, number);
    check(!failed_status && value == expected, "capture data meeting",
          $sformatf("column word 0x%08h, expected 0x%08h of column %0d, %0d columns before R - 2", value,
                    expected, number, earlier));
    read_register(TARGET_DEC, 16'h818, tag);
    check(tag[28:16] == 13'((lane << 11) | entry), "capture data meeting",
          $sformatf("tag word 0x%08h names entry 0x%04h", tag, tag[28:16]));
    idle(10);
    stop_frames();
  endtask

  task automatic ring_trials();
    int entries [3] = '{0, 1, 2047};
    int trial;

    context_text = "ring fill";
    dec_reset();
    clear_blocks();
    stop_frames();
    frames_sent = '{0, 0, 0, 0};
    foreach (frame_arrival[l]) frame_arrival[l].delete();
    frames_from  = cycle + 2;
    frames_until = frames_from + 2100;
    wait_until(frames_until + 4);
    stop_frames();

    trial = 0;
    foreach (entries[e])
      for (int d = -1; d <= 3; d++)
        for (int m = RING_SINGLE; m <= RING_STEADY; m++) begin
          ring_trial(trial % LANES, entries[e], d, m);
          trial++;
        end
  endtask

  // ==========================================================================
  // Meter window against METER_NUMBER reads and METER_WINDOW writes
  // ==========================================================================
  // After a METER_WINDOW write presented in cycle X, windows of the new
  // length run back to back from X + 2, so the k-th ends in X + 1 + k x length.
  // One block of verdicts falls in the second window, so the snapshot's
  // codeword count shows which window it took.

  localparam int METER_LENGTH = 300;

  task automatic meter_setup(output longint written);
    dec_reset();
    clear_blocks();
    written = cycle + 2;
    write_at(TARGET_DEC, 16'h830, METER_LENGTH, written);
    schedule_block(0, written + longint'(METER_LENGTH) + 20, 4'b0000, 16'h0000, 10'd0);
  endtask

  task automatic check_snapshot(input logic [31:0] number, input int expected, input bit holds_block,
                                input string rule);
    logic [31:0] codewords;
    read_register(TARGET_DEC, 16'h844, codewords);
    check(number == 32'(expected), rule, $sformatf("METER_NUMBER %0d, expected %0d", number, expected));
    check(codewords == (holds_block ? 32'd4 : 32'd0), "meter snapshot",
          $sformatf("METER_CODEWORDS %0d with METER_NUMBER %0d", codewords, number));
  endtask

  task automatic meter_read_trial(input int offset);
    logic [31:0] number;
    bit          failed_status;
    longint      written;

    context_text = $sformatf("METER_NUMBER read at the end of window 2%s", signed_text(offset));
    meter_setup(written);
    access(TARGET_DEC, 1'b0, 16'h840, 32'd0, written + longint'(1 + 2 * METER_LENGTH + offset), number, failed_status);
    check_snapshot(number, offset < 0 ? 1 : 2, offset >= 0, "read at window end");
  endtask

  task automatic meter_write_trial(input int offset, input int read_offset);
    logic [31:0] number;
    bit          failed_status;
    longint      written;
    longint      rewritten;
    int          published;

    context_text = $sformatf("METER_WINDOW write at the end of window 2%s, read at the new end%s",
                             signed_text(offset), signed_text(read_offset));
    meter_setup(written);
    rewritten = written + longint'(1 + 2 * METER_LENGTH + offset);
    write_at(TARGET_DEC, 16'h830, 400, rewritten);
    published = offset < -1 ? 1 : 2;
    access(TARGET_DEC, 1'b0, 16'h840, 32'd0, rewritten + 401 + longint'(read_offset), number, failed_status);
    check_snapshot(number, read_offset < 0 ? published : published + 1, read_offset < 0 && published == 2,
                   "write at window end");
  endtask

  task automatic meters();
    for (int d = -1; d <= 1; d++)
      meter_read_trial(d);
    for (int d = -2; d <= 1; d++) begin
      meter_write_trial(d, -1);
      meter_write_trial(d, 0);
    end
  endtask

  // ==========================================================================
  // PLAYBACK_DATA written while playback is on
  // ==========================================================================
  // The cycle of the read of a column is READ_LEAD cycles before the column
  // leaves as a playback entry, taken from a run without a write. A write
  // request one cycle before the read or in it sends the new column in that
  // pass, one cycle after it the old one. The sweep around it finds the
  // earliest write that leaves the pass with the old column.

  localparam int          PLAY_LANE    = 2;
  localparam int          PLAY_BLOCK   = 1;
  localparam int          PLAY_COLUMN  = 100;
  localparam int          FILL_BLOCK   = 15;
  localparam int          PASSES       = 4;
  localparam int          PASS_WRITTEN = 2;
  localparam int          READ_LEAD    = 4;
  localparam logic [31:0] PLAY_ON      = 32'h0028_0F13;  // ENABLE, LOOP, LAST 1, FILL 15, SPACE 40
  localparam logic [31:0] PLAY_OFF     = 32'h0028_0F12;
  localparam logic [15:0] PLAY_ENTRY   = 16'((PLAY_LANE << 12) | (PLAY_BLOCK << 8) | PLAY_COLUMN);

  function automatic logic [31:0] pattern(input int lane, input int block, input int column);
    return {~8'(column), 2'(lane), 2'b10, 4'(block), 8'(block * 37 + lane * 11 + 5), 8'(column)};
  endfunction

  logic [31:0] play_old;
  logic [31:0] play_new;
  bit          watching = 1'b0;
  int          passes_seen;
  longint      target_cycle   [PASSES + 1];
  logic [31:0] target_word    [PASSES + 1];
  bit          header_second  [LANES];
  int          last_column    [LANES];
  int          last_block     [LANES];
  longint      calibration    [PASSES + 1];

  // Columns are placed by their order in the stream, and the counts only
  // count failures, so the monitor costs no formatting per column.
  int stream_columns = 0;

  task automatic stream_fail(input string rule, input string what);
    check(1'b0, rule, what);
  endtask

  // Lane 0 is taken first, so a pass is counted before lane 2's columns of
  // the same cycle.
  always @(posedge clk) begin : stream_monitor
    logic [35:0] entry;
    int          column;
    int          block;
    if (watching && playback_valid)
      for (int l = 0; l < LANES; l++) begin
        entry = playback_entry[l];
        if (entry[32]) begin
          if (entry[31:0] != SYNC_PATTERN)
            stream_fail("playback stream", $sformatf("lane %0d header 0x%08h", l, entry[31:0]));
          header_second[l] = 1'b1;
        end else if (header_second[l]) begin
          if (entry[7:0] != 8'(l))
            stream_fail("playback stream", $sformatf("lane %0d header lane field %0d", l, entry[7:0]));
          header_second[l] = 1'b0;
        end else begin
          stream_columns++;
          column = last_column[l] == RS_N - 1 ? 0 : last_column[l] + 1;
          block  = column == 0 ? int'(entry[19:16]) : last_block[l];
          last_column[l] = column;
          last_block[l]  = block;
          if (l == 0 && block == 0 && column == 0)
            passes_seen++;
          if (l == PLAY_LANE && block == PLAY_BLOCK && column == PLAY_COLUMN) begin
            if (entry[31:0] != play_old && entry[31:0] != play_new)
              stream_fail("old or new column", $sformatf("column 0x%08h in pass %0d", entry[31:0], passes_seen));
            if (passes_seen >= 1 && passes_seen <= PASSES) begin
              target_cycle[passes_seen] = cycle;
              target_word[passes_seen]  = entry[31:0];
            end
          end else if (entry[31:0] != pattern(l, block, column))
            stream_fail("playback stream", $sformatf("lane %0d block %0d column %0d word 0x%08h",
                                                     l, block, column, entry[31:0]));
        end
      end
  end

  task automatic load_playback();
    int blocks [3] = '{0, 1, FILL_BLOCK};
    context_text = "playback memory load";
    for (int l = 0; l < LANES; l++)
      foreach (blocks[b]) begin
        write_register(TARGET_DEC, 16'h804, 32'((l << 12) | (blocks[b] << 8)));
        for (int c = 0; c < RS_N; c++)
          write_register(TARGET_DEC, 16'h808, pattern(l, blocks[b], c));
      end
    play_old = pattern(PLAY_LANE, PLAY_BLOCK, PLAY_COLUMN);
    play_new = ~play_old;
  endtask

  task automatic playback_run(input bit with_write, input int offset, output longint start);
    logic [31:0] value;

    dec_reset();
    passes_seen = 0;
    for (int k = 0; k <= PASSES; k++) target_cycle[k] = -1;
    for (int l = 0; l < LANES; l++) begin
      header_second[l] = 1'b0;
      last_column[l]   = RS_N - 1;
      last_block[l]    = -1;
    end

    start    = cycle + 2;
    watching = 1'b1;
    write_at(TARGET_DEC, 16'h800, PLAY_ON, start);
    if (with_write) begin
      write_register(TARGET_DEC, 16'h804, 32'(PLAY_ENTRY));
      write_at(TARGET_DEC, 16'h808, play_new, start + calibration[PASS_WRITTEN] + longint'(offset));
    end
    while (target_cycle[PASSES] < 0 && cycle < start + 400000) step();
    check(target_cycle[PASSES] >= 0, "playback passes", $sformatf("%0d passes seen", passes_seen));
    watching = 1'b0;

    write_register(TARGET_DEC, 16'h800, PLAY_OFF);
    read_register(TARGET_DEC, 16'h80C, value);
    check(value[0] == 1'b0, "playback off", $sformatf("PLAYBACK_STATUS 0x%08h after switching off", value));
    if (with_write) begin
      write_register(TARGET_DEC, 16'h804, 32'(PLAY_ENTRY));
      write_register(TARGET_DEC, 16'h808, play_old);
    end
  endtask

  task automatic playbacks();
    longint start;
    int     first_old;
    bit     new_seen;
    bit     outcome [int];

    load_playback();
    context_text = "playback without a write";
    playback_run(1'b0, 0, start);
    for (int k = 1; k <= PASSES; k++) begin
      calibration[k] = target_cycle[k] - start;
      check(target_word[k] == play_old, "old or new column", $sformatf("pass %0d sent 0x%08h", k, target_word[k]));
    end

    for (int r = -1; r <= 1; r++) begin
      context_text = $sformatf("PLAYBACK_DATA write at the read%s", signed_text(r));
      playback_run(1'b1, r - READ_LEAD, start);
      for (int k = 1; k <= PASSES; k++)
        check(target_cycle[k] - start == calibration[k], "playback timing",
              $sformatf("pass %0d column at %0d cycles, %0d without the write", k, target_cycle[k] - start,
                        calibration[k]));
      check(target_word[1] == play_old, "old before the write", $sformatf("pass 1 sent 0x%08h", target_word[1]));
      check(target_word[PASS_WRITTEN] == (r <= 0 ? play_new : play_old), "playback write at read",
            $sformatf("pass %0d sent 0x%08h", PASS_WRITTEN, target_word[PASS_WRITTEN]));
      for (int k = PASS_WRITTEN + 1; k <= PASSES; k++)
        check(target_word[k] == play_new, "new in later passes", $sformatf("pass %0d sent 0x%08h", k, target_word[k]));
    end

    first_old = 999;
    new_seen  = 1'b0;
    for (int d = -250; d <= 8; d++) begin
      if (d > -250 && d < -40) continue;
      context_text = $sformatf("PLAYBACK_DATA write at E%s", signed_text(d));
      playback_run(1'b1, d, start);
      for (int k = 1; k <= PASSES; k++)
        check(target_cycle[k] - start == calibration[k], "playback timing",
              $sformatf("pass %0d column at %0d cycles, %0d without the write", k, target_cycle[k] - start,
                        calibration[k]));
      check(target_word[1] == play_old, "old before the write", $sformatf("pass 1 sent 0x%08h", target_word[1]));
      for (int k = PASS_WRITTEN + 1; k <= PASSES; k++)
        check(target_word[k] == play_new, "new in later passes", $sformatf("pass %0d sent 0x%08h", k, target_word[k]));

      // a write while the block before is played
      if (d == -250)
        check(target_word[PASS_WRITTEN] == play_new, "written at once",
              $sformatf("pass %0d sent 0x%08h", PASS_WRITTEN, target_word[PASS_WRITTEN]));
      outcome[d] = target_word[PASS_WRITTEN] == play_new;
      if (outcome[d]) new_seen = 1'b1;
      else if (first_old == 999) first_old = d;
    end

    context_text = "PLAYBACK_DATA sweep";
    check(new_seen && first_old > -40 && first_old < 8, "collision found",
          "no change from the new to the old column inside the sweep");
    if (first_old > -40 && first_old < 8)
      $display("PLAYBACK_DATA: collision at E%s, write at E%s sends %s, at E%s %s, at E%s %s in its pass",
               signed_text(first_old), signed_text(first_old - 1), outcome[first_old - 1] ? "new" : "old",
               signed_text(first_old), outcome[first_old] ? "new" : "old",
               signed_text(first_old + 1), outcome[first_old + 1] ? "new" : "old");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    idle(4);
    rx_rst  = 1'b0;
    dec_rst = 1'b0;
    tx_rst  = 1'b0;
    ctl_rst = 1'b0;
    idle(8);

    order_reset_values();
    orders();
    counters();
    link_events_test();
    histograms();
    captures();
    records();
    state_trials();
    ring_trials();
    meters();
    playbacks();

    context_text = "summary";
    $display("playback columns checked %0d", stream_columns);
    foreach (failures_by_rule[rule]) $display("failed rule %-24s %0d", rule, failures_by_rule[rule]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "register meeting testbench failed");
    $finish;
  end

endmodule
