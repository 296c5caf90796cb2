// ============================================================================
// tb_rs_decoder.sv    Self-checking testbench for rs_decoder
// ============================================================================

module tb_rs_decoder;

  import "DPI-C" function void testbench_exit(input int code);

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_column = '0;
  logic        in_block_start = 1'b0;
  logic [9:0]  in_tag = '0;
  logic        out_valid;
  logic [31:0] out_column;
  logic [7:0]  out_index;
  logic [9:0]  out_tag;
  logic        out_block_end;
  logic [3:0]  out_uncorrectable;
  logic [15:0] out_corrected;
  logic        frame_error;

  always #5 clk = ~clk;

  rs_decoder dut (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_column         (in_column),
    .in_block_start    (in_block_start),
    .in_tag            (in_tag),
    .out_valid         (out_valid),
    .out_column        (out_column),
    .out_index         (out_index),
    .out_tag           (out_tag),
    .out_block_end     (out_block_end),
    .out_uncorrectable (out_uncorrectable),
    .out_corrected     (out_corrected),
    .frame_error       (frame_error)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  typedef struct {
    longint      trigger;
    longint      due;
    int          number;
    string       name;
    int          block;
    int          index;
    logic [9:0]  tag;
    logic [31:0] column;
    logic        block_end;
    logic [3:0]  uncorrectable;
    logic [15:0] corrected;
  } entry_t;

  entry_t      pending[$];
  entry_t      next_entry;
  bit          have_next;
  int          entries_read;

  int          passed;
  int          failed;
  int          cancelled;
  int          skipped;
  int          printed;
  int          case_passed[string];
  int          case_failed[string];

  int          stimulus_file;
  int          expected_file;
  int          failure_file;
  string       segment_name;

  longint      cycle;
  longint      output_delay;

  // Frame error windows
  bit          reset_seen;
  bit          previous_reset;
  bit          frame_mode;
  bit          frame_risen;
  bit          frame_fell;
  bit          frame_clean;
  longint      frame_cycle;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message, string name = segment_name);
    failed++;
    if (name != "") case_failed[name]++;
    $fdisplay(failure_file, "%s", message);
    if (printed < 40) begin
      $display("FAIL %s", message);
      printed++;
    end
  endfunction

  function automatic void pass(string name = segment_name);
    passed++;
    if (name != "") case_passed[name]++;
  endfunction

  function automatic string describe(entry_t entry);
    return $sformatf("cycle %0d case %s block %0d column %0d entry %0d:",
                     cycle, entry.name, entry.block, entry.index, entry.number);
  endfunction

  // ==========================================================================
  // Vector files
  // ==========================================================================

  function automatic bit read_line(int handle, output string text);
    forever begin
      if ($fgets(text, handle) == 0) return 0;
      if (text.len() > 1 && text.substr(0, 0) != "#") return 1;
    end
  endfunction

  function automatic void read_expected();
    string text;
    int    fields;
    have_next = read_line(expected_file, text);
    if (!have_next) return;
    fields = $sscanf(text, "%d %s %d %d %h %h %d %h %h",
                     next_entry.trigger, next_entry.name, next_entry.block, next_entry.index,
                     next_entry.tag, next_entry.column, next_entry.block_end,
                     next_entry.uncorrectable, next_entry.corrected);
    if (fields != 9) begin
      $display("FAIL unparsed expected line: %s", text);
      failed++;
      have_next = 0;
      return;
    end
    next_entry.number = entries_read;
    entries_read++;
  endfunction

  // Drives one stimulus line, or an idle cycle past the end of the file
  function automatic bit drive_line(output bit reset_line, output bit frame_line);
    string      text;
    int         fields;
    int         reset_value, valid_value, start_value, frame_value;
    logic [9:0] tag_value;
    logic [31:0] column_value;
    reset_line = 0;
    frame_line = 0;
    if (!read_line(stimulus_file, text)) begin
      rst            = 1'b0;
      in_valid       = 1'b0;
      in_block_start = 1'b0;
      return 0;
    end
    fields = $sscanf(text, "%d %d %d %h %h %d", reset_value, valid_value, start_value,
                     tag_value, column_value, frame_value);
    if (fields != 6) begin
      $display("FAIL unparsed stimulus line: %s", text);
      failed++;
      return 0;
    end
    rst            = reset_value[0];
    in_valid       = valid_value[0];
    in_block_start = start_value[0];
    in_tag         = tag_value;
    in_column      = column_value;
    reset_line     = reset_value[0];
    frame_line     = frame_value[0];
    return 1;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  function automatic void check_entry(entry_t entry);
    string problems = "";
    if (out_column !== entry.column)
      problems = {problems, $sformatf(" out_column expected %08h got %08h", entry.column, out_column)};
    if (out_index !== entry.index[7:0])
      problems = {problems, $sformatf(" out_index expected %0d got %0d", entry.index, out_index)};
    if (out_tag !== entry.tag)
      problems = {problems, $sformatf(" out_tag expected %03h got %03h", entry.tag, out_tag)};
    if (out_block_end !== entry.block_end)
      problems = {problems, $sformatf(" out_block_end expected %0d got %0d", entry.block_end, out_block_end)};
    if (entry.block_end && out_uncorrectable !== entry.uncorrectable)
      problems = {problems, $sformatf(" out_uncorrectable expected %h got %h",
                                      entry.uncorrectable, out_uncorrectable)};
    if (entry.block_end && out_corrected !== entry.corrected)
      problems = {problems, $sformatf(" out_corrected expected %04h got %04h",
                                      entry.corrected, out_corrected)};
    if (problems == "") pass(entry.name);
    else fail({describe(entry), problems}, entry.name);
  endfunction

  function automatic void check_outputs(bit reset_line);
    bit first_reset = reset_line && !previous_reset;

    while (pending.size() > 0 && pending[0].due < cycle) begin
      fail({describe(pending[0]), " never checked"}, pending[0].name);
      void'(pending.pop_front());
    end

    // Outputs in the first reset cycle still come from the state before it
    if (pending.size() > 0 && pending[0].due == cycle) begin
      if (out_valid) check_entry(pending[0]);
      else if (first_reset) cancelled++;
      else fail($sformatf("%s out_valid low, due %0d cycles after input cycle %0d",
                          describe(pending[0]), output_delay, pending[0].trigger), pending[0].name);
      void'(pending.pop_front());
    end else if (out_valid) begin
      if (pending.size() > 0 && out_tag == pending[0].tag && out_index == pending[0].index[7:0])
        fail($sformatf("cycle %0d: out_valid early, column %0d of tag %03h is due at cycle %0d, latency %0d instead of %0d",
                       cycle, out_index, out_tag, pending[0].due,
                       output_delay - (pending[0].due - cycle), output_delay));
      else
        fail($sformatf("cycle %0d case %s: unexpected out_valid, out_index %0d out_tag %03h",
                       cycle, segment_name, out_index, out_tag));
    end
  endfunction

  function automatic void close_frame_window();
    if (frame_mode) begin
      if (frame_risen && !frame_fell) pass();
      else if (!frame_risen)
        fail($sformatf("case %s: frame_error never rose after the misplaced block start at cycle %0d",
                       segment_name, frame_cycle));
    end else if (reset_seen) begin
      if (frame_clean) pass();
    end
  endfunction

  // ==========================================================================
  // Main loop
  // ==========================================================================

  initial begin
    string  stimulus_path, expected_path, failure_path;
    bit     more, reset_line, frame_line;
    longint last_input;

    if (!$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("expected=%s", expected_path) ||
        !$value$plusargs("failures=%s", failure_path)) begin
      $display("FAIL usage: +stimulus=FILE +expected=FILE +failures=FILE");
      $display("0 passed, 1 failed");
      testbench_exit(2);
    end
    stimulus_file = $fopen(stimulus_path, "r");
    expected_file = $fopen(expected_path, "r");
    failure_file  = $fopen(failure_path, "w");
    if (stimulus_file == 0 || expected_file == 0 || failure_file == 0) begin
      $display("FAIL cannot open %s, %s or %s", stimulus_path, expected_path, failure_path);
      $display("0 passed, 1 failed");
      testbench_exit(2);
    end

    output_delay = longint'(dut.OUTPUT_DELAY);
    $display("OUTPUT_DELAY %0d", output_delay);
    if (output_delay < 1) begin
      $display("FAIL OUTPUT_DELAY %0d is not a pipeline depth", output_delay);
      $display("0 passed, 1 failed");
      testbench_exit(2);
    end

    read_expected();
    cycle = 0;
    last_input = 0;
    more = 1;
    segment_name = "";

    forever begin
      @(negedge clk);
      if (more) begin
        more = drive_line(reset_line, frame_line);
        if (more) last_input = cycle;
      end else begin
        reset_line = 0;
        frame_line = 0;
        void'(drive_line(reset_line, frame_line));
      end
      #1;

      // Entries triggered by this cycle's input
      while (have_next && next_entry.trigger <= cycle) begin
        if (next_entry.trigger < cycle)
          fail($sformatf("expected entry %0d names input cycle %0d, already passed",
                         next_entry.number, next_entry.trigger));
        next_entry.due = next_entry.trigger + output_delay;
        pending.push_back(next_entry);
        read_expected();
      end

      if (reset_line) begin
        if (!previous_reset) begin
          if (cycle > 0 && !frame_mode) check_outputs(1'b1);
          close_frame_window();
          cancelled += pending.size();
          pending.delete();
        end else if (out_valid) begin
          fail($sformatf("cycle %0d: out_valid during reset", cycle));
        end else if (frame_error) begin
          fail($sformatf("cycle %0d: frame_error not cleared by reset", cycle));
        end
        reset_seen  = 1;
        frame_mode  = 0;
        frame_risen = 0;
        frame_fell  = 0;
        frame_clean = 1;
        if (have_next) segment_name = next_entry.name;
      end else if (reset_seen) begin
        if (frame_line) begin
          frame_mode  = 1;
          frame_cycle = cycle;
          skipped += pending.size();
          pending.delete();
        end
        if (frame_mode) begin
          if (frame_error && !frame_risen) begin
            frame_risen = 1;
            $display("case %s: frame_error rose %0d cycles after the misplaced block start",
                     segment_name, cycle - frame_cycle);
          end else if (!frame_error && frame_risen && !frame_fell) begin
            frame_fell = 1;
            fail($sformatf("cycle %0d case %s: frame_error fell before reset", cycle, segment_name));
          end
        end else begin
          if (frame_error && frame_clean) begin
            frame_clean = 0;
            fail($sformatf("cycle %0d case %s: frame_error without a framing fault",
                           cycle, segment_name));
          end
          check_outputs(1'b0);
        end
      end
      previous_reset = reset_line;

      cycle++;
      if (!more && pending.size() == 0 && cycle > last_input + 2 * output_delay + 600) break;
    end

    // Summary
    close_frame_window();
    if (have_next) fail($sformatf("expected entry %0d and later were never triggered", next_entry.number));
    $display("%0d expected columns read, %0d cancelled by reset, %0d skipped after a framing fault",
             entries_read, cancelled, skipped);
    foreach (case_passed[name])
      $display("  %-18s %7d passed %6d failed", name, case_passed[name],
               case_failed.exists(name) ? case_failed[name] : 0);
    foreach (case_failed[name])
      if (!case_passed.exists(name))
        $display("  %-18s %7d passed %6d failed", name, 0, case_failed[name]);
    $fclose(failure_file);
    $display("%0d passed, %0d failed", passed, failed);
    testbench_exit((failed == 0 && passed > 0) ? 0 : 1);
  end

endmodule
