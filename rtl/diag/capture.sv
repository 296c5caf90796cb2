// ============================================================================
// capture.sv    Decoder input rings, trigger and readback
// ============================================================================

module capture
  import splitter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_valid       [4],
  input  logic [31:0] frame_column      [4],
  input  logic        frame_block_start [4],
  input  logic [9:0]  frame_tag         [4],

  input  logic [3:0]  dec_hit,
  input  logic [9:0]  dec_tag           [4],
  input  logic [3:0]  dec_uncorrectable [4],
  input  logic [3:0]  current_slices,

  // Only the fields of CAPTURE_CONTROL and CAPTURE_ADDRESS are taken.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        control_write,
  input  logic        address_write,
  input  logic        data_read,
  output logic [31:0] control,
  output logic [12:0] address,
  output logic [31:0] data,
  output logic [31:0] trigger_record,
  output logic [11:0] kept [4]
);

  // ==========================================================================
  // Control and trigger
  // ==========================================================================

  logic        armed;
  logic        triggered;
  logic        on_uncorrectable;
  logic [10:0] post;
  logic        stopped [4];
  logic        done;
  logic        arm_now;
  logic        trigger_now;
  logic        trigger;
  logic        arm_pulse;
  logic        trigger_pulse;
  logic [1:0]  first_lane;
  logic        hardware;

  assign arm_now     = control_write && write_data[0];
  assign trigger_now = control_write && write_data[3];

  always_comb begin
    first_lane = 2'd0;
    for (int l = LANES - 1; l >= 0; l--)
      if (dec_hit[l]) first_lane = 2'(l);
  end

  // An arm in the cycle of a trigger wins, and the trigger is not taken.
  assign done     = stopped[0] && stopped[1] && stopped[2] && stopped[3];
  assign hardware = on_uncorrectable && dec_hit != 4'd0;
  assign trigger  = armed && !arm_now && (hardware || trigger_now);
  assign control  = {5'd0, post, 11'd0, done, 1'b0, on_uncorrectable, triggered, armed};

  // The rings act on arm and trigger one cycle later, on column data delayed
  // by one cycle more, so every ring sees them on the same column.
  always_ff @(posedge clk)
    if (rst) begin
      arm_pulse     <= 1'b0;
      trigger_pulse <= 1'b0;
    end else begin
      arm_pulse     <= arm_now;
      trigger_pulse <= trigger;
    end

  always_ff @(posedge clk)
    if (rst) begin
      armed            <= 1'b0;
      triggered        <= 1'b0;
      on_uncorrectable <= 1'b1;
      post             <= 11'd512;
      trigger_record   <= '0;
    end else begin
      if (control_write) begin
        on_uncorrectable <= write_data[2];
        post             <= write_data[26:16];
      end

      if (arm_now) begin
        armed          <= 1'b1;
        triggered      <= 1'b0;
        trigger_record <= '0;
      end else if (trigger) begin
        armed     <= 1'b0;
        triggered <= 1'b1;
        if (hardware)
          trigger_record <= {7'd0, current_slices, trigger_now, dec_hit,
                             dec_uncorrectable[first_lane], first_lane, dec_tag[first_lane]};
        else
          trigger_record <= {7'd0, current_slices, 1'b1, 20'd0};
      end
    end

  // ==========================================================================
  // Rings
  // ==========================================================================

  // A ring counts its own entries after the trigger, the one written in the
  // trigger cycle included, and stops after the POST-th.
  localparam int BANKS     = 4;
  localparam int BANK_BITS = 9;

  logic [10:0] write_pointer [4];
  logic [10:0] read_pointer;
  logic [1:0]  read_lane;
  logic [10:0] read_entry;
  logic        read_pending [2];
  logic        tag_phase;
  logic [35:0] ring_word [4];
  logic [3:0]  held_tag;

  assign read_lane  = address[12:11];
  assign read_entry = address[10:0];

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic        column_valid [2];
    logic [35:0] column_entry [2];
    logic [10:0] pointer;
    logic [11:0] count;
    logic        stopping;
    logic        halted;
    logic [10:0] remaining;
    logic [10:0] remaining_now;
    logic        stopping_now;
    logic        write;
    logic [35:0] read_word;
    logic [35:0] read_held;

    always_ff @(posedge clk) begin
      column_valid[0] <= frame_valid[l] && !rst;
      column_valid[1] <= column_valid[0] && !rst;
      column_entry[0] <= {frame_tag[l][0], frame_tag[l][9:8], frame_block_start[l], frame_column[l]};
      column_entry[1] <= column_entry[0];
    end

    assign remaining_now = trigger_pulse ? post : remaining;
    assign stopping_now  = trigger_pulse || stopping;
    assign write         = column_valid[1] &&
                           (arm_pulse || (!halted && !(stopping_now && remaining_now == '0)));

    always_ff @(posedge clk)
      if (rst) begin
        pointer   <= '0;
        count     <= '0;
        stopping  <= 1'b0;
        halted    <= 1'b0;
        remaining <= '0;
      end else begin
        if (write)
          pointer <= pointer + 11'd1;

        if (arm_pulse) begin
          stopping <= 1'b0;
          halted   <= 1'b0;
          count    <= 12'(write);
        end else begin
          if (write && !count[11])
            count <= count + 12'd1;
          if (stopping_now) begin
            stopping  <= 1'b1;
            remaining <= remaining_now - 11'(write);
            if (remaining_now == '0 || (write && remaining_now == 11'd1))
              halted <= 1'b1;
          end
        end
      end

    assign write_pointer[l] = pointer;
    assign kept[l]          = count;
    assign stopped[l]       = halted;

    always_ff @(posedge clk)
      read_held <= read_word;

    assign ring_word[l] = read_held;

    for (genvar b = 0; b < BANKS; b++) begin : bank
      logic [BANK_BITS-1:0] entries [2048];

      always_ff @(posedge clk)
        if (write)
          entries[pointer] <= column_entry[1][b*BANK_BITS +: BANK_BITS];

      always_ff @(posedge clk)
        if (data_read && !tag_phase)
          read_word[b*BANK_BITS +: BANK_BITS] <= entries[read_pointer];
    end
  end

  // ==========================================================================
  // Readback
  // ==========================================================================

  // Entry 0 is the oldest kept, at the write pointer of the lane, which no
  // longer moves once the lane has stopped.
  always_ff @(posedge clk)
    read_pointer <= write_pointer[read_lane] + read_entry;

  always_ff @(posedge clk)
    if (rst) begin
      address      <= '0;
      tag_phase       <= 1'b0;
      read_pending[0] <= 1'b0;
      read_pending[1] <= 1'b0;
      data            <= '0;
      held_tag        <= '0;
    end else begin
      read_pending[0] <= data_read && !tag_phase;
      read_pending[1] <= read_pending[0];

      if (address_write) begin
        address   <= write_data[12:0];
        tag_phase <= 1'b0;
      end else if (data_read) begin
        tag_phase <= !tag_phase;
        if (tag_phase) begin
          data    <= {3'd0, address, 12'd0, held_tag};
          address <= address + 13'd1;
        end
      end

      if (read_pending[1]) begin
        data     <= ring_word[read_lane][31:0];
        held_tag <= ring_word[read_lane][35:32];
      end
    end

endmodule
