// ============================================================================
// timing_gen.sv    Panel line and picture timing for both outputs
// ============================================================================

module timing_gen
  import splitter_pkg::*;
#(
  // Arrival-to-start delay in tx cycles. It must be calibrated against the
  // receive and decode latency so that the pin-to-pin trail is TRAIL_CYCLES.
  parameter int TRAIL_OFFSET = TRAIL_CYCLES - 1600,
  parameter int MIN_PERIOD   = 64
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         event_empty,
  output logic         event_read,
  input  logic         event_valid,
  input  logic [24:0]  event_data,

  output logic [4:0]   desc_read_slot,
  input  descriptor_t  desc_read_data [2],
  output logic [2:0]   tag_read_index,
  input  ring_tag_t    tag_read_data [2],

  input  logic [15:0]  default_period,
  input  logic [11:0]  default_lines,

  output logic         line_start,
  output logic         line_send,
  output logic [13:0]  line_lc,
  output logic [11:0]  line_ln,
  output logic         line_ps,
  output logic [7:0]   line_pic,
  output descriptor_t  line_desc [2],
  output logic         line_freewheel,
  output logic         picture_sync,
  output logic         blank_active,

  output logic [15:0]  measured_period,
  output logic [11:0]  measured_lines
);

  localparam int PENDING_DEPTH = 32;
  localparam int GRACE_CYCLES  = 16;

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  logic [15:0] now;

  always_ff @(posedge clk)
    if (rst) now <= '0;
    else     now <= now + 1'b1;

  // ==========================================================================
  // Event intake
  // ==========================================================================

  logic        read_issued;
  logic        intake_valid;
  logic [15:0] intake_stamp;
  logic [8:0]  intake_column_delay;
  logic        intake_ps;
  logic [13:0] intake_lc;
  logic [5:0]  pending_count;

  assign event_read = !rst && !event_empty && !read_issued && !intake_valid &&
                      pending_count < 6'(PENDING_DEPTH);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued  <= 1'b0;
      intake_valid <= 1'b0;
    end else begin
      read_issued  <= event_read;
      intake_valid <= event_valid;
    end

    // arrival stamp, header gap allowance for blocks 0 and 1
    if (event_valid) begin
      intake_stamp        <= now + 16'(TRAIL_OFFSET) + (event_data[24:23] < 2'd2 ? 16'd4 : 16'd0);
      intake_column_delay <= {event_data[22:15], 1'b0};
      intake_ps           <= event_data[14];
      intake_lc           <= event_data[13:0];
    end
  end

  // ==========================================================================
  // Pending events
  // ==========================================================================

  typedef struct packed {
    logic [15:0] due;
    logic        ps;
    logic [13:0] lc;
  } pending_t;

  pending_t    pending [PENDING_DEPTH];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer;
  pending_t    head;
  logic        head_valid;
  logic        head_load;
  logic        head_pop;

  always_ff @(posedge clk)
    if (intake_valid)
      pending[write_pointer] <= '{due: intake_stamp + {7'b0, intake_column_delay},
                                  ps:  intake_ps,
                                  lc:  intake_lc};

  assign head_load = !head_valid && pending_count != '0;

  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      pending_count <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (intake_valid)
        write_pointer <= write_pointer + 1'b1;

      if (head_load) begin
        head         <= pending[read_pointer];
        head_valid   <= 1'b1;
        read_pointer <= read_pointer + 1'b1;
      end else if (head_pop) begin
        head_valid <= 1'b0;
      end

      pending_count <= pending_count + 6'(intake_valid) - 6'(head_load);
    end

  // ==========================================================================
  // Line start
  // ==========================================================================

  logic [15:0] head_wait;
  logic        head_due_now;
  logic        head_near;
  logic [15:0] since_start;
  logic [15:0] period_used;
  logic [4:0]  grace;
  logic        expected;
  logic        busy;
  logic        start_event;
  logic        start_freewheel;
  logic [13:0] lc_last;

  assign head_wait    = head.due - now;
  assign head_due_now = head_valid && (head_wait[15] || head_wait == '0);
  assign head_near    = head_valid && (head_wait[15] || head_wait <= 16'(GRACE_CYCLES));
  assign expected     = since_start >= period_used;

  // A freewheeled line waits up to GRACE_CYCLES past its expected time for
  // an event that is due by then, so source jitter never adds a short line.
  assign start_event     = !busy && head_due_now;
  assign start_freewheel = !busy && !head_due_now && expected && !(head_near && grace != '0);
  assign head_pop        = start_event;

  always_ff @(posedge clk)
    if (rst) begin
      since_start <= '0;
      grace       <= 5'(GRACE_CYCLES);
      lc_last     <= '0;
    end else if (start_event || start_freewheel) begin
      since_start <= 16'd1;
      grace       <= 5'(GRACE_CYCLES);
      lc_last     <= start_event ? head.lc : lc_last + 1'b1;
    end else begin
      if (since_start != '1)
        since_start <= since_start + 1'b1;
      if (!busy && expected && head_near && grace != '0)
        grace <= grace - 1'b1;
    end

  // ==========================================================================
  // Line decision
  // ==========================================================================
  // Stage 0 addresses the descriptors, stage 1 the ring tags, stage 2
  // decides. The decision is a fixed four cycles after the start, which the
  // trail offset absorbs.

  logic        stage_valid [3];
  logic        stage_event [3];
  logic        stage_ps    [3];
  logic [13:0] stage_lc    [3];
  descriptor_t stage_desc  [2][1:2];
  ring_tag_t   stage_tag   [2];
  logic        lc_match;
  logic        ready;
  logic        pic_match;
  logic        first_line_ok;
  logic        next_line_ok;

  assign busy           = stage_valid[0] || stage_valid[1] || stage_valid[2];
  assign tag_read_index = stage_desc[0][1].pic[2:0];

  logic [11:0] ln_next;
  logic        wrap_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++)
        stage_valid[s] <= 1'b0;
      desc_read_slot <= '0;
    end else begin
      stage_valid[0] <= start_event || start_freewheel;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      if (start_event || start_freewheel)
        desc_read_slot <= start_event ? head.lc[4:0] : 5'(lc_last + 1'b1);
    end

    // stage 0
    if (start_event || start_freewheel) begin
      stage_event[0] <= start_event;
      stage_ps[0]    <= start_event && head.ps;
      stage_lc[0]    <= start_event ? head.lc : lc_last + 1'b1;
    end

    // stage 1
    stage_event[1] <= stage_event[0];
    stage_ps[1]    <= stage_ps[0];
    stage_lc[1]    <= stage_lc[0];
    for (int q = 0; q < 2; q++)
      stage_desc[q][1] <= desc_read_data[q];

    // stage 2
    stage_event[2] <= stage_event[1];
    stage_ps[2]    <= stage_ps[1];
    stage_lc[2]    <= stage_lc[1];
    for (int q = 0; q < 2; q++) begin
      stage_desc[q][2] <= stage_desc[q][1];
      stage_tag[q]     <= tag_read_data[q];
    end
    lc_match      <= stage_desc[0][1].lc == stage_lc[1] && stage_desc[1][1].lc == stage_lc[1];
    ready         <= stage_desc[0][1].complete && !stage_desc[0][1].blank &&
                     stage_desc[1][1].complete && !stage_desc[1][1].blank;
    pic_match     <= stage_desc[0][1].pic == stage_desc[1][1].pic;
    first_line_ok <= stage_desc[0][1].ps && stage_desc[1][1].ps &&
                     stage_desc[0][1].ln == '0 && stage_desc[1][1].ln == '0;
    next_line_ok  <= !stage_desc[0][1].ps && !stage_desc[1][1].ps &&
                     stage_desc[0][1].ln == ln_next && stage_desc[1][1].ln == ln_next;
  end

  // ==========================================================================
  // Output line and picture
  // ==========================================================================

  logic tag_match;
  logic candidate;
  logic new_picture;
  logic send;
  logic picture_open;
  logic picture_sent;
  logic phased;
  logic [4:0] sync_count;

  assign tag_match = stage_tag[0].valid && stage_tag[0].pic == stage_desc[0][2].pic &&
                     stage_tag[1].valid && stage_tag[1].pic == stage_desc[0][2].pic;
  assign candidate = stage_event[2] && lc_match && ready && pic_match && tag_match;

  // Pictures follow the source's picture starts once an event-driven start
  // has been seen, and otherwise wrap after the measured lines per picture.
  assign new_picture = !picture_open ||
                       (stage_event[2] ? stage_ps[2] || (!phased && wrap_due) : wrap_due);

  assign send = candidate && (new_picture ? first_line_ok : next_line_ok && picture_sent);

  always_ff @(posedge clk) begin
    ln_next  <= line_ln + 1'b1;
    wrap_due <= {1'b0, line_ln} + 13'd1 >= {1'b0, measured_lines};
  end

  always_ff @(posedge clk)
    if (rst) begin
      line_start     <= 1'b0;
      line_send      <= 1'b0;
      line_lc        <= '0;
      line_ln        <= '0;
      line_ps        <= 1'b0;
      line_pic       <= 8'hFF;
      line_desc      <= '{default: '0};
      line_freewheel <= 1'b1;
      blank_active   <= 1'b1;
      picture_open   <= 1'b0;
      picture_sent   <= 1'b0;
      phased         <= 1'b0;
      picture_sync   <= 1'b0;
      sync_count     <= '0;
    end else begin
      line_start <= stage_valid[2];

      if (stage_valid[2]) begin
        line_send      <= send;
        line_lc        <= stage_lc[2];
        line_ln        <= new_picture ? '0 : ln_next;
        line_ps        <= new_picture;
        line_desc[0]   <= stage_desc[0][2];
        line_desc[1]   <= stage_desc[1][2];
        line_freewheel <= !stage_event[2];
        blank_active   <= !send;
        picture_open   <= 1'b1;

        if (new_picture) begin
          line_pic     <= send ? stage_desc[0][2].pic : line_pic + 1'b1;
          picture_sent <= send;
        end

        if (!stage_event[2])
          phased <= 1'b0;
        else if (stage_ps[2])
          phased <= 1'b1;
      end

      // picture sync pulse
      if (stage_valid[2] && new_picture) begin
        picture_sync <= 1'b1;
        sync_count   <= 5'd15;
      end else if (sync_count != '0) begin
        sync_count <= sync_count - 1'b1;
      end else begin
        picture_sync <= 1'b0;
      end
    end

  // ==========================================================================
  // Line period measurement
  // ==========================================================================

  logic [19:0] elapsed;
  logic [13:0] last_event_lc;
  logic        last_event_valid;
  logic [13:0] lc_step;
  logic        divide_start;

  logic [4:0]  divide_count;
  logic        divide_finish;
  logic [19:0] numerator;
  logic [13:0] denominator;
  logic [14:0] remainder;
  logic [19:0] quotient;
  logic [15:0] trial;

  assign lc_step      = stage_lc[0] - last_event_lc;
  assign divide_start = stage_valid[0] && stage_event[0] && last_event_valid &&
                        elapsed != '1 && lc_step != '0 && divide_count == '0;
  assign trial        = {remainder, numerator[19]} - {2'b0, denominator};

  always_ff @(posedge clk)
    if (rst) begin
      elapsed          <= '1;
      last_event_valid <= 1'b0;
      last_event_lc    <= '0;
    end else if (stage_valid[0] && stage_event[0]) begin
      elapsed          <= 20'd1;
      last_event_valid <= 1'b1;
      last_event_lc    <= stage_lc[0];
    end else if (elapsed != '1) begin
      elapsed <= elapsed + 1'b1;
    end

  // restoring division, one quotient bit a cycle
  always_ff @(posedge clk)
    if (rst) begin
      divide_count  <= '0;
      divide_finish <= 1'b0;
    end else if (divide_start) begin
      divide_count  <= 5'd20;
      divide_finish <= 1'b0;
      numerator     <= elapsed;
      denominator   <= lc_step;
      remainder     <= '0;
      quotient      <= '0;
    end else begin
      divide_finish <= divide_count == 5'd1;
      if (divide_count != '0) begin
        divide_count <= divide_count - 1'b1;
        numerator    <= {numerator[18:0], 1'b0};
        if (!trial[15]) begin
          remainder <= trial[14:0];
          quotient  <= {quotient[18:0], 1'b1};
        end else begin
          remainder <= {remainder[13:0], numerator[19]};
          quotient  <= {quotient[18:0], 1'b0};
        end
      end
    end

  // ==========================================================================
  // Lines per picture measurement
  // ==========================================================================

  logic [13:0] last_ps_lc;
  logic        last_ps_valid;
  logic [12:0] starts_since_ps;
  logic [13:0] ps_distance;

  assign ps_distance = stage_lc[0] - last_ps_lc;

  always_ff @(posedge clk)
    if (rst) begin
      measured_period <= default_period;
      measured_lines  <= default_lines;
      period_used     <= 16'(MIN_PERIOD);
      last_ps_valid   <= 1'b0;
      last_ps_lc      <= '0;
      starts_since_ps <= '1;
    end else begin
      period_used <= measured_period < 16'(MIN_PERIOD) ? 16'(MIN_PERIOD) : measured_period;

      if (divide_finish && quotient[19:16] == '0 && quotient[15:0] >= 16'(MIN_PERIOD))
        measured_period <= quotient[15:0];

      if (stage_valid[0] && stage_event[0] && stage_ps[0]) begin
        if (last_ps_valid && starts_since_ps < 13'd4096 &&
            ps_distance != '0 && ps_distance < 14'd4096)
          measured_lines <= ps_distance[11:0];
        last_ps_valid   <= 1'b1;
        last_ps_lc      <= stage_lc[0];
        starts_since_ps <= '0;
      end else if (stage_valid[0] && starts_since_ps != '1) begin
        starts_since_ps <= starts_since_ps + 1'b1;
      end
    end

endmodule
