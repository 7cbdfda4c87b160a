// -----------------------------------------------------------------------------
// stubcomp_pkg.sv
// Shared sizes and pipeline tag
// -----------------------------------------------------------------------------

package stubcomp_pkg;

  // Sizes
  localparam int NUM_LANES        = 8;
  localparam int MAX_TABLES       = 8;
  localparam int TABLE_ENTRIES    = 33;
  localparam int WORD_BITS        = 40;
  localparam int LEN_BITS         = 6;
  localparam int MAG_BITS         = 5;
  localparam int PAYLOAD_BITS     = 304;
  localparam int FRAME_WORDS      = 24;

  // Cycle tag, carried beside the data of each pipeline stage
  typedef struct packed {
    logic       active;
    logic       frame_first;
    logic       frame_last;
    logic       crossing_first;
    logic       crossing_last;
    logic [2:0] crossing;
    logic       parity;
    logic [7:0] frame_number;
  } cycle_tag_t;

endpackage
