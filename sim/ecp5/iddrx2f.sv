// ============================================================================
// iddrx2f.sv    Behavioural model of the IDDRX2F
// ============================================================================

`timescale 1ps / 1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);

  // ==========================================================================
  // Capture
  // ==========================================================================
  // D is sampled on both ECLK edges. SCLK rises together with every other
  // ECLK rising edge. At the ECLK rising edge where SCLK is still low, that
  // is the one where SCLK is about to rise, the four bits sampled on the four
  // ECLK edges before it are latched as one group. SCLK then presents the
  // group on Q0 to Q3 with Q0 the earliest in time, so for an SCLK rising
  // edge at t and an ECLK period T the outputs hold D at t-2T, t-1.5T, t-T
  // and t-0.5T and are used by SCLK logic at t+2T.
  //
  // +iddrx2f_reversed latches the group the other way round, so Q3 holds
  // the earliest bit, for the cases that exercise INPUT_ORDER.

  bit reversed;

  initial reversed = $test$plusargs("iddrx2f_reversed");

  logic       rise_early = 1'b0;
  logic       fall_early = 1'b0;
  logic       rise_late  = 1'b0;
  logic       fall_late  = 1'b0;
  logic [3:0] group      = '0;

  always @(posedge ECLK or posedge RST)
    if (RST) begin
      rise_early <= 1'b0;
      rise_late  <= 1'b0;
      group      <= '0;
    end else begin
      if (!SCLK)
        group <= reversed ? {rise_early, fall_early, rise_late, fall_late}
                          : {fall_late, rise_late, fall_early, rise_early};
      rise_early <= rise_late;
      rise_late  <= D;
    end

  always @(negedge ECLK or posedge RST)
    if (RST) begin
      fall_early <= 1'b0;
      fall_late  <= 1'b0;
    end else begin
      fall_early <= fall_late;
      fall_late  <= D;
    end

  // ==========================================================================
  // Output
  // ==========================================================================

  initial {Q3, Q2, Q1, Q0} = '0;

  always @(posedge SCLK or posedge RST)
    if (RST) {Q3, Q2, Q1, Q0} <= '0;
    else     {Q3, Q2, Q1, Q0} <= group;

  always @(posedge ALIGNWD)
    if (!RST) $error("IDDRX2F %m: ALIGNWD is not modelled");

endmodule
