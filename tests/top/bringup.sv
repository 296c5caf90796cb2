// ============================================================================
// bringup.sv    Host procedure that finds the input delay taps
// ============================================================================

`timescale 1ps / 1ps

module input_bringup;

  // ==========================================================================
  // Registers and procedure figures
  // ==========================================================================

  localparam logic [15:0] STATUS          = 16'h0010;
  localparam logic [15:0] LANE_STATUS     = 16'h1000;
  localparam logic [15:0] DELAY_TAP       = 16'h1004;
  localparam logic [15:0] SYNC_MISS_COUNT = 16'h100C;
  localparam logic [15:0] PAIR_MISSES     = 16'h1010;
  localparam logic [15:0] LANE_CONTROL    = 16'h1014;
  localparam logic [15:0] DELAY_TAP_ALL   = 16'h1100;
  localparam logic [15:0] INPUT_ORDER     = 16'h1104;
  localparam logic [15:0] UNCORRECTABLE   = 16'h200C;
  localparam logic [15:0] EXTRACT_STATUS  = 16'h2100;
  localparam logic [15:0] LANE_STRIDE     = 16'h0040;

  localparam integer TAP_STEP          = 4;
  localparam integer POINTS            = 32;
  localparam integer NARROWEST_EYE     = 8;
  localparam integer POLLS             = 16;
  localparam real    SUPERBLOCK_CYCLES = 2044.0;
  localparam real    TAP_PS            = 25.0;
  localparam real    BIT_TIME          = 1.0e6 / 560.0;

  bit     requested  = 1'b0;
  bit     started    = 1'b0;
  bit     found      = 1'b0;
  bit     finished   = 1'b0;
  bit     lock_clean [4][POINTS];
  integer misses     [16][POINTS];
  integer lane_tap   [4];
  integer pair_tap   [16];
  integer record     = 0;
  bit     order      = 1'b0;
  bit     order_needed;
  bit     delay_reversed;

  initial begin
    requested      = $test$plusargs("bringup");
    order_needed   = $test$plusargs("iddrx2f_reversed");
    delay_reversed = $test$plusargs("delayf_reversed");
  end

  // Delay that each DELAYF model has reached, in taps. The tap requested
  // maps to another delay when the model steps the other way round, so the
  // margins are taken from the model itself.
  wire [6:0] delay_reached [16];

  for (genvar i = 0; i < 16; i++) begin : g_reached
    assign delay_reached[i] = 7'(tb_splitter.dut.receive.g_pair[i].pair_delay.tap);
  end

  // ==========================================================================
  // Access
  // ==========================================================================
  // Every access goes through the testbench's SPI master and must end with
  // status 0x80. A time of 0 issues it as soon as the bus is free.

  function automatic real superblocks(input real count);
    return count * SUPERBLOCK_CYCLES * tb_splitter.rx_period;
  endfunction

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input real at,
                                input string label);
    tb_splitter.spi_access(1'b1, address, data, at, 32'h0, 32'h0, 8'h80, {"bring-up ", label});
  endtask

  task automatic read_register(input logic [15:0] address, input real at, input string label,
                               output logic [31:0] data);
    tb_splitter.spi_access(1'b0, address, 32'h0, at, 32'h0, 32'h0, 8'h80, {"bring-up ", label});
    data = tb_splitter.data_word;
  endtask

  function automatic logic [15:0] lane_register(input logic [15:0] offset, input integer lane);
    return offset + LANE_STRIDE * 16'(lane);
  endfunction

  function automatic logic [31:0] four_taps(input integer tap0, input integer tap1, input integer tap2,
                                            input integer tap3);
    return {1'b0, 7'(tap3), 1'b0, 7'(tap2), 1'b0, 7'(tap1), 1'b0, 7'(tap0)};
  endfunction

  function automatic logic [31:0] lane_taps(input integer lane);
    return four_taps(pair_tap[4 * lane], pair_tap[4 * lane + 1], pair_tap[4 * lane + 2], pair_tap[4 * lane + 3]);
  endfunction

  task automatic fail(input string what);
    tb_splitter.check(1'b0, {"bring-up: ", what});
  endtask

  // First and last point of the longest run of set flags, or -1 for both
  // when no flag is set. Of two runs of one length the one whose middle lies
  // nearer the middle of the tap range is taken, because a run at either end
  // of the range can be an eye cut short by the end of the delay line.
  task automatic longest_run(input bit flags [POINTS], output integer first, output integer last);
    integer start;
    integer offset;
    integer best_offset;
    first       = -1;
    last        = -1;
    start       = -1;
    best_offset = 0;
    for (integer point = 0; point <= POINTS; point++) begin
      if (point < POINTS && flags[point]) begin
        if (start < 0) start = point;
      end else if (start >= 0) begin
        offset = start + point - 1 - (POINTS - 1);
        if (offset < 0) offset = -offset;
        if (first < 0 || point - 1 - start > last - first ||
            (point - 1 - start == last - first && offset < best_offset)) begin
          first       = start;
          last        = point - 1;
          best_offset = offset;
        end
        start = -1;
      end
    end
  endtask

  // Every lane locked with no sync miss since its last header check, within
  // POLLS super-blocks. The first poll waits a super-block after the taps
  // were written, because a lane still locked at its old bit offset shows
  // the lock flag until its fourth miss and only the miss count betrays it.
  task automatic wait_locked(input string when, output bit ok);
    logic [31:0] data;
    logic [3:0]  locked;
    real         poll;
    ok   = 1'b0;
    poll = tb_splitter.issued_at + superblocks(1);
    for (integer attempt = 0; attempt < POLLS && !ok; attempt++) begin
      for (integer l = 0; l < 4; l++) begin
        read_register(lane_register(LANE_STATUS, l), l == 0 ? poll : 0.0,
                      $sformatf("%s: LANE_STATUS of lane %0d", when, l), data);
        locked[l] = data[0] && data[7:4] == 4'h0;
      end
      ok   = &locked;
      poll = tb_splitter.issued_at + superblocks(1);
    end
    if (!ok) fail($sformatf("%s: lanes locked without misses %b after %0d polls a super-block apart", when, locked,
                            POLLS));
  endtask

  // A count of PAIR_MISSES means something only while the lane is locked,
  // so the sweep is framed by two reads of the lock
  task automatic check_held(input string when);
    logic [31:0] data;
    for (integer l = 0; l < 4; l++) begin
      read_register(lane_register(LANE_STATUS, l), 0.0, $sformatf("%s: LANE_STATUS of lane %0d", when, l), data);
      tb_splitter.check(data[0], $sformatf("bring-up: lane %0d unlocked %s", l, when));
    end
  endtask

  // ==========================================================================
  // Channel reference
  // ==========================================================================
  // The testbench knows the skew and the jitter of every pair, so it can say
  // how far a delay in taps leaves the sample from the nearest possible data
  // edge, and which delay would centre it.

  function automatic real tap_margin(input integer pair, input integer delay);
    return tb_splitter.channel.margin(pair, -real'(tb_splitter.DATA_SKEW) - TAP_PS * delay);
  endfunction

  // A centred tap keeps the sample in the middle half of the eye
  function automatic real quarter_eye();
    return 0.25 * (BIT_TIME - tb_splitter.channel.spread);
  endfunction

  function automatic real centre_tap(input integer pair, input integer near);
    real centre;
    real period;
    centre = -real'(tb_splitter.DATA_SKEW) - tb_splitter.channel.skew[pair]
             - 0.5 * (BIT_TIME + tb_splitter.channel.spread);
    period = BIT_TIME / TAP_PS;
    centre = centre / TAP_PS;
    centre = centre - period * $floor(centre / period);
    while (centre + 0.5 * period < near) centre = centre + period;
    return centre;
  endfunction

  // ==========================================================================
  // Steps 1 to 4
  // ==========================================================================
  // They run while the host holds the link reset, so no block decoded with
  // a pair off its eye reaches the queues. The lock table, the miss counts
  // and the taps found go to RUN/bringup.txt.

  // A lock alone does not show a good tap. The flywheel lets up to four bits
  // of the sync pattern differ, so a lane that locked at one tap stays locked
  // at later taps where one pair samples its neighbouring bit, which costs
  // only two or three bits of the pattern. A tap therefore counts only when
  // the lane is locked and every pair's PAIR_MISSES count stays 0 from just
  // after the tap write until the read.
  task automatic coarse_sweep(output bit any);
    logic [31:0] data;
    real         written;

    for (integer point = 0; point < POINTS; point++) begin
      write_register(DELAY_TAP_ALL, 32'(TAP_STEP * point), 0.0,
                     $sformatf("coarse: DELAY_TAP_ALL %0d", TAP_STEP * point));
      written = tb_splitter.issued_at;
      for (integer l = 0; l < 4; l++)
        write_register(lane_register(PAIR_MISSES, l), 32'h0, 0.0,
                       $sformatf("coarse: clear PAIR_MISSES of lane %0d", l));
      for (integer l = 0; l < 4; l++) begin
        read_register(lane_register(LANE_STATUS, l), l == 0 ? written + superblocks(3) : 0.0,
                      $sformatf("coarse: LANE_STATUS of lane %0d", l), data);
        lock_clean[l][point] = data[0];
        read_register(lane_register(PAIR_MISSES, l), 0.0, $sformatf("coarse: PAIR_MISSES of lane %0d", l), data);
        lock_clean[l][point] = lock_clean[l][point] && data == 32'h0;
      end
    end

    any = 1'b0;
    for (integer l = 0; l < 4; l++) begin
      $fwrite(record, "coarse %0d %0d", order, l);
      for (integer point = 0; point < POINTS; point++) begin
        $fwrite(record, " %0d", lock_clean[l][point]);
        any = any || lock_clean[l][point];
      end
      $fwrite(record, "\n");
    end
  endtask

  task automatic set_order(input bit value);
    logic [31:0] data;
    write_register(INPUT_ORDER, {31'h0, value}, 0.0, $sformatf("coarse: INPUT_ORDER %0d", value));
    read_register(INPUT_ORDER, 0.0, "coarse: INPUT_ORDER", data);
    tb_splitter.check(data == {31'h0, value}, $sformatf("bring-up: INPUT_ORDER reads %h after a write of %0d", data,
                                                        value));
    order = value;
  endtask

  // The coarse step runs with INPUT_ORDER 0 first. Only when no lane locks
  // at any tap is the order reversed and the step run again, since with the
  // wrong order no lane sees the sync pattern at any tap.
  task automatic coarse_lock(output bit ok);
    bit     any;
    bit     flags [POINTS];
    integer first, last;

    set_order(1'b0);
    coarse_sweep(any);
    if (!any) begin
      tb_splitter.note("bring-up: no lane locks at any tap with INPUT_ORDER 0, coarse lock with INPUT_ORDER 1");
      $fdisplay(record, "no_lock 0");
      set_order(1'b1);
      coarse_sweep(any);
    end
    $fdisplay(record, "input_order %0d", order);
    tb_splitter.check(order == order_needed,
                      $sformatf("bring-up: coarse lock ends with INPUT_ORDER %0d, the receive gearboxes need %0d",
                                order, order_needed));
    if (!any) begin
      $fdisplay(record, "no_lock 1");
      fail("no lane locks at any tap of the coarse step with either INPUT_ORDER");
      ok = 1'b0;
      return;
    end

    ok = 1'b1;
    for (integer l = 0; l < 4; l++) begin
      for (integer point = 0; point < POINTS; point++) flags[point] = lock_clean[l][point];
      longest_run(flags, first, last);
      if (first < 0) begin
        fail($sformatf("lane %0d locks without pair misses at no tap of the coarse sweep", l));
        ok = 1'b0;
        continue;
      end
      lane_tap[l] = TAP_STEP * (first + last) / 2;
      $fdisplay(record, "lane_tap %0d %0d", l, lane_tap[l]);
    end
    if (!ok) return;

    for (integer l = 0; l < 4; l++)
      write_register(lane_register(DELAY_TAP, l), four_taps(lane_tap[l], lane_tap[l], lane_tap[l], lane_tap[l]),
                     0.0, $sformatf("coarse: DELAY_TAP of lane %0d", l));
  endtask

  task automatic sweep();
    logic [31:0] data;
    real         written;
    real         cleared [4];

    for (integer point = 0; point < POINTS; point++) begin
      write_register(DELAY_TAP_ALL, 32'(TAP_STEP * point), 0.0,
                     $sformatf("sweep: DELAY_TAP_ALL %0d", TAP_STEP * point));
      written = tb_splitter.issued_at;
      for (integer l = 0; l < 4; l++) begin
        write_register(lane_register(PAIR_MISSES, l), 32'h0, l == 0 ? written + superblocks(1) : 0.0,
                       $sformatf("sweep: clear PAIR_MISSES of lane %0d", l));
        cleared[l] = tb_splitter.issued_at;
      end
      for (integer l = 0; l < 4; l++) begin
        read_register(lane_register(PAIR_MISSES, l), cleared[l] + superblocks(4),
                      $sformatf("sweep: PAIR_MISSES of lane %0d", l), data);
        for (integer p = 0; p < 4; p++) misses[4 * l + p][point] = integer'(data[8 * p +: 8]);
      end
    end
  endtask

  task automatic centre_taps(output bit ok);
    logic [31:0] data;
    bit          flags [POINTS];
    integer      first, last;

    ok = 1'b1;
    for (integer i = 0; i < 16; i++) begin
      for (integer point = 0; point < POINTS; point++) flags[point] = misses[i][point] == 0;
      longest_run(flags, first, last);
      $fwrite(record, "misses %0d", i);
      for (integer point = 0; point < POINTS; point++) $fwrite(record, " %0d", misses[i][point]);
      $fwrite(record, "\n");
      if (first < 0) begin
        fail($sformatf("lane %0d pair %0d has no tap without sync misses", i / 4, i % 4));
        ok = 1'b0;
      end else if (TAP_STEP * (last - first) < NARROWEST_EYE) begin
        fail($sformatf("lane %0d pair %0d is free of sync misses over %0d taps only, %0d needed", i / 4, i % 4,
                       TAP_STEP * (last - first), NARROWEST_EYE));
        ok = 1'b0;
      end else begin
        pair_tap[i] = TAP_STEP * (first + last) / 2;
      end
    end
    if (!ok) return;

    for (integer l = 0; l < 4; l++)
      write_register(lane_register(DELAY_TAP, l), lane_taps(l), 0.0, $sformatf("centre: DELAY_TAP of lane %0d", l));
    for (integer l = 0; l < 4; l++) begin
      read_register(lane_register(DELAY_TAP, l), 0.0, $sformatf("centre: DELAY_TAP of lane %0d", l), data);
      tb_splitter.check(data == lane_taps(l), $sformatf("bring-up: DELAY_TAP of lane %0d reads %h", l, data));
    end

    // Found taps against the channel
    // The reads above outlast the 3.7 us that a tap change takes, so every
    // model has reached its delay. A model that steps the other way round
    // reaches 128 - t for a requested tap t, or 127 - t once it has stopped
    // at its end.
    for (integer l = 0; l < 4; l++) begin
      string line;
      line = $sformatf("bring-up lane %0d: skew, tap found, delay reached, centre, margin", l);
      for (integer p = 0; p < 4; p++) begin
        integer i;
        integer delay;
        integer mapped;
        i      = 4 * l + p;
        delay  = integer'(delay_reached[i]);
        mapped = delay_reversed ? 128 - pair_tap[i] : pair_tap[i];
        $fdisplay(record, "tap %0d %0d %0d %0d %0.1f %0.0f", i, integer'(tb_splitter.channel.skew[i]), pair_tap[i],
                  delay, centre_tap(i, delay), tap_margin(i, delay));
        line = {line, $sformatf("%s %0.0f ps %0d %0d %0.1f %0.0f ps", p == 0 ? "" : ",", tb_splitter.channel.skew[i],
                                pair_tap[i], delay, centre_tap(i, delay), tap_margin(i, delay))};
        tb_splitter.check(delay == mapped || (delay_reversed && delay == mapped - 1),
                          $sformatf("bring-up: lane %0d pair %0d reached a delay of %0d taps for tap %0d", l, p,
                                    delay, pair_tap[i]));
        tb_splitter.check(tap_margin(i, delay) >= quarter_eye(),
                          $sformatf("bring-up: lane %0d pair %0d at delay %0d is %0.0f ps from an edge, %0.0f needed",
                                    l, p, delay, tap_margin(i, delay), quarter_eye()));
      end
      tb_splitter.note(line);
    end
  endtask

  // Steps 1 to 4, which must end before the link reset is released at
  // release_time
  task automatic find_taps(input real release_time);
    bit ok;
    if (!requested || started) return;
    started = 1'b1;
    record = $fopen({tb_splitter.output_dir, "/bringup.txt"}, "w");
    if (record == 0) begin
      fail({"cannot write ", tb_splitter.output_dir, "/bringup.txt"});
      return;
    end
    $fdisplay(record, "# generated by tests/top/bringup.sv, do not edit");
    $fdisplay(record, "eye_width %0.3f", tb_splitter.channel.eye_width);
    tb_splitter.note("bring-up: coarse lock");

    coarse_lock(ok);
    if (ok) wait_locked("hold", ok);
    if (ok) begin
      for (integer l = 0; l < 4; l++)
        write_register(lane_register(LANE_CONTROL, l), 32'h1, 0.0, $sformatf("hold: set HOLD of lane %0d", l));
      check_held("before the sweep");
      tb_splitter.note("bring-up: sweep");
      sweep();
      check_held("after the sweep");
      centre_taps(ok);
    end
    $fclose(record);
    if (!ok) return;

    found = 1'b1;
    tb_splitter.check(tb_splitter.issued_at + superblocks(1) < release_time,
                      $sformatf("bring-up: taps found %0.1f us before the link reset ends, a super-block needed",
                                (release_time - tb_splitter.issued_at) / 1.0e6));
  endtask

  // ==========================================================================
  // Step 5
  // ==========================================================================
  // Runs once the link reset is released, so the decoders are running.

  task automatic check_taps();
    logic [31:0] data;
    bit          ok;
    real         cleared;
    if (!found || finished) return;
    finished = 1'b1;

    for (integer l = 0; l < 4; l++)
      write_register(lane_register(LANE_CONTROL, l), 32'h0, 0.0, $sformatf("check: clear HOLD of lane %0d", l));
    wait_locked("check", ok);

    ok = 1'b0;
    for (integer attempt = 0; attempt < POLLS && !ok; attempt++) begin
      read_register(STATUS, attempt == 0 ? 0.0 : tb_splitter.issued_at + superblocks(1), "check: STATUS", data);
      ok = data[6];
    end
    if (!ok) fail($sformatf("link not up %0d super-blocks after the link reset", POLLS));

    for (integer l = 0; l < 4; l++) begin
      write_register(lane_register(SYNC_MISS_COUNT, l), 32'h0, 0.0,
                     $sformatf("check: clear SYNC_MISS_COUNT of lane %0d", l));
      write_register(lane_register(PAIR_MISSES, l), 32'h0, 0.0, $sformatf("check: clear PAIR_MISSES of lane %0d", l));
      write_register(lane_register(UNCORRECTABLE, l), 32'h0, 0.0,
                     $sformatf("check: clear UNCORRECTABLE of lane %0d", l));
    end
    cleared = tb_splitter.issued_at;

    for (integer l = 0; l < 4; l++) begin
      read_register(lane_register(SYNC_MISS_COUNT, l), l == 0 ? cleared + superblocks(16) : 0.0,
                    $sformatf("check: SYNC_MISS_COUNT of lane %0d", l), data);
      tb_splitter.check(data == 0, $sformatf("bring-up: SYNC_MISS_COUNT of lane %0d is %0d at the end", l, data));
      read_register(lane_register(PAIR_MISSES, l), 0.0, $sformatf("check: PAIR_MISSES of lane %0d", l), data);
      tb_splitter.check(data == 0, $sformatf("bring-up: PAIR_MISSES of lane %0d is %h at the end", l, data));
      read_register(lane_register(UNCORRECTABLE, l), 0.0, $sformatf("check: UNCORRECTABLE of lane %0d", l), data);
      tb_splitter.check(data == 0, $sformatf("bring-up: UNCORRECTABLE of lane %0d is %0d at the end", l, data));
      read_register(lane_register(LANE_STATUS, l), 0.0, $sformatf("check: LANE_STATUS of lane %0d", l), data);
      tb_splitter.check(data[0], $sformatf("bring-up: lane %0d unlocked at the end of the check", l));
    end

    // The pictures of the case must not have begun yet
    read_register(EXTRACT_STATUS, 0.0, "check: EXTRACT_STATUS", data);
    tb_splitter.check(data[0] && data[2],
                      $sformatf("bring-up: EXTRACT_STATUS %h at the end, link up and no picture yet expected", data));
    tb_splitter.note("bring-up: done");
  endtask

  // A case that asks for the procedure must hold the link reset that runs it
  initial begin
    wait (tb_splitter.host_done);
    if (requested) begin
      tb_splitter.check(started, "bring-up: asked for, but the host script holds no link reset to run it in");
      tb_splitter.check(!found || finished, "bring-up: step 5 did not run");
    end
  end

endmodule
