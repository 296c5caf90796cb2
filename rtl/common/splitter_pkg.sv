// ============================================================================
// splitter_pkg.sv    Link format constants and shared types
// ============================================================================

package splitter_pkg;

  // ---------------------------------------------------------------- wire
  localparam int LANES          = 4;
  localparam int PAIRS_PER_LANE = 4;
  localparam int INPUT_PAIRS    = LANES * PAIRS_PER_LANE;

  // ---------------------------------------------------------------- super-block
  localparam logic [31:0] SYNC_PATTERN   = 32'h3DEA_C815;  // h0 in bits 7:0
  localparam int          SB_SYMBOLS     = 4088;
  localparam int          SB_RX_CYCLES   = 2044;
  localparam int          SB_COLUMNS     = 1022;
  localparam int          HEADER_COLUMNS = 2;
  localparam int          BLOCKS_PER_SB  = 4;

  // ---------------------------------------------------------------- scrambler
  localparam logic [22:0] SCRAMBLER_SEED = 23'h7F_FFFF;    // XOR lane << 20

  // ---------------------------------------------------------------- code
  localparam int          RS_N           = 255;
  localparam int          RS_K           = 239;
  localparam int          RS_T           = 8;
  localparam logic [8:0]  GF_POLY        = 9'h11D;
  localparam int          DATA_COLUMNS   = 239;
  localparam int          PACKET_BEATS   = 238;

  // ---------------------------------------------------------------- packets
  localparam logic [7:0]  TYPE_CHUNK     = 8'hC3;
  localparam logic [7:0]  TYPE_PARAM     = 8'h5A;
  localparam logic [7:0]  GAP_BYTE       = 8'hE7;
  localparam int          MAX_CHUNK      = 960;
  localparam int          PARAM_BYTES    = 128;
  localparam int          PARAM_ROWS     = 8;

  // ---------------------------------------------------------------- queues
  localparam int          SLOTS          = 32;
  localparam int          SLOT_ROWS      = 120;
  localparam int          QUEUE_ROWS     = 4096;
  localparam int          RING_ENTRIES   = 8;
  localparam int          RING_BASE      = 3840;
  localparam int          RING_STRIDE    = 32;
  localparam int          MAX_SLICES     = 8;   // slices per line at most
  localparam int          QUEUE_CHUNKS   = 4;   // chunk lengths per queue descriptor

  // ---------------------------------------------------------------- output
  localparam logic [31:0] LINE_SYNC      = 32'h1ACF_FC1D;
  localparam logic [31:0] IDLE_WORD      = 32'h0000_0000;
  localparam int          TRAIL_CYCLES   = 18200;

  // ---------------------------------------------------------------- slot tables
  typedef struct packed {
    logic [13:0]                  lc;
    logic [7:0]                   pic;
    logic [11:0]                  ln;
    logic                         ps;
    logic                         blank;
    logic                         complete;
    logic [QUEUE_CHUNKS-1:0][9:0] length;   // length k of queue h = slice h*n/2 + k, 0 = none
  } descriptor_t;

  typedef struct packed {
    logic       valid;
    logic [7:0] pic;
  } ring_tag_t;

  // ---------------------------------------------------------------- capture record
  // Extractor state at each block start, before the block's changes, and
  // each recovered line start. The state fields follow every cycle and are
  // meant only where block_start is set.
  typedef struct packed {
    logic        link_up;
    logic        block_start;
    logic [9:0]  block_tag;         // super-block count in 7:0, block index in 9:8
    logic        line_known;
    logic [13:0] newest_lc;
    logic [11:0] newest_ln;
    logic [7:0]  pic;
    logic [3:0]  slices;
    logic [3:0]  previous_slices;
    logic [11:0] total;             // 0 without a clean parameter set
    logic        queuing;
    logic        blanked;
    logic        affected_valid;
    logic [13:0] affected_lc;
    logic [7:0]  affected_pic;
    logic        line_start;
    logic        picture_start;
    logic        inferred;
    logic [13:0] start_lc;
  } extract_state_t;

  // ---------------------------------------------------------------- register bus
  typedef struct packed {
    logic        write;
    logic [11:0] address;   // byte address within the domain window
    logic [31:0] data;
  } bus_request_t;

endpackage
