// ============================================================================
// dp16kd.sv    Behavioural model of the DP16KD
// ============================================================================

`timescale 1ps / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter WID                 = 0,
  parameter DIA17MUX = "DIA17",    DIA16MUX = "DIA16",    DIA15MUX = "DIA15",    DIA14MUX = "DIA14",
  parameter DIA13MUX = "DIA13",    DIA12MUX = "DIA12",    DIA11MUX = "DIA11",    DIA10MUX = "DIA10",
  parameter DIA9MUX = "DIA9",      DIA8MUX = "DIA8",      DIA7MUX = "DIA7",      DIA6MUX = "DIA6",
  parameter DIA5MUX = "DIA5",      DIA4MUX = "DIA4",      DIA3MUX = "DIA3",      DIA2MUX = "DIA2",
  parameter DIA1MUX = "DIA1",      DIA0MUX = "DIA0",      ADA13MUX = "ADA13",    ADA12MUX = "ADA12",
  parameter ADA11MUX = "ADA11",    ADA10MUX = "ADA10",    ADA9MUX = "ADA9",      ADA8MUX = "ADA8",
  parameter ADA7MUX = "ADA7",      ADA6MUX = "ADA6",      ADA5MUX = "ADA5",      ADA4MUX = "ADA4",
  parameter ADA3MUX = "ADA3",      ADA2MUX = "ADA2",      ADA1MUX = "ADA1",      ADA0MUX = "ADA0",
  parameter CEAMUX = "CEA",        OCEAMUX = "OCEA",      CLKAMUX = "CLKA",      WEAMUX = "WEA",
  parameter RSTAMUX = "RSTA",      CSA2MUX = "CSA2",      CSA1MUX = "CSA1",      CSA0MUX = "CSA0",
  parameter DOA17MUX = "DOA17",    DOA16MUX = "DOA16",    DOA15MUX = "DOA15",    DOA14MUX = "DOA14",
  parameter DOA13MUX = "DOA13",    DOA12MUX = "DOA12",    DOA11MUX = "DOA11",    DOA10MUX = "DOA10",
  parameter DOA9MUX = "DOA9",      DOA8MUX = "DOA8",      DOA7MUX = "DOA7",      DOA6MUX = "DOA6",
  parameter DOA5MUX = "DOA5",      DOA4MUX = "DOA4",      DOA3MUX = "DOA3",      DOA2MUX = "DOA2",
  parameter DOA1MUX = "DOA1",      DOA0MUX = "DOA0",      DIB17MUX = "DIB17",    DIB16MUX = "DIB16",
  parameter DIB15MUX = "DIB15",    DIB14MUX = "DIB14",    DIB13MUX = "DIB13",    DIB12MUX = "DIB12",
  parameter DIB11MUX = "DIB11",    DIB10MUX = "DIB10",    DIB9MUX = "DIB9",      DIB8MUX = "DIB8",
  parameter DIB7MUX = "DIB7",      DIB6MUX = "DIB6",      DIB5MUX = "DIB5",      DIB4MUX = "DIB4",
  parameter DIB3MUX = "DIB3",      DIB2MUX = "DIB2",      DIB1MUX = "DIB1",      DIB0MUX = "DIB0",
  parameter ADB13MUX = "ADB13",    ADB12MUX = "ADB12",    ADB11MUX = "ADB11",    ADB10MUX = "ADB10",
  parameter ADB9MUX = "ADB9",      ADB8MUX = "ADB8",      ADB7MUX = "ADB7",      ADB6MUX = "ADB6",
  parameter ADB5MUX = "ADB5",      ADB4MUX = "ADB4",      ADB3MUX = "ADB3",      ADB2MUX = "ADB2",
  parameter ADB1MUX = "ADB1",      ADB0MUX = "ADB0",      CEBMUX = "CEB",        OCEBMUX = "OCEB",
  parameter CLKBMUX = "CLKB",      WEBMUX = "WEB",        RSTBMUX = "RSTB",      CSB2MUX = "CSB2",
  parameter CSB1MUX = "CSB1",      CSB0MUX = "CSB0",      DOB17MUX = "DOB17",    DOB16MUX = "DOB16",
  parameter DOB15MUX = "DOB15",    DOB14MUX = "DOB14",    DOB13MUX = "DOB13",    DOB12MUX = "DOB12",
  parameter DOB11MUX = "DOB11",    DOB10MUX = "DOB10",    DOB9MUX = "DOB9",      DOB8MUX = "DOB8",
  parameter DOB7MUX = "DOB7",      DOB6MUX = "DOB6",      DOB5MUX = "DOB5",      DOB4MUX = "DOB4",
  parameter DOB3MUX = "DOB3",      DOB2MUX = "DOB2",      DOB1MUX = "DOB1",      DOB0MUX = "DOB0",
  parameter [319:0] INITVAL_00 = '0, INITVAL_01 = '0, INITVAL_02 = '0, INITVAL_03 = '0,
  parameter [319:0] INITVAL_04 = '0, INITVAL_05 = '0, INITVAL_06 = '0, INITVAL_07 = '0,
  parameter [319:0] INITVAL_08 = '0, INITVAL_09 = '0, INITVAL_0A = '0, INITVAL_0B = '0,
  parameter [319:0] INITVAL_0C = '0, INITVAL_0D = '0, INITVAL_0E = '0, INITVAL_0F = '0,
  parameter [319:0] INITVAL_10 = '0, INITVAL_11 = '0, INITVAL_12 = '0, INITVAL_13 = '0,
  parameter [319:0] INITVAL_14 = '0, INITVAL_15 = '0, INITVAL_16 = '0, INITVAL_17 = '0,
  parameter [319:0] INITVAL_18 = '0, INITVAL_19 = '0, INITVAL_1A = '0, INITVAL_1B = '0,
  parameter [319:0] INITVAL_1C = '0, INITVAL_1D = '0, INITVAL_1E = '0, INITVAL_1F = '0,
  parameter [319:0] INITVAL_20 = '0, INITVAL_21 = '0, INITVAL_22 = '0, INITVAL_23 = '0,
  parameter [319:0] INITVAL_24 = '0, INITVAL_25 = '0, INITVAL_26 = '0, INITVAL_27 = '0,
  parameter [319:0] INITVAL_28 = '0, INITVAL_29 = '0, INITVAL_2A = '0, INITVAL_2B = '0,
  parameter [319:0] INITVAL_2C = '0, INITVAL_2D = '0, INITVAL_2E = '0, INITVAL_2F = '0,
  parameter [319:0] INITVAL_30 = '0, INITVAL_31 = '0, INITVAL_32 = '0, INITVAL_33 = '0,
  parameter [319:0] INITVAL_34 = '0, INITVAL_35 = '0, INITVAL_36 = '0, INITVAL_37 = '0,
  parameter [319:0] INITVAL_38 = '0, INITVAL_39 = '0, INITVAL_3A = '0, INITVAL_3B = '0,
  parameter [319:0] INITVAL_3C = '0, INITVAL_3D = '0, INITVAL_3E = '0, INITVAL_3F = '0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ==========================================================================
  // Configuration
  // ==========================================================================
  // The array is 2,048 bytes of nine bits. Ports of 9 to 36 bits address
  // whole bytes, the narrower ones only the low eight bits of each. A 36-bit
  // width is the pseudo dual-port use that Yosys maps onto this cell, port A
  // writing DIB:DIA under the byte enables ADA3-ADA0 and port B reading into
  // DOB:DOA. Every pin multiplexer must pass its own pin, except that a
  // clock may be inverted.

  function automatic bit width_known(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  // chip select decode, "0b" and CS2 to CS0
  localparam logic [39:0] DECODE_A = CSDECODE_A;
  localparam logic [39:0] DECODE_B = CSDECODE_B;
  localparam logic [2:0]  SELECT_A = {DECODE_A[23:16] == "1", DECODE_A[15:8] == "1", DECODE_A[7:0] == "1"};
  localparam logic [2:0]  SELECT_B = {DECODE_B[23:16] == "1", DECODE_B[15:8] == "1", DECODE_B[7:0] == "1"};

  localparam PIN_MUXES = {
    DIA17MUX, DIA16MUX, DIA15MUX, DIA14MUX, DIA13MUX, DIA12MUX,
    DIA11MUX, DIA10MUX, DIA9MUX, DIA8MUX, DIA7MUX, DIA6MUX,
    DIA5MUX, DIA4MUX, DIA3MUX, DIA2MUX, DIA1MUX, DIA0MUX,
    ADA13MUX, ADA12MUX, ADA11MUX, ADA10MUX, ADA9MUX, ADA8MUX,
    ADA7MUX, ADA6MUX, ADA5MUX, ADA4MUX, ADA3MUX, ADA2MUX,
    ADA1MUX, ADA0MUX, CEAMUX, OCEAMUX, WEAMUX, RSTAMUX,
    CSA2MUX, CSA1MUX, CSA0MUX, DOA17MUX, DOA16MUX, DOA15MUX,
    DOA14MUX, DOA13MUX, DOA12MUX, DOA11MUX, DOA10MUX, DOA9MUX,
    DOA8MUX, DOA7MUX, DOA6MUX, DOA5MUX, DOA4MUX, DOA3MUX,
    DOA2MUX, DOA1MUX, DOA0MUX, DIB17MUX, DIB16MUX, DIB15MUX,
    DIB14MUX, DIB13MUX, DIB12MUX, DIB11MUX, DIB10MUX, DIB9MUX,
    DIB8MUX, DIB7MUX, DIB6MUX, DIB5MUX, DIB4MUX, DIB3MUX,
    DIB2MUX, DIB1MUX, DIB0MUX, ADB13MUX, ADB12MUX, ADB11MUX,
    ADB10MUX, ADB9MUX, ADB8MUX, ADB7MUX, ADB6MUX, ADB5MUX,
    ADB4MUX, ADB3MUX, ADB2MUX, ADB1MUX, ADB0MUX, CEBMUX,
    OCEBMUX, WEBMUX, RSTBMUX, CSB2MUX, CSB1MUX, CSB0MUX,
    DOB17MUX, DOB16MUX, DOB15MUX, DOB14MUX, DOB13MUX, DOB12MUX,
    DOB11MUX, DOB10MUX, DOB9MUX, DOB8MUX, DOB7MUX, DOB6MUX,
    DOB5MUX, DOB4MUX, DOB3MUX, DOB2MUX, DOB1MUX, DOB0MUX
  };
  localparam PIN_NAMES = {
    "DIA17", "DIA16", "DIA15", "DIA14", "DIA13", "DIA12",
    "DIA11", "DIA10", "DIA9", "DIA8", "DIA7", "DIA6",
    "DIA5", "DIA4", "DIA3", "DIA2", "DIA1", "DIA0",
    "ADA13", "ADA12", "ADA11", "ADA10", "ADA9", "ADA8",
    "ADA7", "ADA6", "ADA5", "ADA4", "ADA3", "ADA2",
    "ADA1", "ADA0", "CEA", "OCEA", "WEA", "RSTA",
    "CSA2", "CSA1", "CSA0", "DOA17", "DOA16", "DOA15",
    "DOA14", "DOA13", "DOA12", "DOA11", "DOA10", "DOA9",
    "DOA8", "DOA7", "DOA6", "DOA5", "DOA4", "DOA3",
    "DOA2", "DOA1", "DOA0", "DIB17", "DIB16", "DIB15",
    "DIB14", "DIB13", "DIB12", "DIB11", "DIB10", "DIB9",
    "DIB8", "DIB7", "DIB6", "DIB5", "DIB4", "DIB3",
    "DIB2", "DIB1", "DIB0", "ADB13", "ADB12", "ADB11",
    "ADB10", "ADB9", "ADB8", "ADB7", "ADB6", "ADB5",
    "ADB4", "ADB3", "ADB2", "ADB1", "ADB0", "CEB",
    "OCEB", "WEB", "RSTB", "CSB2", "CSB1", "CSB0",
    "DOB17", "DOB16", "DOB15", "DOB14", "DOB13", "DOB12",
    "DOB11", "DOB10", "DOB9", "DOB8", "DOB7", "DOB6",
    "DOB5", "DOB4", "DOB3", "DOB2", "DOB1", "DOB0"
  };

  initial begin
    if (DECODE_A[39:24] != "0b" || DECODE_B[39:24] != "0b")
      $fatal(1, "DP16KD %m: chip select decode %0s/%0s not understood", CSDECODE_A, CSDECODE_B);
    if (!width_known(DATA_WIDTH_A) || !width_known(DATA_WIDTH_B))
      $fatal(1, "DP16KD %m: width %0d/%0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_B == 36 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD %m: a 36-bit read needs a 36-bit write port");
    if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
      $fatal(1, "DP16KD %m: REGMODE %0s/%0s not modelled", REGMODE_A, REGMODE_B);
    if ((WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE") ||
        (WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE"))
      $fatal(1, "DP16KD %m: WRITEMODE %0s/%0s not modelled", WRITEMODE_A, WRITEMODE_B);
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV") ||
        PIN_MUXES != PIN_NAMES)
      $fatal(1, "DP16KD %m: a pin multiplexer other than a plain pin or an inverted clock");
  end

  // ==========================================================================
  // Array and initial content
  // ==========================================================================
  // INITVAL_nn holds sixteen 18-bit words, each in a 20-bit field.

  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  logic [8:0] memory [2048];

  initial
    for (int w = 0; w < 1024; w++) begin
      memory[2*w]     = INITVAL[20*w +: 9];
      memory[2*w + 1] = INITVAL[20*w + 9 +: 9];
    end

  // ==========================================================================
  // Port access
  // ==========================================================================

  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [35:0] word = '0;
    int          first;
    if (width >= 9) begin
      first = (address >> 3) & ~(width / 9 - 1);
      for (int b = 0; b < width / 9; b++)
        word[9*b +: 9] = memory[first + b];
    end else begin
      first = int'(address >> $clog2(width)) * width;
      for (int i = 0; i < width; i++)
        word[i] = memory[(first + i) / 8][(first + i) % 8];
    end
    return word;
  endfunction

  // Writes are nonblocking, so a read of the other port at the same edge
  // returns the old content.
  task automatic write_word(input int width, input logic [13:0] address, input logic [35:0] word);
    int first;
    if (width >= 9) begin
      first = (address >> 3) & ~(width / 9 - 1);
      for (int b = 0; b < width / 9; b++)
        if (width == 9 || address[b])
          memory[first + b] <= word[9*b +: 9];
    end else begin
      first = int'(address >> $clog2(width)) * width;
      for (int i = 0; i < width; i++)
        memory[(first + i) / 8][(first + i) % 8] <= word[i];
    end
  endtask

  // Address bits that select a word, and the byte enables of the wide ports
  function automatic bit address_unknown(input int width, input logic [13:0] address);
    return $isunknown(address >> (width >= 9 ? 3 : $clog2(width))) ||
           (width >= 18 && $isunknown(address[3:0] & (width == 18 ? 4'b0011 : 4'b1111)));
  endfunction

  // A write whose enable or address is unknown leaves unknown content where
  // it may have written, so that a four-state run sees the hazard.
  task automatic spoil(input int width, input logic [13:0] address);
    if ($isunknown(address >> (width >= 9 ? 3 : $clog2(width))))
      for (int b = 0; b < 2048; b++)
        memory[b] <= 'x;
    else
      write_word(width, address | (width >= 18 ? 14'b1111 : 14'b0), 'x);
  endtask

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                           DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                           ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                           ADB3, ADB2, ADB1, ADB0};
  wire        clock_a   = (CLKAMUX == "INV") ? !CLKA : CLKA;
  wire        clock_b   = (CLKBMUX == "INV") ? !CLKB : CLKB;
  wire        enable_a  = CEA && {CSA2, CSA1, CSA0} == SELECT_A;
  wire        enable_b  = CEB && {CSB2, CSB1, CSB0} == SELECT_B;
  wire [35:0] write_a   = DATA_WIDTH_A == 36 ? {data_in_b, data_in_a} : {18'd0, data_in_a};
  wire        reset_a   = RESETMODE == "ASYNC" && RSTA;
  wire        reset_b   = RESETMODE == "ASYNC" && RSTB;

  // The read latch of each port changes only when the port is enabled. In
  // OUTREG mode the output register takes the latch at every edge with OCE
  // high, so it keeps the last word read while CE is low. With the plusarg
  // +dp16kd_ce_gates_outreg it takes the latch only at an edge where CE is
  // high as well, the other reading of the device's enables, which is not
  // settled.
  logic [35:0] latch_a = '0, latch_b = '0;
  logic [35:0] output_a = '0, output_b = '0;
  bit          ce_gates_outreg = 1'b0;

  initial ce_gates_outreg = $test$plusargs("dp16kd_ce_gates_outreg");

  wire load_a = ce_gates_outreg ? OCEA & CEA : OCEA;
  wire load_b = ce_gates_outreg ? OCEB & CEB : OCEB;

  // ------------------------------------------------------------------ port A
  wire known_a = !address_unknown(DATA_WIDTH_A, address_a);

  always @(posedge clock_a or posedge reset_a)
    if (reset_a || RSTA) begin
      latch_a  <= '0;
      output_a <= '0;
    end else begin
      if (enable_a === 1'b1 && WEA === 1'b1 && known_a) begin
        write_word(DATA_WIDTH_A, address_a, write_a);
        if (WRITEMODE_A == "WRITETHROUGH")         latch_a <= write_a;
        else if (WRITEMODE_A == "READBEFOREWRITE") latch_a <= read_word(DATA_WIDTH_A, address_a);
      end else if (enable_a === 1'b1 && WEA === 1'b0 && known_a) begin
        if (DATA_WIDTH_A != 36) latch_a <= read_word(DATA_WIDTH_A, address_a);
      end else if (enable_a !== 1'b0) begin
        if (WEA !== 1'b0) spoil(DATA_WIDTH_A, address_a);
        latch_a <= 'x;
      end
      if (load_a === 1'b1)      output_a <= latch_a;
      else if (load_a !== 1'b0) output_a <= 'x;
    end

  // ------------------------------------------------------------------ port B
  // In the 36-bit mode port B only reads.
  wire known_b = !address_unknown(DATA_WIDTH_B, address_b);
  wire write_b = DATA_WIDTH_B == 36 ? 1'b0 : WEB;

  always @(posedge clock_b or posedge reset_b)
    if (reset_b || RSTB) begin
      latch_b  <= '0;
      output_b <= '0;
    end else begin
      if (enable_b === 1'b1 && write_b === 1'b1 && known_b) begin
        write_word(DATA_WIDTH_B, address_b, {18'd0, data_in_b});
        if (WRITEMODE_B == "WRITETHROUGH")         latch_b <= {18'd0, data_in_b};
        else if (WRITEMODE_B == "READBEFOREWRITE") latch_b <= read_word(DATA_WIDTH_B, address_b);
      end else if (enable_b === 1'b1 && write_b === 1'b0 && known_b) begin
        latch_b <= read_word(DATA_WIDTH_B, address_b);
      end else if (enable_b !== 1'b0) begin
        if (write_b !== 1'b0) spoil(DATA_WIDTH_B, address_b);
        latch_b <= 'x;
      end
      if (load_b === 1'b1)      output_b <= latch_b;
      else if (load_b !== 1'b0) output_b <= 'x;
    end

  // ------------------------------------------------------------------ outputs
  wire [35:0] port_a = REGMODE_A == "OUTREG" ? output_a : latch_a;
  wire [35:0] port_b = REGMODE_B == "OUTREG" ? output_b : latch_b;
  wire [17:0] data_out_a = DATA_WIDTH_B == 36 ? port_b[17:0] : port_a[17:0];
  wire [17:0] data_out_b = DATA_WIDTH_B == 36 ? port_b[35:18] : port_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

endmodule
