// ============================================================================
// playback.sv    Playback memory, sequencer and header maker
// ============================================================================

module playback
  import splitter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] write_data,
  input  logic        control_write,
  input  logic        address_write,
  input  logic        data_write,
  input  logic        data_read,
  output logic [31:0] control,
  output logic [13:0] address,
  output logic [31:0] data,
  output logic [31:0] status,

  output logic        playing,
  output logic        entry_valid,
  output logic [35:0] entry [4],
  output logic        force_down
);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic       loop_mode;
  logic [3:0] last_field;
  logic [3:0] fill_field;
  logic [7:0] space_field;
  logic [2:0] force_hold;
  logic       switch_now;

  assign switch_now = control_write && write_data[0] != playing;
  assign control    = {8'd0, space_field, 4'd0, fill_field, last_field, 2'd0, loop_mode, playing};
  assign force_down = force_hold != '0;

  // Every change of ENABLE holds the link down for a few cycles, which is
  // enough for the link monitor to flush the deframers and decoders.
  always_ff @(posedge clk)
    if (rst) begin
      playing     <= 1'b0;
      loop_mode   <= 1'b0;
      last_field  <= '0;
      fill_field  <= '0;
      space_field <= 8'd40;
      force_hold  <= '0;
    end else begin
      if (control_write) begin
        playing     <= write_data[0];
        loop_mode   <= write_data[1];
        last_field  <= write_data[7:4];
        fill_field  <= write_data[11:8];
        space_field <= write_data[23:16];
      end

      if (switch_now)
        force_hold <= 3'd4;
      else if (force_hold != '0)
        force_hold <= force_hold - 3'd1;
    end

  // ==========================================================================
  // Host port
  // ==========================================================================

  logic [1:0]  read_lane;
  logic        read_pending [2];
  logic [31:0] host_word [4];

  always_ff @(posedge clk)
    if (rst)
      address <= '0;
    else if (address_write)
      address <= write_data[13:0];
    else if (data_write || data_read)
      address <= address + 14'd1;

  always_ff @(posedge clk) begin
    read_pending[0] <= data_read;
    read_pending[1] <= read_pending[0];
    if (data_read)
      read_lane <= address[13:12];
    if (read_pending[1])
      data <= host_word[read_lane];
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    PART_OFF,
    PART_START,
    PART_LEAD,
    PART_PASS,
    PART_SPACE,
    PART_IDLE
  } part_t;

  localparam int         START_WAIT  = 31;
  localparam logic [8:0] LEAD_BLOCKS = 9'd48;
  localparam logic [8:0] MIN_SPACING = 9'd40;

  part_t      part;
  logic [4:0] start_count;
  logic [8:0] part_count;
  logic [3:0] block;
  logic [3:0] pass_last;
  logic [3:0] pass_fill;
  logic [3:0] pace;
  logic       in_header;
  logic       header_second;
  logic [7:0] column;
  logic [1:0] block_in_sb;
  logic [7:0] sb_count;
  logic [7:0] passes_ended;
  logic       running;
  logic       advance;
  logic       block_done;
  logic [8:0] spacing;

  assign running    = part == PART_LEAD || part == PART_PASS || part == PART_SPACE || part == PART_IDLE;
  assign advance    = running && pace != 4'd14;
  assign block_done = advance && !in_header && column == 8'(RS_N - 1);
  assign spacing    = ({1'b0, space_field} < MIN_SPACING) ? MIN_SPACING : {1'b0, space_field};
  assign status     = {16'd0, passes_ended, 7'd0, playing};

  always_ff @(posedge clk)
    if (rst) begin
      part          <= PART_OFF;
      start_count   <= '0;
      part_count    <= '0;
      block         <= '0;
      pass_last     <= '0;
      pass_fill     <= '0;
      pace          <= '0;
      in_header     <= 1'b1;
      header_second <= 1'b0;
      column        <= '0;
      block_in_sb   <= '0;
      sb_count      <= '0;
      passes_ended  <= '0;
    end else if (switch_now) begin
      if (write_data[0]) part <= PART_START;
      else               part <= PART_OFF;
      start_count <= '0;
    end else begin
      // start after the flush
      if (part == PART_START) begin
        start_count <= start_count + 5'd1;
        if (start_count == 5'(START_WAIT)) begin
          part          <= PART_LEAD;
          part_count    <= LEAD_BLOCKS;
          pass_fill     <= fill_field;
          block         <= fill_field;
          pace          <= '0;
          in_header     <= 1'b1;
          header_second <= 1'b0;
          column        <= '0;
          block_in_sb   <= '0;
          sb_count      <= '0;
        end
      end

      // pace, 14 entries in 15 cycles
      if (running)
        pace <= (pace == 4'd14) ? '0 : pace + 4'd1;

      // super-block position
      if (advance) begin
        if (in_header) begin
          header_second <= !header_second;
          if (header_second)
            in_header <= 1'b0;
        end else if (column == 8'(RS_N - 1)) begin
          column      <= '0;
          block_in_sb <= block_in_sb + 2'd1;
          if (block_in_sb == 2'(BLOCKS_PER_SB - 1)) begin
            in_header <= 1'b1;
            sb_count  <= sb_count + 8'd1;
          end
        end else begin
          column <= column + 8'd1;
        end
      end

      // block order
      if (block_done)
        case (part)
          PART_LEAD, PART_SPACE:
            if (part_count != 9'd1)
              part_count <= part_count - 9'd1;
            else if (part == PART_LEAD || loop_mode) begin
              part      <= PART_PASS;
              block     <= '0;
              pass_last <= last_field;
            end else
              part <= PART_IDLE;

          PART_PASS:
            if (block != pass_last)
              block <= block + 4'd1;
            else begin
              part         <= PART_SPACE;
              part_count   <= spacing;
              pass_fill    <= fill_field;
              block        <= fill_field;
              passes_ended <= passes_ended + 8'd1;
            end

          PART_IDLE:
            if (loop_mode) begin
              part      <= PART_PASS;
              block     <= '0;
              pass_last <= last_field;
            end else
              block <= pass_fill;

          default: ;
        endcase
    end

  // ==========================================================================
  // Memory, one bank per lane and 4 bits
  // ==========================================================================

  // Every EBR stays in 4096 x 4 mode, so the lane word needs no multiplexer
  // behind the RAMs. Port A is the host's, port B the sequencer's.
  localparam int BANKS     = 8;
  localparam int BANK_BITS = 32 / BANKS;

  logic [11:0] play_address;
  logic        play_read;
  logic [31:0] forward_word;
  logic        stage_valid   [2];
  logic        stage_header  [2];
  logic        stage_second  [2];
  logic [7:0]  stage_count   [2];

  // The play port reads a column once, in the cycle of its advance.
  assign play_address = {block, column};
  assign play_read    = advance && !in_header;

  // The memory output is registered in the fabric before the header
  // multiplexer, so the EBR output path ends at a flip-flop beside it.
  always_ff @(posedge clk)
    if (rst || switch_now) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[0] <= advance;
      stage_valid[1] <= stage_valid[0];
    end

  always_ff @(posedge clk) begin
    stage_header[0] <= in_header && !header_second;
    stage_second[0] <= in_header && header_second;
    stage_count[0]  <= sb_count;
    stage_header[1] <= stage_header[0];
    stage_second[1] <= stage_second[0];
    stage_count[1]  <= stage_count[0];
  end

  always_ff @(posedge clk)
    if (data_write)
      forward_word <= write_data;

  function automatic logic [15:0] header_crc(input logic [15:0] value);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 15; i >= 0; i--)
      crc = (crc[15] ^ value[i]) ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    return crc;
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        lane_write;
    logic        play_hit;
    logic        lane_read;
    logic        forwarded;
    logic [31:0] play_word;
    logic [31:0] held_word;
    logic [31:0] read_word;
    logic [31:0] read_held;
    logic [35:0] lane_entry;
    logic [15:0] check;

    // A host write to the column being read is forwarded instead of read,
    // because an EBR gives an undefined word when its other port writes the
    // address it reads. The pass then sends the new column. The read enable
    // also shows the mapper that the ports never meet, so each bank stays
    // one DP16KD without a collision waiver.
    assign lane_write = data_write && address[13:12] == 2'(l);
    assign play_hit   = play_read && lane_write && address[11:0] == play_address;
    assign lane_read  = play_read && !play_hit;

    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic [BANK_BITS-1:0] columns [4096];

      always_ff @(posedge clk)
        if (data_write && address[13:12] == 2'(l))
          columns[address[11:0]] <= write_data[b*BANK_BITS +: BANK_BITS];
        else if (data_read)
          read_word[b*BANK_BITS +: BANK_BITS] <= columns[address[11:0]];

      always_ff @(posedge clk)
        if (lane_read)
          play_word[b*BANK_BITS +: BANK_BITS] <= columns[play_address];

      ram_check #(.ADDR_BITS(12), .NAME("playback")) collision (
        .clk           (clk),
        .write         (lane_write),
        .write_address (address[11:0]),
        .read          (lane_read),
        .read_address  (play_address)
      );
    end

    assign check = header_crc({8'(l), stage_count[1]});

    always_ff @(posedge clk) begin
      forwarded <= play_hit;
      read_held <= read_word;
      held_word <= forwarded ? forward_word : play_word;
      if (stage_header[1])
        lane_entry <= {3'b001, 1'b1, SYNC_PATTERN};
      else if (stage_second[1])
        lane_entry <= {3'b001, 1'b0, check[7:0], check[15:8], stage_count[1], 8'(l)};
      else
        lane_entry <= {3'b001, 1'b0, held_word};
    end

    assign host_word[l] = read_held;
    assign entry[l]     = lane_entry;
  end

  always_ff @(posedge clk)
    entry_valid <= playing && stage_valid[1];

endmodule
