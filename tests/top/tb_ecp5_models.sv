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

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "ECP5 model check failed");
    $finish;
  end

  initial begin
    #200_000_000;
    $fatal(1, "ECP5 model check timed out");
  end

endmodule
