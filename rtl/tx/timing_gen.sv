// ============================================================================
// timing_gen.sv    Panel line and picture timing for both outputs
// ============================================================================

module timing_gen
  import splitter_pkg::*;
#(
  // Arrival-to-start delay in tx cycles. It must be calibrated against the
  // receive and decode latency so that the pin-to-pin trail is TRAIL_CYCLES.
  parameter int TRAIL_OFFSET = TRAIL_CYCLES - 1600,
  parameter int MIN_PERIOD   = 580,
  parameter int MAX_PERIOD   = 7600,
  parameter int MAX_WAIT     = 7600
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
  output logic [11:0]  measured_lines,
  output logic [5:0]   queue_lines
);

  localparam int PENDING_DEPTH  = 32;
  localparam int FREEWHEEL_WAIT = 32;
  localparam int MIN_LINES      = 8;
  localparam int PERIOD_FLOOR   = 64;

  localparam logic signed [15:0] DUE_LIMIT = 16'sd1;

  // ==========================================================================
  // Cycle count
  // ==========================================================================

  logic [15:0] now;
  logic [15:0] now_next;

  always_ff @(posedge clk)
    if (rst) begin
      now      <= '0;
      now_next <= 16'd1;
    end else begin
      now      <= now_next;
      now_next <= now_next + 1'b1;
    end

  // ==========================================================================
  // Event intake
  // ==========================================================================

  logic        read_issued;
  logic        intake_valid;
  logic [15:0] intake_due;
  logic [8:0]  intake_column_delay;
  logic        intake_ps;
  logic [13:0] intake_lc;
  logic [5:0]  pending_count;
  logic        pending_ready;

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
      intake_due        <= now + 16'(TRAIL_OFFSET) + (event_data[24:23] < 2'd2 ? 16'd4 : 16'd0);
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
  logic        head_counting;
  logic        head_armed;
  logic        head_stale;
  logic [15:0] remaining;
  logic [15:0] since_snapshot;
  logic [15:0] since_start;
  logic        stale_now;
  logic        due_flag;
  logic        head_load;
  logic        head_pop;
  logic        head_due_now;

  always_ff @(posedge clk)
    if (intake_valid)
      pending[write_pointer] <= {intake_due + {7'b0, intake_column_delay}, intake_ps, intake_lc};

  assign head_load = !head_valid && pending_ready;

  // The head's remaining wait is counted down, and its flag describes the
  // next cycle, so the start decision needs no wide compare. A new head is
  // armed two cycles after it is loaded. A head that was due at or before the
  // last line start is stale and is dropped unused. Staleness is judged on
  // 18 bits, because wait plus time since the last start can pass 2^15, and
  // head_stale is read only while the head is armed.
  always_ff @(posedge clk)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      pending_count <= '0;
      pending_ready <= 1'b0;
      head_valid    <= 1'b0;
      head_counting <= 1'b0;
      head_armed    <= 1'b0;
    end else begin
      if (intake_valid)
        write_pointer <= write_pointer + 1'b1;

      if (head_load) begin
        head          <= pending[read_pointer];
        head_valid    <= 1'b1;
        head_counting <= 1'b0;
        head_armed    <= 1'b0;
        read_pointer  <= read_pointer + 1'b1;
      end else if (head_pop) begin
        head_valid    <= 1'b0;
        head_counting <= 1'b0;
        head_armed    <= 1'b0;
      end else if (head_valid && !head_counting) begin
        head_counting  <= 1'b1;
        remaining      <= head.due - now_next;
        since_snapshot <= since_start;
      end else begin
        head_armed <= head_counting;
        remaining  <= remaining - 1'b1;
        due_flag   <= $signed(remaining) <= DUE_LIMIT;
        if (head_counting && !head_armed)
          head_stale <= stale_now;
      end

      pending_count <= pending_count + 6'(intake_valid) - 6'(head_load);
      pending_ready <= intake_valid || (head_load ? pending_count > 6'd1 : pending_ready);
    end

  // lines waiting, head included
  always_ff @(posedge clk)
    if (rst)
      queue_lines <= '0;
    else
      queue_lines <= pending_count + 6'(head_valid);

  // due - last start - 1, negative when the head is stale
  assign stale_now = $signed({{2{remaining[15]}}, remaining} + {2'b00, since_snapshot}) < 0;
  assign head_due_now = head_armed && !head_stale && due_flag;

  // ==========================================================================
  // Line start
  // ==========================================================================

  logic [15:0] period_used;
  logic [15:0] limit_after_event;
  logic [15:0] limit_after_freewheel;
  logic [15:0] start_limit;
  logic        restarted;
  logic        last_was_event;
  logic        expected;
  logic        wait_over;
  logic        busy;
  logic        start_event;
  logic        start_freewheel;
  logic        starting;
  logic        starting_event;
  logic [13:0] lc_last;
  logic        follow_known;
  logic [13:0] follow_lc;
  logic        head_follows;
  logic        hold;

  // An event starts its line when due. Without one, a line starts
  // FREEWHEEL_WAIT cycles after the expected start, and further freewheeled
  // lines follow one period apart. The decision is registered before it fans
  // out, and since_start restarts at 2 to keep the spacing exact.
  // starting_event is set only together with starting, so it pops the head
  // alone and keeps one gate off the pop path.
  assign start_event     = !busy && head_due_now;
  assign start_freewheel = !busy && !head_due_now && expected && !hold;
  assign head_pop        = starting_event || (head_armed && head_stale);

  // After an event-driven line, a head that carries the following line is
  // waited for, but not beyond MAX_WAIT cycles after the last start. A longer
  // line period then starts no freewheeled line, and a pause in the line
  // starts gives no line longer than the longest supported one. The compare
  // is registered and read only once the head is armed, two cycles after its
  // load. Its lag of a cycle behind last_was_event is harmless, because hold
  // matters only after the expected start.
  assign hold = head_armed && !head_stale && head_follows && !wait_over;

  always_ff @(posedge clk) begin
    if (rst)
      follow_known <= 1'b0;
    else if (starting_event)
      follow_known <= 1'b1;

    if (starting_event)
      follow_lc <= head.lc + 1'b1;

    head_follows <= follow_known && last_was_event && head.lc == follow_lc;
  end

  always_ff @(posedge clk)
    if (rst) begin
      starting         <= 1'b0;
      starting_event   <= 1'b0;
      since_start      <= '0;
      expected         <= 1'b0;
      wait_over        <= 1'b0;
      restarted        <= 1'b1;
      last_was_event   <= 1'b0;
      lc_last          <= '0;
    end else begin
      starting       <= start_event || start_freewheel;
      starting_event <= start_event;

      if (starting) begin
        since_start      <= 16'd2;
        expected         <= 1'b0;
        wait_over        <= 1'b0;
        restarted        <= 1'b0;
        last_was_event   <= starting_event;
        lc_last          <= starting_event ? head.lc : lc_last + 1'b1;
      end else begin
        if (since_start != '1)
          since_start <= since_start + 1'b1;
        expected  <= since_start >= start_limit;
        wait_over <= since_start >= 16'(MAX_WAIT - 1);
      end
    end

  // Limits are one less than the spacing because expected looks a cycle ahead.
  always_ff @(posedge clk) begin
    limit_after_event     <= period_used + 16'(FREEWHEEL_WAIT - 1);
    limit_after_freewheel <= period_used - 1'b1;
    if (restarted)
      start_limit <= 16'(FREEWHEEL_WAIT - 1);
    else if (last_was_event)
      start_limit <= limit_after_event;
    else
      start_limit <= limit_after_freewheel;
  end

  // ==========================================================================
  // Line decision
  // ==========================================================================
  // Stage 0 addresses the descriptors, stage 1 the ring tags, stages 2 and
  // 3 decide. line_start follows the due cycle by a fixed six cycles, which
  // the trail offset absorbs.

  logic        stage_valid [4];
  logic        stage_event [4];
  logic        stage_ps    [4];
  logic [13:0] stage_lc    [4];
  descriptor_t [3:1][1:0] stage_desc;
  ring_tag_t   [1:0]      stage_tag;
  logic        lc_match;
  logic        ready;
  logic        pic_match;
  logic        tag_match;
  logic        first_line_ok [2:3];
  logic        next_line_ok  [2:3];
  logic        candidate;

  assign tag_read_index = stage_desc[1][0].pic[2:0];

  logic [12:0] ln_next;
  logic        wrap_due;
  logic [7:0]  pic_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 4; s++)
        stage_valid[s] <= 1'b0;
      busy <= 1'b0;
      desc_read_slot <= '0;
    end else begin
      stage_valid[0] <= starting;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
      stage_valid[3] <= stage_valid[2];
      busy           <= start_event || start_freewheel || starting || stage_valid[0] ||
                        stage_valid[1];
      if (starting)
        desc_read_slot <= starting_event ? head.lc[4:0] : 5'(lc_last + 1'b1);
    end

    // stage 0
    if (starting) begin
      stage_event[0] <= starting_event;
      stage_ps[0]    <= starting_event && head.ps;
      stage_lc[0]    <= starting_event ? head.lc : lc_last + 1'b1;
    end

    // stage 1
    stage_event[1] <= stage_event[0];
    stage_ps[1]    <= stage_ps[0];
    stage_lc[1]    <= stage_lc[0];
    for (int q = 0; q < 2; q++)
      stage_desc[1][q] <= desc_read_data[q];

    // stage 2
    stage_event[2] <= stage_event[1];
    stage_ps[2]    <= stage_ps[1];
    stage_lc[2]    <= stage_lc[1];
    for (int q = 0; q < 2; q++) begin
      stage_desc[2][q] <= stage_desc[1][q];
      stage_tag[q]     <= tag_read_data[q];
    end
    lc_match      <= stage_desc[1][0].lc == stage_lc[1] && stage_desc[1][1].lc == stage_lc[1];
    ready         <= stage_desc[1][0].complete && !stage_desc[1][0].blank &&
                     stage_desc[1][1].complete && !stage_desc[1][1].blank;
    pic_match     <= stage_desc[1][0].pic == stage_desc[1][1].pic;
    first_line_ok[2] <= stage_desc[1][0].ps && stage_desc[1][1].ps &&
                        stage_desc[1][0].ln == '0 && stage_desc[1][1].ln == '0;
    next_line_ok[2]  <= {1'b0, stage_desc[1][0].ln} == ln_next &&
                        {1'b0, stage_desc[1][1].ln} == ln_next;

    // stage 3
    stage_event[3] <= stage_event[2];
    stage_ps[3]    <= stage_ps[2];
    stage_lc[3]    <= stage_lc[2];
    for (int q = 0; q < 2; q++)
      stage_desc[3][q] <= stage_desc[2][q];
    first_line_ok[3] <= first_line_ok[2];
    next_line_ok[3]  <= next_line_ok[2];
    candidate        <= stage_event[2] && lc_match && ready && pic_match && tag_match;
  end

  assign tag_match = stage_tag[0].valid && stage_tag[0].pic == stage_desc[2][0].pic &&
                     stage_tag[1].valid && stage_tag[1].pic == stage_desc[2][0].pic;

  // ==========================================================================
  // Output line and picture
  // ==========================================================================

  logic new_picture;
  logic send;
  logic picture_open;
  logic picture_sent;
  logic phased;
  logic [4:0] sync_count;

  // Pictures follow the source's picture starts once an event-driven start
  // has been seen, and otherwise wrap after the measured lines per picture.
  assign new_picture = !picture_open ||
                       (stage_event[3] ? stage_ps[3] || (!phased && wrap_due) : wrap_due);

  assign send = candidate && (new_picture ? first_line_ok[3] : next_line_ok[3] && picture_sent);

  always_ff @(posedge clk) begin
    pic_next <= line_pic + 1'b1;
    ln_next  <= {1'b0, line_ln} + 1'b1;
    wrap_due <= ln_next >= {1'b0, measured_lines};
  end

  always_ff @(posedge clk)
    if (rst) begin
      line_start     <= 1'b0;
      line_send      <= 1'b0;
      line_lc        <= '0;
      line_ln        <= '0;
      line_ps        <= 1'b0;
      line_pic       <= 8'hFF;
      line_desc[0]   <= '0;
      line_desc[1]   <= '0;
      line_freewheel <= 1'b1;
      blank_active   <= 1'b1;
      picture_open   <= 1'b0;
      picture_sent   <= 1'b0;
      phased         <= 1'b0;
      picture_sync   <= 1'b0;
      sync_count     <= '0;
    end else begin
      line_start <= stage_valid[3];

      if (stage_valid[3]) begin
        line_send      <= send;
        line_lc        <= stage_lc[3];
        line_ln        <= new_picture ? '0 : ln_next[11:0];
        line_ps        <= new_picture;
        line_desc[0]   <= stage_desc[3][0];
        line_desc[1]   <= stage_desc[3][1];
        line_freewheel <= !stage_event[3];
        blank_active   <= !send;
        picture_open   <= 1'b1;

        if (new_picture) begin
          line_pic     <= send ? stage_desc[3][0].pic : pic_next;
          picture_sent <= send;
        end

        if (!stage_event[3])
          phased <= 1'b0;
        else if (stage_ps[3])
          phased <= 1'b1;
      end

      // picture sync pulse
      if (stage_valid[3] && new_picture) begin
        picture_sync <= 1'b1;
        sync_count   <= 5'd15;
      end else if (sync_count != '0) begin
        sync_count <= sync_count - 1'b1;
      end else begin
        picture_sync <= 1'b0;
      end
    end

  // ==========================================================================
  // Line period and lines per picture
  // ==========================================================================

  logic [19:0] elapsed;
  logic        elapsed_full;
  logic        last_event_valid;
  logic [13:0] event_lc_next;
  logic [19:0] step_elapsed;
  logic        step_ok;
  logic        period_fits;
  logic        period_accept;

  logic [13:0] last_ps_lc;
  logic [12:0] starts_since_ps;
  logic [13:0] ps_distance;
  logic        ps_near;
  logic        run_whole;
  logic        lines_accept;

  // Both figures are taken only across event-driven starts of consecutive
  // line counts, so a lost line or a link drop never yields a mean over
  // several lines.
  always_ff @(posedge clk)
    if (rst) begin
      elapsed          <= '1;
      elapsed_full     <= 1'b1;
      last_event_valid <= 1'b0;
      step_ok          <= 1'b0;
    end else if (stage_valid[0] && stage_event[0]) begin
      elapsed          <= 20'd1;
      elapsed_full     <= 1'b0;
      last_event_valid <= 1'b1;
      event_lc_next    <= stage_lc[0] + 1'b1;
      step_elapsed     <= elapsed;
      step_ok          <= last_event_valid && !elapsed_full && stage_lc[0] == event_lc_next;
    end else if (!elapsed_full) begin
      elapsed      <= elapsed + 1'b1;
      elapsed_full <= elapsed == 20'hF_FFFE;
    end

  // period
  always_ff @(posedge clk)
    if (rst) begin
      measured_period <= default_period;
      period_used     <= 16'(PERIOD_FLOOR);
      period_fits     <= 1'b0;
      period_accept   <= 1'b0;
    end else begin
      period_fits   <= step_elapsed >= 20'(MIN_PERIOD) && step_elapsed <= 20'(MAX_PERIOD);
      period_accept <= stage_valid[2] && stage_event[2] && step_ok && period_fits;
      if (period_accept)
        measured_period <= step_elapsed[15:0];
      period_used <= measured_period < 16'(PERIOD_FLOOR) ? 16'(PERIOD_FLOOR) : measured_period;
    end

  // lines per picture
  // run_whole is set at an event-driven picture start and cleared by any
  // later event start that does not follow its predecessor. The count of
  // starts guards against a run so long that the line count wrapped.
  always_ff @(posedge clk)
    if (rst) begin
      measured_lines  <= default_lines;
      last_ps_lc      <= '0;
      starts_since_ps <= '1;
      ps_near         <= 1'b0;
      run_whole       <= 1'b0;
      lines_accept    <= 1'b0;
    end else begin
      if (stage_valid[0] && stage_event[0] && stage_ps[0]) begin
        ps_distance     <= stage_lc[0] - last_ps_lc;
        ps_near         <= starts_since_ps < 13'd4096;
        last_ps_lc      <= stage_lc[0];
        starts_since_ps <= '0;
      end else if (stage_valid[0] && starts_since_ps != '1) begin
        starts_since_ps <= starts_since_ps + 1'b1;
      end

      if (stage_valid[1] && stage_event[1])
        run_whole <= stage_ps[1] || (run_whole && step_ok);

      lines_accept <= stage_valid[1] && stage_event[1] && stage_ps[1] && run_whole && step_ok &&
                      ps_near && ps_distance >= 14'(MIN_LINES) && ps_distance < 14'd4096;
      if (lines_accept)
        measured_lines <= ps_distance[11:0];
    end

endmodule
