// ============================================================================
// bus_slice.sv    Register stage on a domain register bus
// ============================================================================

// Each direction gets one register, so a read or write takes two cycles more.
// The bridge waits for bus_done without a limit of its own, and the ctl side
// allows 64 ctl cycles, so the extra cycles cost nothing.

module bus_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        upstream_request,
  input  logic        upstream_write,
  input  logic [11:0] upstream_address,
  input  logic [31:0] upstream_write_data,
  output logic        upstream_done,
  output logic [31:0] upstream_read_data,
  output logic        upstream_error,

  output logic        downstream_request,
  output logic        downstream_write,
  output logic [11:0] downstream_address,
  output logic [31:0] downstream_write_data,
  input  logic        downstream_done,
  input  logic [31:0] downstream_read_data,
  input  logic        downstream_error
);

  always_ff @(posedge clk)
    if (rst) begin
      downstream_request <= 1'b0;
      upstream_done      <= 1'b0;
    end else begin
      downstream_request <= upstream_request;
      upstream_done      <= downstream_done;
    end

  always_ff @(posedge clk) begin
    downstream_write      <= upstream_write;
    downstream_address    <= upstream_address;
    downstream_write_data <= upstream_write_data;
    upstream_read_data    <= downstream_read_data;
    upstream_error        <= downstream_error;
  end

endmodule
