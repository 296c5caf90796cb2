// ============================================================================
// register_bus.sv    ctl window registers and domain bridges
// ============================================================================

module register_bus
  import splitter_pkg::*;
  import host_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // access from the SPI slave
  input  logic                       access_valid,
  output logic                       access_ready,
  input  logic                       access_write,
  input  logic [15:2]                access_address,
  input  logic [31:0]                access_write_data,
  output logic                       access_done,
  output bus_status_t                access_status,
  output logic [31:0]                access_read_data,

  // supervisor
  output logic [3:0]                 control,
  input  logic [31:0]                status_word,
  input  logic [EVENTS-2:0]          link_events,
  input  logic                       link_down,
  input  logic [DOMAINS-1:0]         domain_unavailable,
  output logic                       host_irq_n,

  // bridges, index DOMAIN_RX, DOMAIN_DEC, DOMAIN_TX
  output logic         [DOMAINS-1:0] bridge_request,
  output bus_request_t [DOMAINS-1:0] bridge_payload,
  input  logic         [DOMAINS-1:0] bridge_acknowledge,
  input  logic  [DOMAINS-1:0][31:0]  bridge_read_data,
  input  logic         [DOMAINS-1:0] bridge_error
);

  // ==========================================================================
  // Access sequence
  // ==========================================================================
  // Bits 15:12 alone select the window, so 0x2800 falls in the dec window.

  bus_request_t       command;
  logic               busy;
  logic               accept;
  logic [3:0]         window;
  logic               ctl_access;
  logic               bridge_access;
  logic [DOMAINS-1:0] bridge_start;
  logic [DOMAINS-1:0] bridge_done;
  bus_status_t        bridge_status [DOMAINS];
  logic [31:0]        bridge_data   [DOMAINS];
  logic               ctl_decoded;
  logic [31:0]        ctl_read_data;

  assign access_ready  = !rst && !busy;
  assign accept        = access_valid && access_ready;
  assign window        = access_address[15:12];
  assign ctl_access    = accept && window == 4'h0;
  assign bridge_access = accept && window >= 4'h1 && window <= 4'h3;

  always_ff @(posedge clk)
    if (accept) begin
      command.write   <= access_write;
      command.address <= {access_address[11:2], 2'b00};
      command.data    <= access_write_data;
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy             <= 1'b0;
      bridge_start     <= '0;
      access_done      <= 1'b0;
      access_status    <= BUS_DONE;
      access_read_data <= '0;
    end else begin
      bridge_start <= '0;
      access_done  <= 1'b0;

      if (bridge_access) begin
        busy                            <= 1'b1;
        bridge_start[2'(window - 4'h1)] <= 1'b1;
      end else if (ctl_access && ctl_decoded) begin
        access_done      <= 1'b1;
        access_status    <= BUS_DONE;
        access_read_data <= ctl_read_data;
      end else if (accept) begin
        access_done      <= 1'b1;
        access_status    <= BUS_NO_REGISTER;
        access_read_data <= '0;
      end

      for (int d = 0; d < DOMAINS; d++)
        if (bridge_done[d]) begin
          busy             <= 1'b0;
          access_done      <= 1'b1;
          access_status    <= bridge_status[d];
          access_read_data <= bridge_data[d];
        end
    end
  end

  // ==========================================================================
  // Bridges
  // ==========================================================================

  for (genvar d = 0; d < DOMAINS; d++) begin : g_bridge
    bus_bridge bridge (
      .clk                (clk),
      .rst                (rst),
      .start              (bridge_start[d]),
      .command            (command),
      .unavailable        (domain_unavailable[d]),
      .done               (bridge_done[d]),
      .status             (bridge_status[d]),
      .read_data          (bridge_data[d]),
      .request_toggle     (bridge_request[d]),
      .request_payload    (bridge_payload[d]),
      .acknowledge_toggle (bridge_acknowledge[d]),
      .response_data      (bridge_read_data[d]),
      .response_error     (bridge_error[d])
    );
  end

  // ==========================================================================
  // ctl window
  // ==========================================================================

  logic [9:0]         offset;
  logic               ctl_write;
  logic [31:0]        scratch;
  logic [EVENTS-1:0]  events;
  logic [EVENTS-1:0]  irq_enable;
  logic [EVENTS-1:0]  event_set;
  logic [EVENTS-1:0]  event_clear;
  logic [1:0]         last_status;
  logic [15:0]        error_count;
  logic [31:0]        link_down_count;
  logic               count_clear;

  assign offset    = access_address[11:2];
  assign ctl_write = ctl_access && access_write;

  // ------------------------------------------------------------------ read

  always_comb begin
    ctl_decoded   = 1'b1;
    ctl_read_data = '0;

    unique case (offset)
      REG_ID:              ctl_read_data = ID_VALUE;
      REG_VERSION:         ctl_read_data = VERSION_VALUE;
      REG_SCRATCH:         ctl_read_data = scratch;
      REG_CONTROL:         ctl_read_data = 32'(control);
      REG_STATUS:          ctl_read_data = status_word;
      REG_LINK_EVENTS:     ctl_read_data = 32'(events);
      REG_IRQ_ENABLE:      ctl_read_data = 32'(irq_enable);
      REG_BUS_STATUS:      ctl_read_data = {error_count, 14'd0, last_status};
      REG_LINK_DOWN_COUNT: ctl_read_data = link_down_count;
      default:             ctl_decoded   = 1'b0;
    endcase
  end

  // ------------------------------------------------------------------ write
  // A CONTROL write lands with the done pulse, so the supervisor acts on it
  // in the cycle after the access completes.

  always_ff @(posedge clk)
    if (rst) begin
      scratch    <= '0;
      control    <= '0;
      irq_enable <= '0;
    end else if (ctl_write) begin
      unique case (offset)
        REG_SCRATCH:    scratch    <= access_write_data;
        REG_CONTROL:    control    <= access_write_data[3:0];
        REG_IRQ_ENABLE: irq_enable <= access_write_data[EVENTS-1:0];
        default: ;
      endcase
    end

  // ------------------------------------------------------------------ LINK_EVENTS
  // A hardware set wins over a host clear in the same cycle.

  always_comb begin
    event_set                    = EVENTS'(link_events);
    event_set[EVENT_BUS_TIMEOUT] = access_done && access_status == BUS_TIMEOUT;
  end
  assign event_clear = (ctl_write && offset == REG_LINK_EVENTS) ? access_write_data[EVENTS-1:0] : '0;

  always_ff @(posedge clk)
    if (rst) events <= '0;
    else     events <= (events & ~event_clear) | event_set;

  // ------------------------------------------------------------------ BUS_STATUS

  always_ff @(posedge clk)
    if (rst) begin
      last_status <= BUS_DONE;
      error_count <= '0;
    end else if (access_done) begin
      last_status <= access_status;
      if (access_status != BUS_DONE && error_count != 16'hFFFF)
        error_count <= error_count + 16'd1;
    end

  // ------------------------------------------------------------------ LINK_DOWN_COUNT
  // An increment in the clearing cycle is kept, so the counter then reads 1.

  assign count_clear = ctl_write && offset == REG_LINK_DOWN_COUNT;

  always_ff @(posedge clk)
    if (rst)
      link_down_count <= '0;
    else if (count_clear)
      link_down_count <= 32'(link_down);
    else if (link_down && link_down_count != 32'hFFFF_FFFF)
      link_down_count <= link_down_count + 32'd1;

  // ------------------------------------------------------------------ interrupt

  always_ff @(posedge clk)
    if (rst) host_irq_n <= 1'b1;
    else     host_irq_n <= !(|(events & irq_enable));

endmodule
