// ============================================================================
// tb_bus_bridge.sv    Register bridge under one-sided domain resets
// ============================================================================

`timescale 1ps / 1ps

module tb_bus_bridge;

  import splitter_pkg::*;
  import host_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam int CTL_HALF = 10000;

  logic ctl_clk         = 1'b0;
  logic destination_clk = 1'b0;
  int   destination_half    = 3571;
  bit   destination_running = 1'b1;

  always #(CTL_HALF) ctl_clk = !ctl_clk;

  // A stopped clock finishes its high phase and stays low
  initial forever begin
    #(destination_half);
    if (destination_running || destination_clk) destination_clk = !destination_clk;
  end

  // ==========================================================================
  // Reset sources
  // ==========================================================================
  // destination_request stands for the supervisor's reset request in ctl.
  // The destination reset is asserted asynchronously and released after two
  // destination clock edges, and ctl sees it back through two flops, so the
  // destination counts as unavailable from the request until that level is
  // low again.

  logic       ctl_reset_in        = 1'b0;
  logic [1:0] ctl_reset_stages    = 2'b11;
  logic       destination_request = 1'b1;
  logic [1:0] destination_stages  = 2'b11;
  logic [1:0] in_reset_stages     = 2'b11;
  logic       clock_absent        = 1'b0;
  logic       ctl_rst;
  logic       destination_rst;
  logic       unavailable;

  always @(posedge ctl_clk or posedge ctl_reset_in)
    if (ctl_reset_in) ctl_reset_stages <= 2'b11;
    else              ctl_reset_stages <= {ctl_reset_stages[0], 1'b0};

  always @(posedge destination_clk or posedge destination_request)
    if (destination_request) destination_stages <= 2'b11;
    else                     destination_stages <= {destination_stages[0], 1'b0};

  always @(posedge ctl_clk)
    in_reset_stages <= {in_reset_stages[0], destination_rst};

  assign ctl_rst         = ctl_reset_stages[1];
  assign destination_rst = destination_stages[1];
  assign unavailable     = destination_request || in_reset_stages[1] || clock_absent;

  // ==========================================================================
  // Bridges under test
  // ==========================================================================

  logic         start   = 1'b0;
  bus_request_t command = '0;
  logic         done;
  bus_status_t  status;
  logic [31:0]  read_data;

  logic         request_toggle;
  bus_request_t request_payload;
  logic         acknowledge_toggle;
  logic [31:0]  response_data;
  logic         response_error;

  logic         bus_request;
  logic         bus_write;
  logic [11:0]  bus_address;
  logic [31:0]  bus_write_data;
  logic         bus_done      = 1'b0;
  logic [31:0]  bus_read_data = '0;
  logic         bus_error     = 1'b0;

  bus_bridge ctl_side (
    .clk                (ctl_clk),
    .rst                (ctl_rst),
    .start              (start),
    .command            (command),
    .unavailable        (unavailable),
    .done               (done),
    .status             (status),
    .read_data          (read_data),
    .request_toggle     (request_toggle),
    .request_payload    (request_payload),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  bus_bridge_target destination_side (
    .clk                (destination_clk),
    .rst                (destination_rst),
    .request_toggle     (request_toggle),
    .request_payload    (request_payload),
    .acknowledge_toggle (acknowledge_toggle),
    .response_data      (response_data),
    .response_error     (response_error),
    .bus_request        (bus_request),
    .bus_write          (bus_write),
    .bus_address        (bus_address),
    .bus_write_data     (bus_write_data),
    .bus_done           (bus_done),
    .bus_read_data      (bus_read_data),
    .bus_error          (bus_error)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  int    passed = 0;
  int    failed = 0;
  string context_text = "start-up";
  int    failures_by_rule [string];

  function automatic void check(input bit condition, input string what, input string rule);
    if (condition) passed++;
    else begin
      failed++;
      if (failures_by_rule.exists(rule)) failures_by_rule[rule]++;
      else failures_by_rule[rule] = 1;
      if (failed <= 40) $display("FAIL %0.3f us [%s]: %s", $realtime / 1.0e6, context_text, what);
    end
  endfunction

  // ==========================================================================
  // Access records
  // ==========================================================================

  class Access;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    string       role;
    bit          started;
    bit          ended;
    bit          abandoned;
    bit          unavailable_at_start;
    bit          clock_stopped_seen;
    longint      start_edge;
    longint      first_unavailable_edge = -1;
    longint      done_edge;
    bus_status_t status;
    logic [31:0] read_data;
    int          sends;
    int          executions;
    logic [31:0] executed_value;
    logic        executed_error;
  endclass

  class Sent;
    Access        access;
    bit           has_access;
    bus_request_t payload;
    realtime      time_sent;
    bit           executed;
  endclass

  // Handles are tested through these flags, because Verilator 5.046 takes
  // some branches on a handle compared with null although the handle is set.
  Access  pending;
  Access  current;
  bit     pending_valid = 1'b0;
  bit     current_valid = 1'b0;
  Sent    sent [$];
  int     access_count = 0;
  longint edge_count   = 0;
  bit     unavailable_sampled;
  bit     unavailable_previous;
  bit     ctl_rst_sampled;
  bit     ctl_rst_previous;
  Access  abandoned;
  longint abandoned_edge = -1;

  function automatic Access new_access(input bit write, input string role, input bit decoded = 1'b1);
    Access a;
    a = new;
    access_count++;
    a.write   = write;
    a.address = {decoded ? 2'b00 : 2'b11, 8'(access_count), 2'b00};
    a.data    = {16'hA5C3 ^ 16'(access_count >> 8), 16'(access_count * 40503)};
    a.role    = role;
    return a;
  endfunction

  // ==========================================================================
  // ctl side monitor
  // ==========================================================================
  // Samples what the bridge samples at each ctl edge. A ctl reset abandons
  // the access in flight, as the register bus is reset with the bridge.

  always @(posedge ctl_clk) begin
    edge_count++;
    unavailable_previous = unavailable_sampled;
    unavailable_sampled  = unavailable;
    ctl_rst_previous     = ctl_rst_sampled;
    ctl_rst_sampled      = ctl_rst;

    if (ctl_rst) begin
      if (start && pending_valid) begin
        pending.started   = 1'b1;
        pending.abandoned = 1'b1;
        pending.ended     = 1'b1;
        pending.start_edge = edge_count;
        pending_valid = 1'b0;
      end
      if (current_valid) begin
        current.abandoned = 1'b1;
        current.ended     = 1'b1;
        current_valid  = 1'b0;
        abandoned      = current;
        abandoned_edge = edge_count;
      end
    end else begin
      if (done) begin
        check(current_valid, "done with no access outstanding", "no event created");
        if (current_valid) begin
          current.ended     = 1'b1;
          current.done_edge = edge_count;
          current.status    = status;
          current.read_data = read_data;
          current_valid = 1'b0;
        end
      end
      if (start) begin
        current = pending;
        current_valid = pending_valid;
        pending_valid = 1'b0;
        current.started              = 1'b1;
        current.start_edge           = edge_count;
        current.unavailable_at_start = unavailable;
      end
      if (current_valid) begin
        if (unavailable && current.first_unavailable_edge < 0) current.first_unavailable_edge = edge_count;
        if (!destination_running || clock_absent) current.clock_stopped_seen = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Crossing monitor
  // ==========================================================================

  realtime last_toggle_time  = -1.0;
  realtime last_payload_time = -1.0;

  // A send is decided one edge before the toggle moves, so the bridge may
  // finish a send in the edge at which a reset is first seen. It must not
  // start one after an edge with the destination unavailable or ctl in reset.
  always @(request_toggle)
    if ($time > 0) begin
      Sent s;
      bit  decided_unavailable;
      s = new;
      s.payload    = request_payload;
      s.time_sent  = $realtime;
      s.has_access = current_valid || abandoned_edge == edge_count;
      s.access     = current_valid ? current : abandoned;
      check(s.has_access, "request toggled with no access outstanding", "no event created");
      check($realtime != last_payload_time, "request toggled in the cycle its payload changed", "payload held");
      if (s.has_access) begin
        decided_unavailable = (s.access.start_edge == edge_count) ? unavailable_sampled : unavailable_previous;
        check(!decided_unavailable, "request sent after an edge with the destination unavailable",
              "never sent in reset");
        check(!ctl_rst_previous, "request toggled after an edge with the ctl reset asserted", "no event created");
        check(s.access.sends == 0, "access sent twice", "no event replayed");
        check(request_payload.write == s.access.write && request_payload.address == s.access.address &&
              (!s.access.write || request_payload.data == s.access.data),
              $sformatf("request payload %h differs from the access", request_payload), "payload held");
        s.access.sends++;
      end
      sent.push_back(s);
      last_toggle_time = $realtime;
    end

  always @(request_payload)
    if ($time > 0) begin
      check(request_toggle == acknowledge_toggle, "payload changed while a request was outstanding", "payload held");
      check($realtime != last_toggle_time, "payload changed in the cycle the request toggled", "payload held");
      last_payload_time = $realtime;
    end

  // ==========================================================================
  // Register block
  // ==========================================================================
  // 256 words at byte addresses 0x000 to 0x3FC, kept through a reset; every
  // other address answers with an error. Each request is matched with the
  // last request sent, so a created, replayed or late execution shows.

  logic [31:0] registers [256];
  int          register_delay   = 1;
  int          respond_wait     = 0;
  logic [31:0] held_data;
  logic        held_error;
  realtime     last_reset_time  = -1.0;
  int          reset_edges      = 0;
  int          request_steady   = 0;
  logic        request_last     = 1'b0;
  bit          reset_follow_bad = 1'b0;
  bit          reset_request_bad = 1'b0;
  int          executions_total = 0;

  initial
    for (int i = 0; i < 256; i++) registers[i] = 32'hC0DE_0000 | 32'(i);

  task automatic execute();
    Sent         s;
    bit          decoded;
    logic [7:0]  index;
    decoded = (bus_address[11:10] == 2'b00);
    index   = bus_address[9:2];
    executions_total++;

    held_error = !decoded;
    held_data  = (decoded && !bus_write) ? registers[index] : '0;
    if (decoded && bus_write) registers[index] = bus_write_data;

    check(sent.size() > 0, "request executed with no request ever sent", "no event created");
    if (sent.size() == 0) return;
    s = sent[$];
    check(s.payload.write == bus_write && s.payload.address == bus_address &&
          (!bus_write || s.payload.data == bus_write_data),
          $sformatf("executed %s %h %h differs from the last request sent",
                    bus_write ? "write" : "read", bus_address, bus_write_data), "no event created");
    check(!s.executed, $sformatf("request %h executed twice", s.payload), "no event replayed");
    check(last_reset_time < s.time_sent,
          $sformatf("request %h executed after a destination reset that followed its send", s.payload),
          "dropped in reset");
    s.executed = 1'b1;
    if (s.has_access) begin
      check(!(s.access.ended && !s.access.abandoned),
            $sformatf("%s access executed after it ended with status %0d", s.access.role, s.access.status),
            "dropped in reset");
      s.access.executions++;
      s.access.executed_value = bus_write ? bus_write_data : held_data;
      s.access.executed_error = held_error;
    end
  endtask

  always @(posedge destination_clk) begin
    bus_done      <= 1'b0;
    bus_error     <= 1'b0;
    bus_read_data <= '0;

    // acknowledge follows the request level during a reset
    request_steady = (request_toggle == request_last) ? request_steady + 1 : 0;
    request_last   = request_toggle;

    if (destination_rst) begin
      last_reset_time = $realtime;
      reset_edges++;
      respond_wait = 0;
      if (reset_edges > 4 && request_steady > 4 && acknowledge_toggle != request_toggle)
        reset_follow_bad = 1'b1;
      if (bus_request) reset_request_bad = 1'b1;
    end else begin
      if (reset_edges > 0) begin
        check(!reset_follow_bad, "acknowledge did not follow the request level during a destination reset",
              "acknowledge follows");
        check(!reset_request_bad, "bus request issued during a destination reset", "dropped in reset");
        reset_follow_bad  = 1'b0;
        reset_request_bad = 1'b0;
      end
      reset_edges = 0;

      if (respond_wait > 0) begin
        respond_wait--;
        if (respond_wait == 0) begin
          bus_done      <= 1'b1;
          bus_error     <= held_error;
          bus_read_data <= held_data;
        end
      end

      if (bus_request) begin
        check(respond_wait == 0, "bus request while the previous one is still pending", "no event created");
        execute();
        if (register_delay <= 1) begin
          bus_done      <= 1'b1;
          bus_error     <= held_error;
          bus_read_data <= held_data;
        end else begin
          respond_wait = register_delay - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Access checks
  // ==========================================================================
  // Status codes: 0 done, 1 time-out, 2 in reset or no clock, 3 no register.
  // Status 2 comes at most two edges after the bridge first samples the
  // destination unavailable, and such an access is never sent or executed.
  // Status 1 comes exactly 64 edges after the start edge, only after the
  // destination was unavailable or stopped, and its request executes at most
  // once and never after the destination reset. An access abandoned by a ctl
  // reset is sent and executed at most once.

  localparam int TIMEOUT_CYCLES = 64;
  localparam int REFUSE_CYCLES  = 2;
  localparam int PHASE_FIRST    = -4;
  localparam int PHASE_LAST     = 60;
  localparam int PHASES         = PHASE_LAST - PHASE_FIRST + 1;

  int max_done_latency    = 0;
  int max_refuse_latency  = 0;
  int timeout_latency_min = 1 << 30;
  int timeout_latency_max = 0;

  task automatic settle_check(input Access a, input bit disturbed);
    int latency;
    if (!a.started) return;
    check(a.ended, $sformatf("%s access did not end", a.role), "access ends");
    if (!a.ended) return;
    if (a.abandoned) begin
      check(a.sends <= 1 && a.executions <= a.sends,
            $sformatf("%s access abandoned by the ctl reset was sent %0d and executed %0d times",
                      a.role, a.sends, a.executions), "no event replayed");
      return;
    end
    latency = int'(a.done_edge - a.start_edge);

    if (a.unavailable_at_start)
      check(a.status == BUS_REFUSED,
            $sformatf("%s access started with the destination unavailable ended with status %0d",
                      a.role, a.status), "refused at once");
    if (!disturbed && a.first_unavailable_edge < 0 && !a.clock_stopped_seen)
      check(a.status == (a.address[11:10] == 2'b00 ? BUS_DONE : BUS_NO_REGISTER),
            $sformatf("%s access without a reset ended with status %0d", a.role, a.status), "served");

    case (a.status)
      BUS_DONE, BUS_NO_REGISTER: begin
        check(a.executions == 1, $sformatf("%s access ended with status %0d and executed %0d times",
                                           a.role, a.status, a.executions), "served");
        check(a.status == (a.executed_error ? BUS_NO_REGISTER : BUS_DONE),
              $sformatf("%s access status %0d against register error %b", a.role, a.status, a.executed_error),
              "served");
        if (!a.write && a.status == BUS_DONE)
          check(a.read_data == a.executed_value,
                $sformatf("%s read returned %h, register gave %h", a.role, a.read_data, a.executed_value),
                "served");
        check(latency < TIMEOUT_CYCLES, $sformatf("%s access done after %0d cycles", a.role, latency), "served");
        if (latency > max_done_latency) max_done_latency = latency;
      end
      BUS_TIMEOUT: begin
        check(latency == TIMEOUT_CYCLES, $sformatf("%s access timed out after %0d cycles", a.role, latency),
              "time-out");
        check(a.first_unavailable_edge >= 0 || a.clock_stopped_seen,
              $sformatf("%s access timed out with the destination available", a.role), "time-out");
        check(a.sends <= 1 && a.executions <= a.sends,
              $sformatf("%s access timed out, sent %0d and executed %0d times", a.role, a.sends, a.executions),
              "time-out");
        if (latency < timeout_latency_min) timeout_latency_min = latency;
        if (latency > timeout_latency_max) timeout_latency_max = latency;
      end
      BUS_REFUSED: begin
        check(a.first_unavailable_edge >= 0,
              $sformatf("%s access refused with the destination available", a.role), "refused at once");
        check(a.sends == 0 && a.executions == 0,
              $sformatf("%s access refused but sent %0d and executed %0d times", a.role, a.sends, a.executions),
              "refused at once");
        if (a.first_unavailable_edge >= 0) begin
          check(a.done_edge - a.first_unavailable_edge <= REFUSE_CYCLES,
                $sformatf("%s access refused %0d cycles after the destination was seen unavailable",
                          a.role, a.done_edge - a.first_unavailable_edge), "refused at once");
          if (a.done_edge - a.first_unavailable_edge > max_refuse_latency)
            max_refuse_latency = int'(a.done_edge - a.first_unavailable_edge);
        end
      end
      default: check(1'b0, $sformatf("%s access status %0d", a.role, a.status), "served");
    endcase
  endtask

  // An access right after a reset must be served normally
  task automatic served_check(input Access a);
    check(a.started && a.ended && !a.abandoned && a.status == BUS_DONE && a.executions == 1,
          $sformatf("%s access not served normally: ended %b status %0d executions %0d",
                    a.role, a.ended, a.status, a.executions), "first cycle served");
  endtask

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  // Every step runs 1 ps after a ctl edge and sets what the bridge samples
  // at the next edge, numbered next_edge.

  longint next_edge;

  task automatic step();
    @(posedge ctl_clk);
    #1;
    start     = 1'b0;
    next_edge = edge_count + 1;
  endtask

  task automatic issue(input Access a);
    pending       = a;
    pending_valid = 1'b1;
    command = '{write: a.write, address: a.address, data: a.data};
    start   = 1'b1;
  endtask

  task automatic quiet(input int cycles);
    int guard = 0;
    step();
    while (current_valid || pending_valid) begin
      step();
      guard++;
      if (guard == 1000) begin
        check(1'b0, "bus still busy before a trial", "access ends");
        break;
      end
    end
    repeat (cycles) step();
  endtask

  // Outcome counters for the summary
  int outcome [string];

  function automatic void count(input string key);
    if (outcome.exists(key)) outcome[key]++;
    else outcome[key] = 1;
  endfunction

  function automatic string outcome_of(input Access a);
    if (!a.started)  return "not issued";
    if (a.abandoned) return a.executions != 0 ? "abandoned, executed" : "abandoned";
    case (a.status)
      BUS_DONE:    return "status 0";
      BUS_TIMEOUT: return a.executions != 0 ? "status 1, executed before reset" : "status 1";
      BUS_REFUSED: return "status 2";
      default:     return "status 3";
    endcase
  endfunction

  task automatic ctl_reset_pulse_at(input int delay);
    #(delay);
    ctl_reset_in = 1'b1;
  endtask

  // kind: destination, ctl, both or clock. The in-flight access starts at
  // edge s and the reset at edge s + phase. The access after the reset is
  // issued at the first edge at which the bridge samples both rst and
  // unavailable low after sampling either of them high, and is called
  // first-cycle when the bus is free then and next otherwise.
  Access  inflight, probe, after;
  bit     probe_issued, after_issued;
  longint s, r, release_edge;
  bit     hits_destination, hits_ctl, blocked, was_blocked, first_missed;
  int     guard;
  string  group;
  string  clock_name;

  task automatic trial(input string kind, input bit write, input int phase,
                       input int destination_length, input int ctl_length, input string label);
    group            = $sformatf("%-7s %s %0d/%0d:", clock_name, kind, destination_length, ctl_length);
    hits_destination = (kind == "destination" || kind == "both" || kind == "clock");
    hits_ctl         = (kind == "ctl" || kind == "both");
    context_text     = $sformatf("%s, %s %0d/%0d, %s, phase %0d", label, kind, destination_length,
                                 ctl_length, write ? "write" : "read", phase);

    quiet($urandom_range(0, 5));
    inflight = new_access(write, "in-flight");
    s = next_edge + 1 - PHASE_FIRST;
    r = s + phase;
    release_edge = r + ((hits_ctl && ctl_length > destination_length) ? ctl_length : destination_length);
    if (kind == "clock") release_edge += 20;
    was_blocked  = 1'b0;
    first_missed = 1'b0;
    probe_issued = 1'b0;
    after_issued = 1'b0;
    guard = 0;

    forever begin
      step();
      guard++;

      // resets
      if (next_edge == r) begin
        if (kind == "destination" || kind == "both") destination_request = 1'b1;
        if (kind == "clock") destination_running = 1'b0;
        if (hits_ctl) fork ctl_reset_pulse_at($urandom_range(0, 2 * CTL_HALF - 100)); join_none
      end
      if (kind == "clock" && next_edge == r + 2) begin
        clock_absent        = 1'b1;
        destination_request = 1'b1;
      end
      if ((kind == "destination" || kind == "both") && next_edge == r + destination_length)
        destination_request = 1'b0;
      if (hits_ctl && next_edge == r + ctl_length + 1) ctl_reset_in = 1'b0;
      if (kind == "clock") begin
        if (next_edge == r + destination_length)      destination_running = 1'b1;
        if (next_edge == r + destination_length + 4)  clock_absent        = 1'b0;
        if (next_edge == r + destination_length + 20) destination_request = 1'b0;
      end

      // accesses
      blocked = ctl_rst || unavailable;
      if (next_edge == s) begin
        if (!(ctl_rst && next_edge > r)) issue(inflight);
      end else if (hits_destination && !probe_issued && next_edge > s && next_edge > r + 2 &&
                   next_edge + 4 < release_edge && unavailable && !ctl_rst && !current_valid &&
                   !pending_valid) begin
        probe_issued = 1'b1;
        probe = new_access(!write, "refused probe");
        issue(probe);
      end else if (next_edge > release_edge && !after_issued && !blocked && !current_valid &&
                   !pending_valid) begin
        after_issued = 1'b1;
        after = new_access(write, (was_blocked && !first_missed) ? "first-cycle" : "next");
        issue(after);
      end
      if (next_edge > release_edge && was_blocked && !blocked && !after_issued) first_missed = 1'b1;
      was_blocked = blocked;

      if (after_issued && after.ended) break;
      if (guard > 3000) begin
        check(1'b0, "trial did not finish", "access ends");
        break;
      end
    end
    repeat (40) step();

    settle_check(inflight, 1'b1);
    if (probe_issued) begin
      settle_check(probe, 1'b1);
      check(probe.unavailable_at_start, "refused probe was issued with the destination available",
            "refused at once");
    end
    if (after_issued) begin
      settle_check(after, 1'b0);
      served_check(after);
      count({group, " ", after.role, " access served"});
    end
    count({group, " in-flight ", outcome_of(inflight)});
    if (probe_issued) count({group, " refused probe ", outcome_of(probe)});
  endtask

  task automatic plain_traffic(input int accesses, input string label);
    Access a;
    context_text = {label, ", plain traffic"};
    for (int i = 0; i < accesses; i++) begin
      quiet($urandom_range(0, 3));
      a = new_access($urandom_range(0, 1), "plain", $urandom_range(0, 7) != 0);
      issue(a);
      step();
      quiet(2);
      settle_check(a, 1'b0);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int    seed = 1;
  string clock_names [2] = '{"140 MHz", "75 MHz"};
  int    clock_halves [2] = '{3571, 6667};
  int    delays [2] = '{1, 12};

  // Reset kinds of the sweep, with destination and ctl lengths in ctl cycles
  localparam int KINDS = 9;

  string kinds [KINDS] = '{"destination", "destination", "ctl", "ctl", "ctl", "both", "both", "clock", "clock"};
  int    destination_lengths [KINDS] = '{90, 8,  0, 0, 0, 90, 30, 100, 10};
  int    ctl_lengths         [KINDS] = '{ 0, 0, 90, 4, 1, 30, 90,   0,  0};

  initial begin
    string label;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // out of every reset before the first access
    #(10 * CTL_HALF);
    destination_request = 1'b0;
    repeat (8) @(posedge ctl_clk);

    for (int c = 0; c < 2; c++)
      for (int d = 0; d < 2; d++) begin
        destination_half = clock_halves[c];
        register_delay   = delays[d];
        clock_name = clock_names[c];
        label = $sformatf("%s, register delay %0d", clock_names[c], delays[d]);
        repeat (4) step();
        plain_traffic(64, label);

        // kind fastest, then phase, then read or write
        for (int n = 0; n < 2 * KINDS * PHASES; n++)
          trial(kinds[n % KINDS], n >= KINDS * PHASES, PHASE_FIRST + (n / KINDS) % PHASES,
                destination_lengths[n % KINDS], ctl_lengths[n % KINDS], label);

        plain_traffic(64, label);
      end

    context_text = "summary";
    $display("outcomes:");
    foreach (outcome[key]) $display("  %-72s %5d", key, outcome[key]);
    $display("latency: done at most %0d cycles, time-out %0d to %0d cycles, refusal at most %0d cycles after unavailable",
             max_done_latency, timeout_latency_min, timeout_latency_max, max_refuse_latency);
    $display("accesses %0d, executions %0d, requests sent %0d", access_count, executions_total, sent.size());
    foreach (failures_by_rule[rule]) $display("failed rule %-24s %6d", rule, failures_by_rule[rule]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "bridge testbench failed");
    $finish;
  end

endmodule
