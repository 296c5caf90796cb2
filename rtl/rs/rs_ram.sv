// ============================================================================
// rs_ram.sv    Simple dual-port block RAM, registered read
// ============================================================================

module rs_ram #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    if (read_enable)
      read_data <= memory[read_address];
  end

  ram_check #(.ADDR_BITS($clog2(DEPTH)), .NAME("rs_ram")) collision (
    .clk           (clk),
    .write         (write_enable),
    .write_address (write_address),
    .read          (read_enable),
    .read_address  (read_address)
  );

endmodule
