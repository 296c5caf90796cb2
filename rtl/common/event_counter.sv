// ============================================================================
// event_counter.sv    Saturating event counter with a write-to-clear
// ============================================================================

// Clear and increment are registered before use, so the address decode and
// the event logic stay out of the counter's own paths. The stop at all ones
// is a registered flag, kept exact by setting it when an increment reaches
// the top value. A clear in the cycle of an increment leaves the count at 1.
// The domain reset is registered here too, because its net reaches every
// counter of a register block.

module event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,
  input  logic             increment,
  output logic [WIDTH-1:0] count
);

  localparam logic [WIDTH-1:0] TOP = '1;

  logic reset_hold, clear_hold, increment_hold, at_top, below_top_by_one;

  always_ff @(posedge clk)
    reset_hold <= rst;

  always_ff @(posedge clk)
    if (rst) begin
      clear_hold     <= 1'b0;
      increment_hold <= 1'b0;
    end else begin
      clear_hold     <= clear;
      increment_hold <= increment;
    end

  assign below_top_by_one = count == TOP - 1'b1;

  always_ff @(posedge clk)
    if (reset_hold) begin
      count  <= '0;
      at_top <= 1'b0;
    end else if (clear_hold) begin
      count  <= WIDTH'(increment_hold);
      at_top <= 1'b0;
    end else if (increment_hold && !at_top) begin
      count  <= count + 1'b1;
      at_top <= below_top_by_one;
    end

endmodule
