// ============================================================================
// bus_bridge.sv    Register bridge, ctl side
// ============================================================================

// Flops without a reset take their configuration value from the declaration.
/* verilator lint_off PROCASSINIT */

module bus_bridge
  import splitter_pkg::*;
  import host_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 64
) (
  input  logic         clk,
  input  logic         rst,

  // access from the register bus, held until done
  input  logic         start,
  input  bus_request_t command,
  input  logic         unavailable,
  output logic         done,
  output bus_status_t  status,
  output logic [31:0]  read_data,

  // crossing
  output logic         request_toggle,
  output bus_request_t request_payload,
  input  logic         acknowledge_toggle,
  input  logic [31:0]  response_data,
  input  logic         response_error
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    SETTLE = 2'd1,
    SEND   = 2'd2,
    WAIT   = 2'd3
  } bridge_state_t;

  // ------------------------------------------------------------------ handshake
  // The request level and payload are set at configuration only. A ctl reset
  // in mid-access leaves them as they are, and the next access waits in SETTLE
  // until the destination has answered or dropped the old request.

  logic         acknowledge_synced;
  logic         request_level = 1'b0;
  bus_request_t payload;
  logic         settled;

  sync_bit acknowledge_sync (.clk(clk), .d(acknowledge_toggle), .q(acknowledge_synced));

  assign settled         = (acknowledge_synced == request_level);
  assign request_toggle  = request_level;
  assign request_payload = payload;

  // ------------------------------------------------------------------ sequence

  bridge_state_t state;
  logic [5:0]    timer;
  logic          cancelled;
  logic          expired;

  assign expired = (timer == 6'(TIMEOUT_CYCLES - 2));

  always_ff @(posedge clk) begin
    if (state == SETTLE && !unavailable && settled)
      payload <= command;

    if (state == SEND)
      request_level <= !request_level;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      timer     <= '0;
      cancelled <= 1'b0;
      done      <= 1'b0;
      status    <= BUS_DONE;
      read_data <= '0;
    end else begin
      done  <= 1'b0;
      timer <= timer + 6'd1;

      unique case (state)
        IDLE: begin
          timer     <= '0;
          cancelled <= 1'b0;
          if (start) begin
            if (unavailable) begin
              done      <= 1'b1;
              status    <= BUS_REFUSED;
              read_data <= '0;
            end else begin
              state <= SETTLE;
            end
          end
        end

        SETTLE:
          if (unavailable) begin
            state     <= IDLE;
            done      <= 1'b1;
            status    <= BUS_REFUSED;
            read_data <= '0;
          end else if (settled) begin
            state <= SEND;
          end else if (expired) begin
            state     <= IDLE;
            done      <= 1'b1;
            status    <= BUS_TIMEOUT;
            read_data <= '0;
          end

        SEND:
          state <= WAIT;

        // A reset of the destination cancels the access, because its
        // acknowledge then follows the request without an answer.
        WAIT: begin
          if (unavailable)
            cancelled <= 1'b1;

          if (settled && !cancelled && !unavailable) begin
            state     <= IDLE;
            done      <= 1'b1;
            status    <= BUS_DONE;
            read_data <= response_data;
            if (response_error) begin
              status    <= BUS_NO_REGISTER;
              read_data <= '0;
            end
          end else if (expired) begin
            state     <= IDLE;
            done      <= 1'b1;
            status    <= BUS_TIMEOUT;
            read_data <= '0;
          end
        end
      endcase
    end
  end

endmodule
