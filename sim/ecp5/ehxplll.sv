// ============================================================================
// ehxplll.sv    Behavioural model of the EHXPLLL
// ============================================================================

`timescale 1ps / 1ps

module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // ==========================================================================
  // Divider plan
  // ==========================================================================
  // The loop holds CLKI / CLKI_DIV equal to the feedback output / CLKFB_DIV,
  // so the VCO runs at CLKI x CLKFB_DIV x (feedback divider) / CLKI_DIV and
  // every output divides the VCO by its own divider.

  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  localparam bit EXTERNAL_FEEDBACK =
      (FEEDBK_PATH == "CLKOP")  || (FEEDBK_PATH == "CLKOS") ||
      (FEEDBK_PATH == "CLKOS2") || (FEEDBK_PATH == "CLKOS3");

  localparam real VCO_MIN_MHZ  = 400.0;
  localparam real VCO_MAX_MHZ  = 800.0;
  localparam real PFD_MIN_MHZ  = 3.125;
  localparam real LOCK_TIME    = 5.0e6;
  localparam real LOCK_CHECK   = 1.0e5;
  localparam real TOLERANCE    = 0.01;

  bit held;

  assign held = (PLLRST_ENA == "ENABLED" && RST === 1'b1) || (STDBY_ENABLE == "ENABLED" && STDBY === 1'b1);

  // ==========================================================================
  // Input period
  // ==========================================================================
  // The period is the mean since the input last became stable. Any cycle more
  // than one percent off restarts the mean, so a stopped or changed input
  // restarts the lock while a ppm offset of the reference is followed exactly.

  real    input_last_edge  = 0.0;
  real    input_first_edge = 0.0;
  real    input_period     = 0.0;
  real    input_cycle      = 0.0;
  integer input_cycles     = 0;
  bit     input_stable     = 1'b0;

  always @(posedge CLKI) begin
    input_cycle = $realtime - input_last_edge;
    if (input_last_edge > 0.0 && input_period > 0.0 &&
        input_cycle > input_period * (1.0 - TOLERANCE) && input_cycle < input_period * (1.0 + TOLERANCE)) begin
      input_cycles = input_cycles + 1;
      input_period = ($realtime - input_first_edge) / input_cycles;
      input_stable = 1'b1;
    end else begin
      if (input_last_edge > 0.0) input_period = input_cycle;
      input_first_edge = $realtime;
      input_cycles     = 0;
      input_stable     = 1'b0;
    end
    input_last_edge = $realtime;
  end

  // ==========================================================================
  // Feedback period
  // ==========================================================================

  real feedback_last_edge = 0.0;
  real feedback_period    = 0.0;

  always @(posedge CLKFB) begin
    if (feedback_last_edge > 0.0) feedback_period = $realtime - feedback_last_edge;
    feedback_last_edge = $realtime;
  end

  // ==========================================================================
  // VCO
  // ==========================================================================

  real vco_period = 0.0;

  always @(posedge CLKI)
    if (input_stable && !held)
      vco_period = input_period * CLKI_DIV / (1.0 * CLKFB_DIV * FEEDBACK_DIV);

  real pfd_mhz;
  real vco_mhz;

  initial begin
    wait (vco_period > 0.0);
    pfd_mhz = 1.0e6 / (input_period * CLKI_DIV);
    vco_mhz = 1.0e6 / vco_period;
    if (vco_mhz < VCO_MIN_MHZ || vco_mhz > VCO_MAX_MHZ)
      $error("EHXPLLL %m: VCO at %0.1f MHz, outside %0.0f to %0.0f MHz", vco_mhz, VCO_MIN_MHZ, VCO_MAX_MHZ);
    if (pfd_mhz < PFD_MIN_MHZ)
      $error("EHXPLLL %m: phase detector at %0.3f MHz, below %0.3f MHz", pfd_mhz, PFD_MIN_MHZ);
  end

  // ==========================================================================
  // Lock
  // ==========================================================================
  // LOCK is evaluated every 100 ns. It needs 5 us of stable input and, with an
  // external feedback path, CLKFB at CLKI x CLKI_DIV / CLKFB_DIV. It falls
  // within 100 ns of the input stopping for three periods.

  real expected_feedback;
  bit  feedback_good;

  initial begin
    LOCK = 1'b0;
    forever begin
      #(LOCK_CHECK);
      expected_feedback = input_period * CLKI_DIV / CLKFB_DIV;
      feedback_good     = !EXTERNAL_FEEDBACK ||
                          ($realtime - feedback_last_edge < 3.0 * expected_feedback &&
                           feedback_period > expected_feedback * (1.0 - TOLERANCE) &&
                           feedback_period < expected_feedback * (1.0 + TOLERANCE));
      LOCK = !held && input_stable && feedback_good &&
             $realtime - input_last_edge < 3.0 * input_period &&
             $realtime - input_first_edge >= LOCK_TIME;
    end
  end

  assign INTLOCK = LOCK;
  assign REFCLK  = CLKI;

  // ==========================================================================
  // Output dividers
  // ==========================================================================
  // The VCO keeps its last frequency when the input stops, as the real loop
  // roughly does. An output is offset by CPHASE VCO periods plus FPHASE
  // eighths from a common start. The dynamic enables and the dynamic phase
  // inputs are not modelled.

  function automatic integer divider(input integer k);
    case (k)
      0:       divider = CLKOP_DIV;
      1:       divider = CLKOS_DIV;
      2:       divider = CLKOS2_DIV;
      default: divider = CLKOS3_DIV;
    endcase
  endfunction

  function automatic real phase(input integer k);
    case (k)
      0:       phase = CLKOP_CPHASE  + CLKOP_FPHASE  / 8.0;
      1:       phase = CLKOS_CPHASE  + CLKOS_FPHASE  / 8.0;
      2:       phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      default: phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    endcase
  endfunction

  function automatic bit enabled(input integer k);
    case (k)
      0:       enabled = CLKOP_ENABLE  == "ENABLED";
      1:       enabled = CLKOS_ENABLE  == "ENABLED";
      2:       enabled = CLKOS2_ENABLE == "ENABLED";
      default: enabled = CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  wire [3:0] outputs;

  for (genvar k = 0; k < 4; k++) begin : g_output
    logic   clock = 1'b0;
    real    next_edge;
    longint edge_time;

    initial
      if (enabled(k)) begin
        wait (vco_period > 0.0);
        next_edge = $realtime + phase(k) * vco_period;

        forever begin
          next_edge = next_edge + 0.5 * vco_period * divider(k);
          edge_time = longint'(next_edge);
          if (edge_time > $time) #(edge_time - $time);
          if (held) begin
            clock = 1'b0;
            wait (!held);
            wait (vco_period > 0.0);
            next_edge = $realtime;
          end else begin
            clock = !clock;
          end
        end
      end

    assign outputs[k] = clock;
  end

  assign CLKOP    = outputs[0];
  assign CLKOS    = outputs[1];
  assign CLKOS2   = outputs[2];
  assign CLKOS3   = outputs[3];
  assign CLKINTFB =
      (FEEDBK_PATH == "INT_OS")  ? outputs[1] :
      (FEEDBK_PATH == "INT_OS2") ? outputs[2] :
      (FEEDBK_PATH == "INT_OS3") ? outputs[3] : outputs[0];

endmodule
