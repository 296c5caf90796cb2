// ============================================================================
// delayf.sv    Behavioural model of the DELAYF
// ============================================================================

`timescale 1ps / 1ps

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  localparam integer STEP_PS = 25;
  localparam integer TAP_MAX = 127;

  initial
    if (DEL_MODE != "USER_DEFINED")
      $warning("DELAYF %m: DEL_MODE %0s modelled as USER_DEFINED", DEL_MODE);

  // ==========================================================================
  // Tap
  // ==========================================================================
  // LOADN low loads DEL_VALUE. Each MOVE rising edge steps the tap by one,
  // down when DIRECTION is high and up when it is low, and stops at either
  // end of the range. DIRECTION must not change while MOVE is high.
  //
  // +delayf_reversed steps down when DIRECTION is low instead, for the
  // cases that run the input bring-up against the other direction.

  bit reversed;

  initial reversed = $test$plusargs("delayf_reversed");

  initial
    if (DEL_VALUE < 0 || DEL_VALUE > TAP_MAX)
      $error("DELAYF %m: DEL_VALUE %0d outside 0 to %0d", DEL_VALUE, TAP_MAX);

  integer tap = DEL_VALUE;
  logic   lower;

  assign lower = DIRECTION ^ reversed;

  always @(posedge MOVE or negedge LOADN)
    if (!LOADN)                       tap <= DEL_VALUE;
    else if (lower && tap > 0)        tap <= tap - 1;
    else if (!lower && tap < TAP_MAX) tap <= tap + 1;

  always @(DIRECTION)
    if (MOVE === 1'b1 && LOADN === 1'b1)
      $error("DELAYF %m: DIRECTION changed while MOVE is high");

  assign CFLAG = lower ? (tap == 0) : (tap == TAP_MAX);

  // ==========================================================================
  // Delay line
  // ==========================================================================
  // Every edge of A is queued with its due time and leaves in order. An
  // intra-assignment delay would do the same in Icarus, but Verilator holds
  // the process for the delay and drops the edges that arrive meanwhile,
  // which loses data once the delay exceeds a bit time (tap 72 at 560 Mb/s).

  longint pending_due   [$];
  logic   pending_level [$];
  event   edge_queued;

  initial Z = 1'b0;

  always @(A) begin
    pending_due.push_back($time + tap * STEP_PS);
    pending_level.push_back(A);
    -> edge_queued;
  end

  initial forever begin
    if (pending_due.size() == 0) @(edge_queued);
    if (pending_due[0] > $time) #(pending_due[0] - $time);
    Z <= pending_level.pop_front();
    void'(pending_due.pop_front());
  end

endmodule
