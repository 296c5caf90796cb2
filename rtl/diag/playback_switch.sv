// ============================================================================
// playback_switch.sv    Deframer source, rx FIFO or playback
// ============================================================================

module playback_switch (
  input  logic        clk,
  input  logic        rst,

  input  logic        playback_on,
  input  logic        playback_valid,
  input  logic [35:0] playback_entry,

  input  logic        fifo_valid,
  input  logic [35:0] fifo_data,

  output logic        source_valid,
  output logic [35:0] source_data
);

  // After playback the rx FIFO entries are dropped up to the first header
  // column 0, so the deframer changes source at a super-block header. The
  // FIFO itself is drained all the time by the deframer's read.
  logic rx_passing;

  always_ff @(posedge clk)
    if (rst || playback_on)
      rx_passing <= !playback_on;
    else if (fifo_valid && fifo_data[32])
      rx_passing <= 1'b1;

  assign source_valid = playback_on ? playback_valid
                                    : fifo_valid && (rx_passing || fifo_data[32]);
  assign source_data  = playback_on ? playback_entry : fifo_data;

endmodule
