// ============================================================================
// tb_ecp5_models.sv    Self-check of the ECP5 primitive models
// ============================================================================

`timescale 1ps / 1ps

module tb_ecp5_models;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // ==========================================================================
  // Reference clock
  // ==========================================================================

  real ref_ppm  = 0.0;
  bit  ref_run  = 1'b1;
  logic ref_clk = 1'b0;

  initial forever begin
    #($rtoi(20000.0 * (1.0 - ref_ppm * 1.0e-6) + 0.5));
    if (ref_run) ref_clk = !ref_clk;
  end

  // ==========================================================================
  // PLLs as in the clock generator
  // ==========================================================================

  logic dec_clk, ctl_clk, dec_lock, tx_pll_clk, tx_lock;
  logic eclk, sclk;

  /* verilator lint_off PINCONNECTEMPTY */
  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (3), .CLKOP_DIV (8), .CLKOP_CPHASE (4),
    .CLKOS_DIV (12), .CLKOS_CPHASE (4), .CLKOS_ENABLE ("ENABLED"), .FEEDBK_PATH ("CLKOP")
  ) pll_dec (
    .CLKI (ref_clk), .CLKFB (dec_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (dec_clk), .CLKOS (ctl_clk), .CLKOS2 (), .CLKOS3 (), .LOCK (dec_lock),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  EHXPLLL #(
    .CLKI_DIV (5), .CLKFB_DIV (56), .CLKOP_DIV (2), .CLKOP_CPHASE (1), .FEEDBK_PATH ("CLKOP")
  ) pll_tx (
    .CLKI (ref_clk), .CLKFB (tx_pll_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
    .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (tx_pll_clk), .CLKOS (), .CLKOS2 (), .CLKOS3 (), .LOCK (tx_lock),
    .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Mean period over a number of rising edges, in ps
  integer measure_select = 0;
  logic   measured;

  always_comb
    case (measure_select)
      0:       measured = dec_clk;
      1:       measured = ctl_clk;
      2:       measured = tx_pll_clk;
      default: measured = sclk;
    endcase

  task automatic measure(input integer select, input integer edges, output real period);
    realtime first;
    measure_select = select;
    @(posedge measured);
    first = $realtime;
    repeat (edges) @(posedge measured);
    period = ($realtime - first) / edges;
  endtask

  // ==========================================================================
  // Edge clock, divider and gearboxes
  // ==========================================================================

  logic       eclk_stop  = 1'b0;
  logic       gear_reset = 1'b1;
  logic [3:0] send_word  = 4'b0000;
  logic       serial;
  logic       delayed;
  logic       delayed_middle;
  logic [3:0] received;

  logic       delay_load_n    = 1'b0;
  logic       delay_move      = 1'b0;
  logic       delay_direction = 1'b0;
  logic       delay_flag;

  ECLKSYNCB eclk_sync (.ECLKI (tx_pll_clk), .STOP (eclk_stop), .ECLKO (eclk));

  CLKDIVF #(.DIV ("2.0")) divider (.CLKI (eclk), .RST (gear_reset), .ALIGNWD (1'b0), .CDIVX (sclk));

  ODDRX2F serializer (
    .SCLK (sclk), .ECLK (eclk), .RST (gear_reset),
    .D0 (send_word[3]), .D1 (send_word[2]), .D2 (send_word[1]), .D3 (send_word[0]), .Q (serial)
  );

  DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (0)) delay (
    .A (serial), .LOADN (delay_load_n), .MOVE (delay_move), .DIRECTION (delay_direction),
    .Z (delayed), .CFLAG (delay_flag)
  );

  // A second line loaded at the middle of its range, as in the receiver
  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (64)) middle_delay (
    .A (serial), .LOADN (delay_load_n), .MOVE (delay_move), .DIRECTION (delay_direction),
    .Z (delayed_middle), .CFLAG ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX2F deserializer (
    .D (delayed), .SCLK (sclk), .ECLK (eclk), .RST (gear_reset), .ALIGNWD (1'b0),
    .Q0 (received[3]), .Q1 (received[2]), .Q2 (received[1]), .Q3 (received[0])
  );

  integer eclk_edges = 0;

  always @(posedge eclk) eclk_edges++;

  // Serial bits seen at the pin, sampled in the middle of each bit time
  logic [63:0] line_bits = '0;

  always @(eclk) begin
    #893;
    line_bits = {line_bits[62:0], serial};
  end

  // ==========================================================================
  // Modes
  // ==========================================================================
  // The first pass checks the models in the modes that the plusargs select,
  // the second in the other mode of every model.

  bit oddr_reversed;
  bit iddr_reversed;
  bit delay_reversed;

  initial begin
    oddr_reversed  = $test$plusargs("oddrx2f_reversed");
    iddr_reversed  = $test$plusargs("iddrx2f_reversed");
    delay_reversed = $test$plusargs("delayf_reversed");
  end

  // PRBS-7 stream through the gearboxes, recovered at any bit offset. The
  // word is put on D0 to D3 and taken from Q0 to Q3 in time order for the
  // modes of the serializer and the deserializer.
  bit          streaming      = 1'b0;
  logic [6:0]  prbs           = 7'h7f;
  logic [3:0]  next_word;
  logic [3:0]  in_order;
  logic [63:0] sent_bits      = '0;
  logic [63:0] received_bits  = '0;
  integer      stream_matches = 0;
  integer      stream_offsets = 0;
  integer      last_offset    = -1;
  integer      stream_cycles  = 0;

  always @(posedge sclk)
    if (streaming) begin
      for (integer i = 0; i < 4; i++) begin
        next_word[3 - i] = prbs[6] ^ prbs[5];
        prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
      end
      send_word    <= oddr_reversed ? {next_word[0], next_word[1], next_word[2], next_word[3]} : next_word;
      in_order      = iddr_reversed ? {received[0], received[1], received[2], received[3]} : received;
      sent_bits     = {sent_bits[59:0], next_word};
      received_bits = {received_bits[59:0], in_order};
      stream_cycles++;
      for (integer offset = 4; offset < 32; offset++)
        if (stream_cycles > 16 && received_bits[31:0] == sent_bits[offset +: 32]) begin
          stream_matches++;
          if (offset != last_offset) stream_offsets++;
          last_offset = offset;
        end
    end

  task automatic restart_stream();
    stream_matches = 0;
    stream_offsets = 0;
    last_offset    = -1;
    stream_cycles  = 0;
    streaming      = 1'b1;
  endtask

  task automatic step_tap(input bit direction);
    delay_direction = direction;
    #1000 delay_move = 1'b1;
    #1000 delay_move = 1'b0;
    #1000;
  endtask

  task automatic load_taps();
    delay_load_n = 1'b0;
    #1000 delay_load_n = 1'b1;
    #1000;
  endtask

  initial #1000 delay_load_n = 1'b1;

  // Time from a rising edge at the pin to the same edge through a line
  task automatic edge_delay(input bit middle, output real delay);
    realtime sent;
    @(posedge serial);
    sent = $realtime;
    if (middle) @(posedge delayed_middle);
    else        @(posedge delayed);
    delay = $realtime - sent;
  endtask

  // ==========================================================================
  // Gearbox and delay line checks
  // ==========================================================================
  // The delay lines start each pass at DEL_VALUE. A step with DIRECTION at
  // "longer" lengthens the delay: low, or high in the reversed mode.

  task automatic gearbox_checks();
    string  oddr_mode;
    string  iddr_mode;
    string  delay_mode;
    bit     longer;
    integer count;
    real    delay;

    oddr_mode  = oddr_reversed ? "D3 first" : "D0 first";
    iddr_mode  = iddr_reversed ? "Q3 earliest" : "Q0 earliest";
    delay_mode = delay_reversed ? "DIRECTION low shortening" : "DIRECTION high shortening";
    longer     = delay_reversed;

    // Word 1011 on D0 to D3 leaves as 1, 0, 1, 1, or as 1, 1, 0, 1 with D3 first
    streaming = 1'b0;
    @(posedge sclk) send_word <= 4'b0000;
    repeat (16) @(posedge sclk);
    @(posedge sclk) send_word <= 4'b1011;
    @(posedge sclk) send_word <= 4'b0000;
    repeat (6) @(posedge sclk);
    count = 0;
    for (integer i = 0; i < 52; i++) count += (line_bits[i +: 12] == (oddr_reversed ? 12'h0d0 : 12'h0b0));
    check(count == 1, $sformatf("ODDRX2F bit order with %s, pin bits %h", oddr_mode, line_bits));

    // The stream in time order at tap 36, near the middle of the bit
    for (integer tap = 0; tap < 36; tap++) step_tap(longer);
    restart_stream();
    repeat (200) @(posedge sclk);
    check(stream_matches > 150, $sformatf("IDDRX2F stream with %s matched %0d of 200 words", iddr_mode,
                                          stream_matches));
    check(stream_offsets == 1, $sformatf("IDDRX2F stream with %s at %0d offsets", iddr_mode, stream_offsets));
    for (integer tap = 0; tap < 36; tap++) step_tap(!longer);

    // Steps of 25 ps from DEL_VALUE, stopping at either end
    repeat (10) step_tap(longer);
    edge_delay(1'b0, delay);
    check(delay == 250.0, $sformatf("DELAYF with %s, delay %0.0f ps at tap 10", delay_mode, delay));
    edge_delay(1'b1, delay);
    check(delay == 1850.0, $sformatf("DELAYF with %s, delay %0.0f ps at tap 74 from DEL_VALUE 64", delay_mode,
                                     delay));
    repeat (3) step_tap(!longer);
    edge_delay(1'b0, delay);
    check(delay == 175.0, $sformatf("DELAYF with %s, delay %0.0f ps at tap 7", delay_mode, delay));
    edge_delay(1'b1, delay);
    check(delay == 1775.0, $sformatf("DELAYF with %s, delay %0.0f ps at tap 71 from DEL_VALUE 64", delay_mode,
                                     delay));
    repeat (10) step_tap(!longer);
    check(delay_flag === 1'b1, $sformatf("DELAYF with %s, CFLAG low at tap 0 moving down", delay_mode));
    repeat (130) step_tap(longer);
    check(delay_flag === 1'b1, $sformatf("DELAYF with %s, CFLAG low at tap 127 moving up", delay_mode));

    // Every edge kept at a delay of more than a bit time
    restart_stream();
    repeat (200) @(posedge sclk);
    check(stream_matches > 150 && stream_offsets == 1,
          $sformatf("IDDRX2F stream with %s matched %0d of 200 words at %0d offsets behind DELAYF tap 127",
                    iddr_mode, stream_matches, stream_offsets));

    // LOADN reloads DEL_VALUE
    load_taps();
    edge_delay(1'b0, delay);
    check(delay == 0.0, $sformatf("DELAYF with %s, delay %0.0f ps after LOADN with DEL_VALUE 0", delay_mode,
                                  delay));
    edge_delay(1'b1, delay);
    check(delay == 1600.0, $sformatf("DELAYF with %s, delay %0.0f ps after LOADN with DEL_VALUE 64", delay_mode,
                                     delay));
  endtask

  // ==========================================================================
  // Block RAM in 4096 x 4 mode
  // ==========================================================================
  // Port A writes on one clock and port B reads on another, as in the queues,
  // with port B registered in one copy and latched in the other. A read
  // issued in cycle t shows from cycle t+1 at the latch and from t+2 at the
  // output register, and both keep it while no read is issued. The third
  // copy is wired as the queue rows are, with OCEB high and CEB high in the
  // cycle of a read and the one after, and must show the same in both
  // readings of the output register enable: with +dp16kd_ce_gates_outreg
  // the register loads only when CEB is high too, and the first copy then
  // misses the last read of a burst.

  logic        ram_write_clk     = 1'b0;
  logic        ram_read_clk      = 1'b0;
  logic        ram_write         = 1'b0;
  logic [11:0] ram_write_address = '0;
  logic [3:0]  ram_write_data    = '0;
  logic        ram_read          = 1'b0;
  logic        ram_output_enable = 1'b1;
  logic [11:0] ram_read_address  = '0;
  logic [3:0]  ram_data [3];
  logic        ram_read_last     = 1'b0;
  bit          ram_ce_gates      = 1'b0;

  initial ram_ce_gates = $test$plusargs("dp16kd_ce_gates_outreg");

  always @(posedge ram_read_clk)
    ram_read_last <= ram_read;

  initial forever #6667 ram_write_clk = !ram_write_clk;
  initial forever #3571 ram_read_clk = !ram_read_clk;

  for (genvar m = 0; m < 3; m++) begin : ram_mode
    logic [13:0] write_address;
    logic [13:0] read_address;

    assign write_address = {ram_write_address, 2'b00};
    assign read_address  = {ram_read_address, 2'b00};

    /* verilator lint_off PINCONNECTEMPTY */
    DP16KD #(
      .DATA_WIDTH_A (4),
      .DATA_WIDTH_B (4),
      .REGMODE_B    (m == 1 ? "NOREG" : "OUTREG")
    ) ram (
      .CLKA  (ram_write_clk), .CEA (1'b1), .OCEA (1'b1), .WEA (ram_write), .RSTA (1'b0),
      .CSA2  (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
      .ADA13 (write_address[13]), .ADA12 (write_address[12]), .ADA11 (write_address[11]),
      .ADA10 (write_address[10]), .ADA9  (write_address[9]),  .ADA8  (write_address[8]),
      .ADA7  (write_address[7]),  .ADA6  (write_address[6]),  .ADA5  (write_address[5]),
      .ADA4  (write_address[4]),  .ADA3  (write_address[3]),  .ADA2  (write_address[2]),
      .ADA1  (write_address[1]),  .ADA0  (write_address[0]),
      .DIA17 (1'b0), .DIA16 (1'b0), .DIA15 (1'b0), .DIA14 (1'b0), .DIA13 (1'b0), .DIA12 (1'b0),
      .DIA11 (1'b0), .DIA10 (1'b0), .DIA9  (1'b0), .DIA8  (1'b0), .DIA7  (1'b0), .DIA6  (1'b0),
      .DIA5  (1'b0), .DIA4  (1'b0),
      .DIA3  (ram_write_data[3]), .DIA2 (ram_write_data[2]), .DIA1 (ram_write_data[1]),
      .DIA0  (ram_write_data[0]),
      .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (),
      .DOA9  (), .DOA8  (), .DOA7  (), .DOA6  (), .DOA5  (), .DOA4  (), .DOA3  (), .DOA2  (),
      .DOA1  (), .DOA0  (),
      .CLKB  (ram_read_clk), .CEB (m == 2 ? ram_read || ram_read_last : ram_read),
      .OCEB  (m == 2 ? 1'b1 : ram_output_enable), .WEB (1'b0), .RSTB (1'b0),
      .CSB2  (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
      .ADB13 (read_address[13]), .ADB12 (read_address[12]), .ADB11 (read_address[11]),
      .ADB10 (read_address[10]), .ADB9  (read_address[9]),  .ADB8  (read_address[8]),
      .ADB7  (read_address[7]),  .ADB6  (read_address[6]),  .ADB5  (read_address[5]),
      .ADB4  (read_address[4]),  .ADB3  (read_address[3]),  .ADB2  (read_address[2]),
      .ADB1  (read_address[1]),  .ADB0  (read_address[0]),
      .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
      .DIB11 (1'b0), .DIB10 (1'b0), .DIB9  (1'b0), .DIB8  (1'b0), .DIB7  (1'b0), .DIB6  (1'b0),
      .DIB5  (1'b0), .DIB4  (1'b0), .DIB3  (1'b0), .DIB2  (1'b0), .DIB1  (1'b0), .DIB0  (1'b0),
      .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (), .DOB11 (), .DOB10 (),
      .DOB9  (), .DOB8  (), .DOB7  (), .DOB6  (), .DOB5  (), .DOB4  (),
      .DOB3  (ram_data[m][3]), .DOB2 (ram_data[m][2]), .DOB1 (ram_data[m][1]), .DOB0 (ram_data[m][0])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // Rows 0 to 7 and 4088 to 4095, so that neighbouring rows share bytes of
  // the array
  function automatic logic [11:0] ram_row(input integer i);
    return i < 8 ? 12'(i) : 12'(4080 + i);
  endfunction

  function automatic logic [3:0] ram_word(input integer i);
    return 4'(7 * i + 3);
  endfunction

  task automatic ram_checks();
    logic [3:0] expected [-2:17];
    logic [3:0] held;
    string      kind;

    // every row written, port B idle
    for (integer i = 0; i < 16; i++) begin
      @(posedge ram_write_clk) #1;
      ram_write         = 1'b1;
      ram_write_address = ram_row(i);
      ram_write_data    = ram_word(i);
    end
    @(posedge ram_write_clk) #1 ram_write = 1'b0;

    // reads back to back, each row once, then two idle cycles in which the
    // address holds the last row read, as the packetizer's does
    expected[-2] = ram_data[1];
    expected[-1] = ram_data[1];
    for (integer t = 0; t < 18; t++) begin
      @(posedge ram_read_clk) #1;
      check(ram_data[0] === expected[ram_ce_gates && t == 17 ? t-3 : t-2],
            $sformatf("DP16KD OUTREG shows %h in cycle %0d of the reads, not %h", ram_data[0], t,
                      expected[ram_ce_gates && t == 17 ? t-3 : t-2]));
      check(ram_data[2] === expected[t-2], $sformatf("DP16KD as in the queues shows %h in cycle %0d of the reads, not %h",
                                                     ram_data[2], t, expected[t-2]));
      check(ram_data[1] === expected[t-1], $sformatf("DP16KD NOREG shows %h in cycle %0d of the reads, not %h",
                                                     ram_data[1], t, expected[t-1]));
      ram_read         = t < 16;
      ram_read_address = ram_row(t < 16 ? t : 15);
      expected[t]      = t < 16 ? ram_word(t) : ram_word(15);
    end

    // outputs held while CEB is low and the address moves
    held = ram_data[0];
    check(held === ram_word(ram_ce_gates ? 14 : 15) && ram_data[1] === ram_word(15) &&
          ram_data[2] === ram_word(15), "DP16KD last read not shown");
    for (integer t = 0; t < 6; t++) begin
      ram_read_address = ram_row(t);
      @(posedge ram_read_clk) #1;
      check(ram_data[0] === held && ram_data[1] === ram_word(15) && ram_data[2] === ram_word(15),
            $sformatf("DP16KD output %h/%h/%h not held with CEB low", ram_data[0], ram_data[1], ram_data[2]));
    end

    // output register held while OCEB is low, then loaded at the next edge
    ram_output_enable = 1'b0;
    ram_read          = 1'b1;
    ram_read_address  = ram_row(3);
    @(posedge ram_read_clk) #1;
    ram_read = 1'b0;
    repeat (3) begin
      @(posedge ram_read_clk) #1;
      check(ram_data[0] === held && ram_data[1] === ram_word(3),
            $sformatf("DP16KD with OCEB low showed %h/%h, not %h/%h", ram_data[0], ram_data[1], held, ram_word(3)));
    end
    check(ram_data[2] === ram_word(3), $sformatf("DP16KD as in the queues shows %h after a read of %h",
                                                  ram_data[2], ram_word(3)));
    ram_output_enable = 1'b1;
    @(posedge ram_read_clk) #1;
    check(ram_data[0] === (ram_ce_gates ? held : ram_word(3)),
          $sformatf("DP16KD output register %h after OCEB rose with CEB low", ram_data[0]));

    // a write on port A leaves the row being read on port B alone
    ram_read         = 1'b1;
    ram_read_address = ram_row(9);
    for (integer i = 0; i < 4; i++) begin
      @(posedge ram_write_clk) #1;
      ram_write         = 1'b1;
      ram_write_address = ram_row(8 + 2 * i);
      ram_write_data    = ~ram_word(8 + 2 * i);
    end
    @(posedge ram_write_clk) #1 ram_write = 1'b0;
    @(posedge ram_read_clk) #1;
    check(ram_data[0] === ram_word(9) && ram_data[1] === ram_word(9) && ram_data[2] === ram_word(9),
          $sformatf("DP16KD row %0d read as %h/%h/%h after writes of its neighbours", ram_row(9), ram_data[0],
                    ram_data[1], ram_data[2]));
    ram_read_address = ram_row(10);
    repeat (2) @(posedge ram_read_clk) #1;
    check(ram_data[0] === ~ram_word(10) && ram_data[2] === ~ram_word(10),
          $sformatf("DP16KD rewritten row %0d read as %h/%h", ram_row(10), ram_data[0], ram_data[2]));
    ram_read = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  real    period;
  integer count;
  realtime first_edge;

  initial begin
    // PLL frequencies and lock
    #2_000_000;
    check(!dec_lock && !tx_lock, "PLL lock asserted before 5 us of input");
    wait (dec_lock && tx_lock);
    check($realtime > 5.0e6 && $realtime < 7.0e6, $sformatf("PLL lock at %0.2f us", $realtime / 1.0e6));
    measure(0, 750, period);
    check(period > 13332.0 && period < 13335.0, $sformatf("CLKOP of PLL B period %0.2f ps", period));
    measure(1, 500, period);
    check(period > 19999.0 && period < 20001.0, $sformatf("CLKOS of PLL B period %0.2f ps", period));
    measure(2, 2800, period);
    check(period > 3571.0 && period < 3572.0, $sformatf("CLKOP of PLL A period %0.3f ps", period));

    // Lock drops when the input stops and returns after it restarts
    ref_run = 1'b0;
    #1_000_000;
    check(!dec_lock && !tx_lock, "PLL lock kept with the input stopped");
    ref_ppm = 500.0;
    ref_run = 1'b1;
    wait (dec_lock && tx_lock);
    measure(2, 28000, period);
    check(period > 3569.6 && period < 3569.8,
          $sformatf("CLKOP of PLL A period %0.3f ps at +500 ppm", period));

    // Divider held low in reset, rising on the first edge after release
    count = 0;
    repeat (20) @(posedge eclk) count += integer'(sclk);
    check(count == 0, "CLKDIVF output toggles in reset");
    @(negedge eclk) gear_reset = 1'b0;
    @(posedge eclk) #1;
    check(sclk === 1'b1, "CLKDIVF output not high after the first edge");
    measure(3, 100, period);
    check(period > 7138.0 && period < 7141.0, $sformatf("CLKDIVF period %0.2f ps", period));

    // Stop gates the edge clock without glitches
    eclk_stop   = 1'b1;
    repeat (4) @(negedge tx_pll_clk);
    count = eclk_edges;
    #50_000;
    check(eclk_edges == count, "ECLKSYNCB passes edges while stopped");
    eclk_stop = 1'b0;
    @(posedge eclk);
    first_edge = $realtime;
    @(negedge eclk);
    check($realtime - first_edge > 1700.0, "ECLKSYNCB first pulse after restart is short");

    // Modes taken from the plusargs
    check(serializer.reversed == oddr_reversed, "ODDRX2F mode does not follow +oddrx2f_reversed");
    check(deserializer.reversed == iddr_reversed, "IDDRX2F mode does not follow +iddrx2f_reversed");
    check(delay.reversed == delay_reversed && middle_delay.reversed == delay_reversed,
          "DELAYF mode does not follow +delayf_reversed");
    gearbox_checks();

    // Every model in its other mode
    oddr_reversed         = !oddr_reversed;
    iddr_reversed         = !iddr_reversed;
    delay_reversed        = !delay_reversed;
    serializer.reversed   = oddr_reversed;
    deserializer.reversed = iddr_reversed;
    delay.reversed        = delay_reversed;
    middle_delay.reversed = delay_reversed;
    gearbox_checks();

    ram_checks();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "ECP5 model check failed");
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "ECP5 model check timed out");
  end

endmodule
