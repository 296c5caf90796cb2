// ============================================================================
// clkdivf.sv    Behavioural model of the CLKDIVF
// ============================================================================

`timescale 1ps / 1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);

  initial begin
    CDIVX = 1'b0;
    if (DIV != "2.0") $fatal(1, "CLKDIVF %m: only DIV \"2.0\" is modelled");
  end

  // ==========================================================================
  // Divider
  // ==========================================================================
  // CDIVX rises on the first CLKI rising edge after RST falls. A rising edge
  // of ALIGNWD holds CDIVX for one CLKI cycle, which slips it by one edge
  // clock period.

  logic align_last = 1'b0;

  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX      <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (!(ALIGNWD && !align_last)) CDIVX <= !CDIVX;
    end

endmodule
