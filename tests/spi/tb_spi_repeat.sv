// ============================================================================
// tb_spi_repeat.sv    SPI slave repeat and ordinary frames
// ============================================================================

`timescale 1ps / 1ps

module tb_spi_repeat;

  import splitter_pkg::*;
  import host_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  localparam int CTL_HALF = 10000;
  localparam int SPI_HALF = 50000;
  localparam int SPI_GAP  = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(CTL_HALF) clk = !clk;

  // ==========================================================================
  // SPI pins
  // ==========================================================================
  // Both slaves share clock and data and have their own select. The bus
  // slave answers through the register bus and the bridges, the direct slave
  // through a bus model whose latency and status are set per access.

  logic spi_sck     = 1'b0;
  logic spi_mosi    = 1'b0;
  logic bus_cs_n    = 1'b1;
  logic direct_cs_n = 1'b1;
  logic bus_miso;
  logic direct_miso;
  logic bus_miso_enable;
  logic direct_miso_enable;
  logic spi_miso;

  assign spi_miso = !bus_cs_n ? bus_miso : direct_miso;

  // ==========================================================================
  // Bus slave, register bus and bridge targets
  // ==========================================================================

  logic         access_valid;
  logic         access_ready;
  logic         access_write;
  logic [15:2]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  bus_status_t  access_status;
  logic [31:0]  access_read_data;

  spi_slave bus_spi (
    .clk               (clk),
    .rst               (rst),
    .spi_sck           (spi_sck),
    .spi_cs_n          (bus_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (bus_miso),
    .spi_miso_enable   (bus_miso_enable),
    .access_valid      (access_valid),
    .access_ready      (access_ready),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  logic [3:0]                 control;
  logic [DOMAINS-1:0]         domain_unavailable = 3'b100;
  logic                       host_irq_n;
  logic         [DOMAINS-1:0] bridge_request;
  bus_request_t [DOMAINS-1:0] bridge_payload;
  logic         [DOMAINS-1:0] bridge_acknowledge = '0;
  logic  [DOMAINS-1:0][31:0]  bridge_read_data   = '0;
  logic         [DOMAINS-1:0] bridge_error       = '0;

  register_bus registers (
    .clk                (clk),
    .rst                (rst),
    .access_valid       (access_valid),
    .access_ready       (access_ready),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_status      (access_status),
    .access_read_data   (access_read_data),
    .control            (control),
    .status_word        (32'h0),
    .link_events        ('0),
    .link_down          (1'b0),
    .domain_unavailable (domain_unavailable),
    .host_irq_n         (host_irq_n),
    .bridge_request     (bridge_request),
    .bridge_payload     (bridge_payload),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error)
  );

  // ------------------------------------------------------------------ targets
  // Offset 0x004 holds a pointer and offset 0x008 reaches the memory word at
  // the pointer, which advances after every access, as PLAYBACK_DATA does.
  // Every other offset answers with an error.

  localparam logic [11:0] POINTER_OFFSET = 12'h004;
  localparam logic [11:0] DATA_OFFSET    = 12'h008;

  logic [31:0] memory      [DOMAINS][64];
  int          pointer     [DOMAINS];
  int          latency     [DOMAINS];
  int          target_reads  = 0;
  int          target_writes = 0;

  task automatic serve(input int d);
    bus_request_t request;
    request = bridge_payload[d];
    #(latency[d]);
    bridge_error[d]     = 1'b0;
    bridge_read_data[d] = 32'h0;
    if (request.address == POINTER_OFFSET) begin
      if (request.write) pointer[d] = int'(request.data[5:0]);
      bridge_read_data[d] = 32'(pointer[d]);
    end else if (request.address == DATA_OFFSET) begin
      if (request.write) begin
        memory[d][pointer[d]] = request.data;
        target_writes++;
      end else begin
        bridge_read_data[d] = memory[d][pointer[d]];
        target_reads++;
      end
      pointer[d] = (pointer[d] + 1) % 64;
    end else begin
      bridge_error[d] = 1'b1;
    end
    bridge_acknowledge[d] = bridge_request[d];
  endtask

  for (genvar d = 0; d < DOMAINS; d++) begin : g_target
    always @(bridge_request[d]) serve(d);
  end

  // ==========================================================================
  // Direct slave and bus model
  // ==========================================================================
  // The model takes one access at a time and ends it after direct_latency
  // cycles with direct_status and a read value that counts the reads.

  logic         direct_valid;
  logic         direct_ready;
  logic         direct_write;
  logic [15:2]  direct_address;
  logic [31:0]  direct_write_data;
  logic         direct_done = 1'b0;
  bus_status_t  direct_status = BUS_DONE;
  logic [31:0]  direct_read_data = '0;

  spi_slave direct_spi (
    .clk               (clk),
    .rst               (rst),
    .spi_sck           (spi_sck),
    .spi_cs_n          (direct_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (direct_miso),
    .spi_miso_enable   (direct_miso_enable),
    .access_valid      (direct_valid),
    .access_ready      (direct_ready),
    .access_write      (direct_write),
    .access_address    (direct_address),
    .access_write_data (direct_write_data),
    .access_done       (direct_done),
    .access_status     (direct_status),
    .access_read_data  (direct_read_data)
  );

  int          direct_latency [16];
  bus_status_t direct_result  [16];
  int          direct_count = 0;
  int          direct_timer = 0;
  logic        direct_busy  = 1'b0;

  assign direct_ready = !direct_busy;

  always @(posedge clk) begin
    direct_done <= 1'b0;
    if (direct_busy) begin
      direct_timer <= direct_timer - 1;
      if (direct_timer == 1) begin
        direct_busy      <= 1'b0;
        direct_done      <= 1'b1;
        direct_status    <= direct_result[direct_count % 16];
        direct_read_data <= 32'hD000_0000 + 32'(direct_count);
        direct_count     <= direct_count + 1;
      end
    end else if (direct_valid) begin
      direct_busy  <= 1'b1;
      direct_timer <= direct_latency[direct_count % 16];
    end
  end

  // ==========================================================================
  // Issue times
  // ==========================================================================
  // Every access taken by either bus is logged with its time, and every
  // rising SPI edge with its bit number, so the checks can place each access
  // after the bit that issues it.

  localparam int MAX_BITS = 1024;

  real edge_time [MAX_BITS];
  int  edge_count = 0;
  real taken_time  [64];
  bit  taken_write [64];
  int  taken_count = 0;

  always @(posedge spi_sck)
    if (!bus_cs_n || !direct_cs_n) begin
      if (edge_count < MAX_BITS) edge_time[edge_count] = $realtime;
      edge_count++;
    end

  always @(posedge clk)
    if ((access_valid && access_ready) || (direct_valid && direct_ready)) begin
      if (taken_count < 64) begin
        taken_time[taken_count]  = $realtime;
        taken_write[taken_count] = !bus_cs_n ? access_write : direct_write;
      end
      taken_count++;
    end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0.3f us: %s", $realtime / 1.0e6, message);
    end
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  // A frame sends the given bits from bit 0 of out_bits, most significant bit
  // of each field first, and returns the sampled MISO bits in in_bits.

  bit [MAX_BITS-1:0] out_bits;
  bit [MAX_BITS-1:0] in_bits;

  task automatic frame(input bit direct, input int bits);
    edge_count  = 0;
    taken_count = 0;
    if (direct) direct_cs_n = 1'b0;
    else        bus_cs_n    = 1'b0;
    for (int b = 0; b < bits; b++) begin
      spi_mosi = out_bits[b];
      #(SPI_HALF);
      in_bits[b] = spi_miso;
      spi_sck = 1'b1;
      #(SPI_HALF);
      spi_sck = 1'b0;
    end
    #(SPI_HALF);
    bus_cs_n    = 1'b1;
    direct_cs_n = 1'b1;
    spi_mosi    = 1'b0;
    #(SPI_GAP);
  endtask

  task automatic put(input int first, input int width, input logic [31:0] value);
    for (int b = 0; b < width; b++)
      out_bits[first + b] = value[width - 1 - b];
  endtask

  function automatic logic [31:0] got(input int first, input int width);
    logic [31:0] value = '0;
    for (int b = 0; b < width; b++)
      value = {value[30:0], in_bits[first + b]};
    return value;
  endfunction

  // Ordinary frame, returning data and status
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_value, output logic [7:0] status);
    out_bits = '0;
    put(0, 8, write ? 32'h02 : 32'h03);
    put(8, 16, 32'(address));
    put(24, 32, data);
    frame(1'b0, 80);
    read_value = got(40, 32);
    status     = got(72, 8);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input string label);
    logic [31:0] value;
    logic [7:0]  status;
    access(1'b1, address, data, value, status);
    check(status == 8'h80, $sformatf("%s: status %h", label, status));
  endtask

  task automatic read_bus_status(output logic [15:0] count, output logic [1:0] last);
    logic [31:0] value;
    logic [7:0]  status;
    access(1'b0, 16'h001C, 32'h0, value, status);
    check(status == 8'h80, $sformatf("BUS_STATUS read: status %h", status));
    count = value[31:16];
    last  = value[1:0];
  endtask

  // Write repeat frame of whole words plus extra bits of a partial word
  task automatic write_repeat(input bit direct, input logic [15:0] address, input int words,
                              input int extra_bits, input logic [31:0] seed);
    out_bits = '0;
    put(0, 8, 32'h12);
    put(8, 16, 32'(address));
    for (int w = 0; w <= words; w++)
      put(24 + 32 * w, 32, seed + 32'h0101_0101 * 32'(w));
    frame(direct, 24 + 32 * words + extra_bits);
    for (int b = 0; b < 24 + 32 * words + extra_bits; b++)
      if (in_bits[b]) begin
        check(1'b0, $sformatf("write repeat: MISO bit %0d high", b));
        break;
      end
  endtask

  // Read repeat frame of whole words plus extra bits of a partial word
  task automatic read_repeat(input bit direct, input logic [15:0] address, input int words,
                             input int extra_bits);
    out_bits = '0;
    put(0, 8, 32'h13);
    put(8, 16, 32'(address));
    frame(direct, 40 + 32 * words + extra_bits);
    check(got(24, 16) == 0, $sformatf("read repeat: dummy bytes %h", got(24, 16)));
  endtask

  // Access n of the last frame is taken after the given bit and within
  // 300 ns of it (two synchronizer flops, edge detect and one bus cycle).
  task automatic check_taken(input int n, input int bit_number, input bit write, input string label);
    real delay;
    if (n >= taken_count) begin
      check(1'b0, $sformatf("%s: access %0d not taken", label, n));
      return;
    end
    delay = taken_time[n] - edge_time[bit_number];
    check(taken_write[n] == write, $sformatf("%s: access %0d write flag %0d", label, n, taken_write[n]));
    check(delay > 0.0 && delay < 300.0e3,
          $sformatf("%s: access %0d taken %0.0f ns after bit %0d", label, n, delay / 1.0e3, bit_number));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;
  logic [7:0]  status;
  logic [15:0] count;
  logic [15:0] count_before;
  logic [1:0]  last;
  int          reads_before;
  int          writes_before;

  initial begin
    for (int d = 0; d < DOMAINS; d++) begin
      pointer[d] = 0;
      latency[d] = 150000;
      for (int a = 0; a < 64; a++) memory[d][a] = 32'hBAD0_0000 + 32'(a);
    end
    for (int n = 0; n < 16; n++) begin
      direct_latency[n] = 10;
      direct_result[n]  = BUS_DONE;
    end
    repeat (8) @(posedge clk);
    rst = 1'b0;
    repeat (8) @(posedge clk);

    // ---------------------------------------------------------------- ordinary frames
    access(1'b1, 16'h0008, 32'h1234_5678, value, status);
    check(status == 8'h80, $sformatf("SCRATCH write: status %h", status));
    check(got(56, 16) == 0, "SCRATCH write: MISO bytes 7-8");
    check_taken(0, 55, 1'b1, "SCRATCH write");
    access(1'b0, 16'h0008, 32'h0, value, status);
    check(status == 8'h80 && value == 32'h1234_5678,
          $sformatf("SCRATCH read: %h status %h", value, status));
    check_taken(0, 23, 1'b0, "SCRATCH read");
    check(taken_count == 1, $sformatf("SCRATCH read: %0d accesses", taken_count));
    access(1'b0, 16'h1010, 32'h0, value, status);
    check(status == 8'h83 && value == 0, $sformatf("rx error read: %h status %h", value, status));
    access(1'b0, 16'h3000, 32'h0, value, status);
    check(status == 8'h82 && value == 0, $sformatf("tx refused read: %h status %h", value, status));
    access(1'b0, 16'h001C, 32'h0, value, status);
    check(value == 32'h0002_0002, $sformatf("BUS_STATUS after two errors: %h", value));

    // ---------------------------------------------------------------- write repeat
    write_register(16'h1004, 32'h0, "rx pointer");
    writes_before = target_writes;
    write_repeat(1'b0, 16'h1008, 6, 0, 32'hA000_0000);
    check(target_writes - writes_before == 6,
          $sformatf("write repeat of 6: %0d writes", target_writes - writes_before));
    for (int w = 0; w < 6; w++) begin
      check(memory[0][w] == 32'hA000_0000 + 32'h0101_0101 * 32'(w),
            $sformatf("write repeat word %0d: %h", w, memory[0][w]));
      check_taken(w, 55 + 32 * w, 1'b1, $sformatf("write repeat word %0d", w));
    end
    check(pointer[0] == 6, $sformatf("write repeat of 6: pointer %0d", pointer[0]));

    writes_before = target_writes;
    write_repeat(1'b0, 16'h1008, 3, 31, 32'hB000_0000);
    check(target_writes - writes_before == 3,
          $sformatf("write repeat of 3 and 31 bits: %0d writes", target_writes - writes_before));
    check(memory[0][8] == 32'hB202_0202 && memory[0][9] == 32'hBAD0_0009,
          $sformatf("write repeat of 3 and 31 bits: words %h %h", memory[0][8], memory[0][9]));

    writes_before = target_writes;
    write_repeat(1'b0, 16'h1008, 0, 20, 32'hC000_0000);
    check(target_writes == writes_before, "write repeat of 20 bits: a write was issued");

    read_bus_status(count, last);
    check(count == 2 && last == 0, $sformatf("after write repeats: count %0d last %0d", count, last));

    // ---------------------------------------------------------------- read repeat
    // A frame of n words issues n + 1 reads, because the read of the word
    // after the last is issued with the last word's first bit.
    write_register(16'h1004, 32'h0, "rx pointer");
    reads_before = target_reads;
    read_repeat(1'b0, 16'h1008, 5, 0);
    check(target_reads - reads_before == 6,
          $sformatf("read repeat of 5: %0d reads", target_reads - reads_before));
    for (int w = 0; w < 5; w++) begin
      value = got(40 + 32 * w, 32);
      check(value == memory[0][w], $sformatf("read repeat word %0d: %h, expected %h", w, value, memory[0][w]));
    end
    check_taken(0, 23, 1'b0, "read repeat read 0");
    for (int w = 0; w < 5; w++)
      check_taken(w + 1, 40 + 32 * w, 1'b0, $sformatf("read repeat read %0d", w + 1));

    write_register(16'h1004, 32'h0, "rx pointer");
    reads_before = target_reads;
    read_repeat(1'b0, 16'h1008, 2, 1);
    check(target_reads - reads_before == 4,
          $sformatf("read repeat of 2 and 1 bit: %0d reads", target_reads - reads_before));
    check(got(40, 32) == memory[0][0] && got(72, 32) == memory[0][1] && in_bits[104] == memory[0][2][31],
          "read repeat of 2 and 1 bit: words");

    reads_before = target_reads;
    read_repeat(1'b0, 16'h1008, 0, 0);
    check(target_reads - reads_before == 1,
          $sformatf("read repeat of 0 words: %0d reads", target_reads - reads_before));

    reads_before = target_reads;
    read_repeat(1'b0, 16'h1008, 0, -17);
    check(target_reads == reads_before, "read repeat ending in the address: a read was issued");

    // ctl window, every word the same register
    read_repeat(1'b0, 16'h0000, 4, 0);
    for (int w = 0; w < 4; w++)
      check(got(40 + 32 * w, 32) == ID_VALUE, $sformatf("ID read repeat word %0d: %h", w, got(40 + 32 * w, 32)));

    read_bus_status(count, last);
    check(count == 2 && last == 0, $sformatf("after read repeats: count %0d last %0d", count, last));

    // ---------------------------------------------------------------- failing accesses
    // Error, refusal and time-out each read as zero and count in BUS_STATUS.
    read_repeat(1'b0, 16'h1010, 3, 0);
    for (int w = 0; w < 3; w++)
      check(got(40 + 32 * w, 32) == 0, $sformatf("error read repeat word %0d: %h", w, got(40 + 32 * w, 32)));
    read_bus_status(count, last);
    check(count == 6 && last == 3, $sformatf("after error read repeat: count %0d last %0d", count, last));

    write_repeat(1'b0, 16'h3008, 3, 0, 32'h0);
    read_bus_status(count, last);
    check(count == 9 && last == 2, $sformatf("after refused write repeat: count %0d last %0d", count, last));

    latency[1] = 2000000;
    access(1'b1, 16'h2004, 32'h0, value, status);
    check(status == 8'h81, $sformatf("slow dec pointer write: status %h", status));
    read_bus_status(count_before, last);
    read_repeat(1'b0, 16'h2008, 2, 0);
    for (int w = 0; w < 2; w++)
      check(got(40 + 32 * w, 32) == 0, $sformatf("time-out read repeat word %0d: %h", w, got(40 + 32 * w, 32)));
    read_bus_status(count, last);
    check(count == count_before + 3 && last == 1,
          $sformatf("after time-out read repeat: count %0d last %0d", count - count_before, last));
    latency[1] = 150000;

    // ---------------------------------------------------------------- late and failed reads
    // Reads 0 and 2 end after the next read was issued, and read 3 ends only
    // after word 3 is loaded. Read 2's done must not stand for read 3 then.
    direct_latency[0] = 100;
    direct_latency[2] = 200;
    direct_latency[3] = 120;
    direct_result[4]  = BUS_NO_REGISTER;
    read_repeat(1'b1, 16'h2808, 6, 0);
    check(got(40, 32) == 0, $sformatf("late read 0: word %h", got(40, 32)));
    check(got(72, 32) == 32'hD000_0001, $sformatf("read 1 after late read 0: word %h", got(72, 32)));
    check(got(104, 32) == 0, $sformatf("late read 2: word %h", got(104, 32)));
    check(got(136, 32) == 0, $sformatf("late read 3 after late read 2: word %h", got(136, 32)));
    check(got(168, 32) == 0, $sformatf("failed read 4: word %h", got(168, 32)));
    check(got(200, 32) == 32'hD000_0005, $sformatf("read 5: word %h", got(200, 32)));
    check(direct_count == 7, $sformatf("direct read repeat of 6: %0d reads", direct_count));

    // ---------------------------------------------------------------- result
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_spi_repeat: %0d checks failed", failed);
    $finish;
  end

  initial begin
    #(64'd200_000_000_000);
    $fatal(1, "tb_spi_repeat: time-out");
  end

endmodule
