// ============================================================================
// host_pkg.sv    Host port status codes and indices
// ============================================================================

package host_pkg;

  // ---------------------------------------------------------------- bus status
  typedef enum logic [1:0] {
    BUS_DONE        = 2'd0,
    BUS_TIMEOUT     = 2'd1,
    BUS_REFUSED     = 2'd2,
    BUS_NO_REGISTER = 2'd3
  } bus_status_t;

  // ---------------------------------------------------------------- domains
  localparam int DOMAINS    = 3;
  localparam int DOMAIN_RX  = 0;
  localparam int DOMAIN_DEC = 1;
  localparam int DOMAIN_TX  = 2;

  // ---------------------------------------------------------------- LINK_EVENTS bits
  localparam int EVENT_CLOCK_LOST    = 0;
  localparam int EVENT_LANE_UNLOCKED = 1;
  localparam int EVENT_UNCORRECTABLE = 2;
  localparam int EVENT_DOMAIN_RESET  = 3;
  localparam int EVENT_LINK_UP       = 4;
  localparam int EVENT_BUS_TIMEOUT   = 5;
  localparam int EVENTS              = 6;

  // ---------------------------------------------------------------- ctl window
  localparam logic [31:0] ID_VALUE      = 32'h4653_504C;
  localparam logic [31:0] VERSION_VALUE = 32'h0002_0202;

  localparam logic [9:0] REG_ID              = 10'h000;
  localparam logic [9:0] REG_VERSION         = 10'h001;
  localparam logic [9:0] REG_SCRATCH         = 10'h002;
  localparam logic [9:0] REG_CONTROL         = 10'h003;
  localparam logic [9:0] REG_STATUS          = 10'h004;
  localparam logic [9:0] REG_LINK_EVENTS     = 10'h005;
  localparam logic [9:0] REG_IRQ_ENABLE      = 10'h006;
  localparam logic [9:0] REG_BUS_STATUS      = 10'h007;
  localparam logic [9:0] REG_LINK_DOWN_COUNT = 10'h008;

endpackage
