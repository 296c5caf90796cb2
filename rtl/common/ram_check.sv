// ============================================================================
// ram_check.sv    Same-cycle read and write check of one block RAM
// ============================================================================

module ram_check #(
  parameter int    ADDR_BITS = 9,
  parameter string NAME      = "ram"
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 clk,
  input  logic                 write,
  input  logic [ADDR_BITS-1:0] write_address,
  input  logic                 read,
  input  logic [ADDR_BITS-1:0] read_address
  /* verilator lint_on UNUSEDSIGNAL */
);

`ifndef SYNTHESIS
  // Kept out of line coverage, because its line only runs on a fault
  /* verilator coverage_off */
  always @(posedge clk)
    if (write === 1'b1 && read === 1'b1 && write_address === read_address)
      $error("ram_check %s (%m): read and write of address %0d in one cycle", NAME, write_address);
  /* verilator coverage_on */
`endif

endmodule
