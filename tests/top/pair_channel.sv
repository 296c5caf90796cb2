// ============================================================================
// pair_channel.sv    Pair skew and edge jitter at the input pins
// ============================================================================

`timescale 1ps / 1ps

module pair_channel (
  input  logic [15:0] pins_in,
  output wire  [15:0] pins_out
);

  localparam real BIT_TIME = 1.0e6 / 560.0;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // +pair_skew_ps=S0,S1,...,S15 delays pair 4 x lane + pair by its figure.
  // +eye_width=E leaves the fraction E of each bit time free of edges: every
  // edge is moved later by a uniform random amount of up to (1 - E) bit
  // times, so a sample taken there sees either level. A pair that needs
  // neither is passed through unchanged.

  real    skew      [16];
  real    eye_width = 1.0;
  real    spread    = 0.0;
  integer seed      = 1;
  bit     shaped    = 1'b0;
  integer count;
  string  list;

  // Comma-separated integers, at most 16 of them
  function automatic integer parse_list(input string text, output real values [16]);
    integer number;
    integer digits;
    bit     negative;
    number   = 0;
    digits   = 0;
    negative = 1'b0;
    parse_list = 0;
    for (integer i = 0; i < 16; i++) values[i] = 0.0;
    for (integer i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        if (digits == 0 || parse_list == 16) return -1;
        values[parse_list] = negative ? -number : number;
        parse_list++;
        number   = 0;
        digits   = 0;
        negative = 1'b0;
      end else if (text[i] == "-" && digits == 0 && !negative) begin
        negative = 1'b1;
      end else if (text[i] >= "0" && text[i] <= "9") begin
        number = 10 * number + (text[i] - "0");
        digits++;
      end else begin
        return -1;
      end
    end
  endfunction

  initial begin
    for (integer i = 0; i < 16; i++) skew[i] = 0.0;
    if ($value$plusargs("pair_skew_ps=%s", list)) begin
      count = parse_list(list, skew);
      if (count != 16) $fatal(1, "pair_channel: +pair_skew_ps needs 16 comma-separated integers, got %s", list);
      for (integer i = 0; i < 16; i++)
        if (skew[i] < 0.0) $fatal(1, "pair_channel: pair %0d has a negative skew", i);
    end
    if (!$value$plusargs("eye_width=%f", eye_width)) eye_width = 1.0;
    if (eye_width < 0.0 || eye_width > 1.0) $fatal(1, "pair_channel: +eye_width %f outside 0 to 1", eye_width);
    if (!$value$plusargs("jitter_seed=%d", seed)) seed = 1;
    spread = (1.0 - eye_width) * BIT_TIME;
    shaped = spread > 0.0;
    for (integer i = 0; i < 16; i++)
      if (skew[i] != 0.0) shaped = 1'b1;
  end

  // ==========================================================================
  // Pairs
  // ==========================================================================
  // Edges are queued with their due times and leave in order, so a pair never
  // reorders its bits even when the spread is a whole bit time.

  logic [15:0] shaped_pins;

  assign pins_out = shaped ? shaped_pins : pins_in;

  for (genvar i = 0; i < 16; i++) begin : g_pair
    longint      due   [$];
    logic        level [$];
    event        queued;
    logic [31:0] state;
    logic        delayed = 1'b0;

    assign shaped_pins[i] = delayed;

    initial begin
      #1;
      state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0001_0001) ^ 32'(i + 1);
    end

    always @(pins_in[i])
      if (shaped) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        due.push_back($time + longint'(skew[i] + spread * real'(state) / 4294967296.0));
        level.push_back(pins_in[i]);
        -> queued;
      end

    initial forever begin
      if (due.size() == 0) @(queued);
      if (due[0] > $time) #(due[0] - $time);
      delayed <= level.pop_front();
      void'(due.pop_front());
    end
  end

  // ==========================================================================
  // Sampling margin
  // ==========================================================================
  // For a sample taken a given time after the nominal data edge at the pin,
  // modulo a bit time, the distance to the nearest edge that the pair can
  // place around it, negative when the sample can see either level.

  function automatic real margin(input integer pair, input real after_edge);
    real position;
    position = after_edge - skew[pair];
    position = position - BIT_TIME * $floor(position / BIT_TIME);
    return (position - spread < BIT_TIME - position) ? position - spread : BIT_TIME - position;
  endfunction

endmodule
