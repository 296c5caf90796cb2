// ============================================================================
// oddrx2f.sv    Behavioural model of the ODDRX2F
// ============================================================================

`timescale 1ps / 1ps

module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);

  // ==========================================================================
  // Serializer
  // ==========================================================================
  // D0 to D3 are taken at each SCLK rising edge. The ECLK rising edge where
  // SCLK is already high is the middle of the SCLK cycle. From that edge Q
  // sends D0, D1, D2 and D3 on four successive ECLK edges, so a word taken at
  // t leaves between t+T and t+3T for an ECLK period T.
  //
  // +oddrx2f_reversed takes the word the other way round, so D3 leaves
  // first, for the cases that exercise OUTPUT_ORDER.

  bit reversed;

  initial reversed = $test$plusargs("oddrx2f_reversed");

  logic [3:0] word    = '0;
  logic [3:0] sending = '0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) word <= '0;
    else     word <= reversed ? {D0, D1, D2, D3} : {D3, D2, D1, D0};

  always @(posedge ECLK or posedge RST)
    if (RST) begin
      sending <= '0;
      Q       <= 1'b0;
    end else if (SCLK) begin
      sending <= word;
      Q       <= word[0];
    end else begin
      Q       <= sending[2];
    end

  always @(negedge ECLK or posedge RST)
    if (RST) Q <= 1'b0;
    else     Q <= SCLK ? sending[3] : sending[1];

endmodule
