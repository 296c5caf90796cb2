// ============================================================================
// host_port.sv    SPI host port, register bus and supervisor
// ============================================================================

module host_port
  import splitter_pkg::*;
  import host_pkg::*;
(
  // ctl clock domain
  input  logic                       clk,
  input  logic                       rst,

  // SPI pins
  input  logic                       spi_sck,
  input  logic                       spi_cs_n,
  input  logic                       spi_mosi,
  output logic                       spi_miso,
  output logic                       spi_miso_enable,
  output logic                       host_irq_n,

  // clock and reset sources
  input  logic                       board_rst_n,
  input  logic                       pll_dec_lock,
  input  logic                       pll_tx_lock,
  input  logic                       tx_clock_ready,
  input  logic                       fclk_toggle,

  // domain resets
  output logic                       rx_reset_request,
  output logic                       dec_reset_request,
  output logic                       tx_reset_request,
  output logic                       link_force_down,
  output logic                       rx_link_down,
  output logic                       rx_eclk_stop,
  output logic                       rx_gear_reset,
  input  logic         [DOMAINS-1:0] domain_in_reset,

  // domain status
  input  logic [3:0]                 lanes_locked,
  input  logic                       link_up,
  input  logic                       blank_active,
  input  logic                       uncorrectable_toggle,

  // bridges, index DOMAIN_RX, DOMAIN_DEC, DOMAIN_TX
  output logic         [DOMAINS-1:0] bridge_request,
  output bus_request_t [DOMAINS-1:0] bridge_payload,
  input  logic         [DOMAINS-1:0] bridge_acknowledge,
  input  logic  [DOMAINS-1:0][31:0]  bridge_read_data,
  input  logic         [DOMAINS-1:0] bridge_error
);

  // ------------------------------------------------------------------ SPI

  logic         access_valid;
  logic         access_ready;
  logic         access_write;
  logic [15:2]  access_address;
  logic [31:0]  access_write_data;
  logic         access_done;
  bus_status_t  access_status;
  logic [31:0]  access_read_data;

  spi_slave spi (
    .clk               (clk),
    .rst               (rst),
    .spi_sck           (spi_sck),
    .spi_cs_n          (spi_cs_n),
    .spi_mosi          (spi_mosi),
    .spi_miso          (spi_miso),
    .spi_miso_enable   (spi_miso_enable),
    .access_valid      (access_valid),
    .access_ready      (access_ready),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  // ------------------------------------------------------------------ register bus

  logic [3:0]         control;
  logic [31:0]        status_word;
  logic [EVENTS-2:0]  link_events;
  logic               link_down;
  logic [DOMAINS-1:0] domain_unavailable;

  register_bus registers (
    .clk                (clk),
    .rst                (rst),
    .access_valid       (access_valid),
    .access_ready       (access_ready),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_done        (access_done),
    .access_status      (access_status),
    .access_read_data   (access_read_data),
    .control            (control),
    .status_word        (status_word),
    .link_events        (link_events),
    .link_down          (link_down),
    .domain_unavailable (domain_unavailable),
    .host_irq_n         (host_irq_n),
    .bridge_request     (bridge_request),
    .bridge_payload     (bridge_payload),
    .bridge_acknowledge (bridge_acknowledge),
    .bridge_read_data   (bridge_read_data),
    .bridge_error       (bridge_error)
  );

  // ------------------------------------------------------------------ supervisor

  supervisor supervision (
    .clk                  (clk),
    .rst                  (rst),
    .board_rst_n          (board_rst_n),
    .pll_dec_lock         (pll_dec_lock),
    .pll_tx_lock          (pll_tx_lock),
    .tx_clock_ready       (tx_clock_ready),
    .fclk_toggle          (fclk_toggle),
    .control              (control),
    .domain_in_reset      (domain_in_reset),
    .lanes_locked         (lanes_locked),
    .link_up              (link_up),
    .blank_active         (blank_active),
    .uncorrectable_toggle (uncorrectable_toggle),
    .rx_reset_request     (rx_reset_request),
    .dec_reset_request    (dec_reset_request),
    .tx_reset_request     (tx_reset_request),
    .link_force_down      (link_force_down),
    .rx_link_down         (rx_link_down),
    .rx_eclk_stop         (rx_eclk_stop),
    .rx_gear_reset        (rx_gear_reset),
    .domain_unavailable   (domain_unavailable),
    .status_word          (status_word),
    .link_events          (link_events),
    .link_down            (link_down)
  );

endmodule
