// ============================================================================
// eclksyncb.sv    Behavioural model of the ECLKSYNCB
// ============================================================================

`timescale 1ps / 1ps

module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  // STOP is taken while ECLKI is low, so the gated clock never glitches
  logic stopped = 1'b0;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & !stopped;

endmodule
