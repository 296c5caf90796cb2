// ============================================================================
// gate_top.sv    Synthesized netlist under the top-level name
// ============================================================================

`timescale 1ps / 1ps

module splitter_top (
  input  logic        fclk_p,
  input  logic [15:0] lane_p,
  output logic [7:0]  out0_d_p,
  output logic        out0_clk_p,
  output logic [7:0]  out1_d_p,
  output logic        out1_clk_p,
  input  logic        ref_clk,
  input  logic        board_rst_n,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output tri          spi_miso,
  output logic        host_irq_n,
  output logic        link_up,
  output logic        blank_active,
  output logic        picture_sync
);

  splitter_netlist netlist (.*);

  // ==========================================================================
  // Forced ctl reset
  // ==========================================================================
  // The testbench forces the input of the ctl reset synchronizer by its RTL
  // name. Synthesis merges that net with the dec reset source of the
  // supervisor, so forcing it would reset more than the RTL run does. The
  // run stops instead of going on with a different reset.

  gate_reset_hook ctl_reset ();

  wire ctl_rst = 1'b0;

  always @(posedge ctl_reset.rst_in)
    $fatal(1, "a forced ctl reset has no gate-level equivalent");

endmodule

module gate_reset_hook;
  wire rst_in = 1'b0;
endmodule
