// ============================================================================
// bus_bridge_target.sv    Register bridge, destination side
// ============================================================================

// Flops without a reset take their configuration value from the declaration.
/* verilator lint_off PROCASSINIT */

module bus_bridge_target
  import splitter_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // crossing
  input  logic         request_toggle,
  input  bus_request_t request_payload,
  output logic         acknowledge_toggle,
  output logic [31:0]  response_data,
  output logic         response_error,

  // domain register bus
  output logic         bus_request,
  output logic         bus_write,
  output logic [11:0]  bus_address,
  output logic [31:0]  bus_write_data,
  input  logic         bus_done,
  input  logic [31:0]  bus_read_data,
  input  logic         bus_error
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    BUSY    = 2'd1,
    RESPOND = 2'd2
  } target_state_t;

  // ------------------------------------------------------------------ request edge
  // In reset and in the cycle after it, the last-seen level and the acknowledge
  // follow the synchronized request. A request that arrives then is dropped and
  // leaves the handshake settled, so the ctl side never waits on it for ever.

  logic          request_synced;
  logic          request_pulse;
  logic          rst_last    = 1'b1;
  logic          last_seen   = 1'b0;
  logic          acknowledge = 1'b0;
  logic          settling;
  logic          request_new;
  target_state_t state;

  sync_bit request_sync (.clk(clk), .d(request_toggle), .q(request_synced));

  assign settling           = rst || rst_last;
  assign request_new        = !settling && state == IDLE && request_synced != last_seen;
  assign acknowledge_toggle = acknowledge;

  always_ff @(posedge clk) begin
    rst_last <= rst;

    if (settling) begin
      last_seen   <= request_synced;
      acknowledge <= request_synced;
    end else begin
      if (request_new)
        last_seen <= request_synced;
      if (state == RESPOND)
        acknowledge <= last_seen;
    end
  end

  // ------------------------------------------------------------------ held payload

  always_ff @(posedge clk) begin
    if (request_new) begin
      bus_write      <= request_payload.write;
      bus_address    <= request_payload.address;
      bus_write_data <= request_payload.data;
    end

    if (state == BUSY && bus_done) begin
      response_data  <= bus_read_data;
      response_error <= bus_error;
    end
  end

  // ------------------------------------------------------------------ sequence

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      request_pulse <= 1'b0;
    end else begin
      request_pulse <= request_new;

      unique case (state)
        IDLE:    if (request_new) state <= BUSY;
        BUSY:    if (bus_done)    state <= RESPOND;
        RESPOND:                  state <= IDLE;
        default:                  state <= IDLE;
      endcase
    end
  end

  // A reset asserted after the request was taken would otherwise meet the
  // pulse in its first cycle, so the pulse is gated off.
  assign bus_request = request_pulse && !rst;

endmodule
