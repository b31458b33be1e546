// Widths, field positions, latencies and register addresses shared by the binner units.
package binner_pkg;

  // SCREEN AND TILES
  localparam int TILES_X = 16;
  localparam int TILES_Y = 8;
  localparam int TILE_COUNT = 128;
  localparam int TILE_PIXELS = 32;
  localparam int SCREEN_WIDTH = 512;
  localparam int SCREEN_HEIGHT = 256;
  localparam int TILE_WIDTH = 7;          // tile number y*16+x
  localparam int TILE_X_WIDTH = 4;
  localparam int TILE_Y_WIDTH = 3;

  // GROUPS
  localparam int GROUP_COUNT = 4;
  localparam int LOCAL_TILES = 32;
  localparam int LOCAL_TILE_WIDTH = 5;
  localparam int COUNT_WIDTH = 5;         // 0..16
  localparam int LIST_BUDGET = 16;
  localparam int SUBBIN_BUDGET = 16;
  localparam int POOL_SLOTS = 8;
  localparam int SLOT_WIDTH = 3;
  localparam int CREDIT_WIDTH = 4;
  localparam int HOLD_DEPTH_DEFAULT = 12;

  // Windows in flight between the stepper and a hold queue with the credit returned registered.
  localparam int HOLD_ALLOWANCE = 3;

  // Tile modes
  localparam logic [1:0] MODE_PRIMARY = 2'd0;
  localparam logic [1:0] MODE_SPLIT_PENDING = 2'd1;
  localparam logic [1:0] MODE_SPLIT = 2'd2;

  // Flush causes
  localparam int CAUSE_SUBBIN_FULL = 0;
  localparam int CAUSE_POOL_FULL = 1;

  // PRIMITIVE WORD
  localparam int PRIM_WIDTH = 128;
  localparam int COORD_WIDTH = 16;
  localparam int FRACTION_BITS = 4;
  localparam int PIXEL_WIDTH = 12;
  localparam int PRIM_X0_LSB = 0;
  localparam int PRIM_Y0_LSB = 16;
  localparam int PRIM_X1_LSB = 32;
  localparam int PRIM_Y1_LSB = 48;
  localparam int PRIM_X2_LSB = 64;
  localparam int PRIM_Y2_LSB = 80;
  localparam int PRIM_INDEX_LSB = 96;
  localparam int PRIM_FLAGS_LSB = 120;
  localparam int INDEX_WIDTH = 24;
  localparam int FLAGS_WIDTH = 8;
  localparam int FLAG_END_OF_PASS = 7;

  // ENTRY RECORD
  localparam int RECORD_WIDTH = 64;
  localparam int CLIP_WIDTH = 5;
  localparam int RECORD_INDEX_LSB = 0;
  localparam int RECORD_FLAGS_LSB = 24;
  localparam int RECORD_CX0_LSB = 32;
  localparam int RECORD_CX1_LSB = 37;
  localparam int RECORD_CY0_LSB = 42;
  localparam int RECORD_CY1_LSB = 47;
  localparam int RECORD_USED_BITS = 52;   // 63:52 are zero

  typedef struct packed {
    logic [11:0] zero;
    logic [4:0]  cy1;
    logic [4:0]  cy0;
    logic [4:0]  cx1;
    logic [4:0]  cx0;
    logic [7:0]  flags;
    logic [23:0] index;
  } record_t;

  // LIST OUTPUT WORD
  localparam int LIST_WIDTH = 80;
  localparam int LIST_TILE_LSB = 64;
  localparam int LIST_SUBBIN_LSB = 71;
  localparam int LIST_LAST_IN_LIST = 74;
  localparam int LIST_LAST_IN_PASS = 75;
  localparam int LIST_FLUSH = 76;
  localparam logic [2:0] SUBBIN_WHOLE = 3'd0;
  localparam logic [2:0] SUBBIN_QUADRANT0 = 3'd4;

  // DRAIN LATENCIES
  localparam int DRAIN_INFO_LATENCY = 2;  // info request to drain_info_ready_valid
  localparam int DRAIN_READ_LATENCY = 3;  // read request to drain_read_data_valid

  // REGISTER ADDRESSES
  localparam int ADDRESS_WIDTH = 12;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_TRACE_SELECT = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] ADDRESS_PRIMS_ACCEPTED = 12'h010;
  localparam logic [11:0] ADDRESS_PRIMS_CULLED = 12'h014;
  localparam logic [11:0] ADDRESS_APPENDS = 12'h018;
  localparam logic [11:0] ADDRESS_SPLITS = 12'h01C;
  localparam logic [11:0] ADDRESS_FLUSH_REQUESTS = 12'h020;
  localparam logic [11:0] ADDRESS_DRAINED_ENTRIES = 12'h024;
  localparam logic [11:0] ADDRESS_INPUT_STALLS = 12'h028;
  localparam logic [11:0] ADDRESS_IGNORED_FLUSHES = 12'h02C;

  // REGISTER FIELDS
  localparam int CONTROL_ENABLE = 0;
  localparam int CONTROL_FLUSH = 1;
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DRAINING = 1;
  localparam int STATUS_FLUSH_REQ = 2;
  localparam int STATUS_PASS_END_PENDING = 3;
  localparam int STATUS_CAUSE_LSB = 8;
  localparam int TRACE_SELECT_GROUP_LSB = 0;
  localparam int TRACE_SELECT_ENABLE = 4;
  localparam int TRACE_SELECT_SPARE = 8;
  localparam int COUNTER_CLEAR_BIT = 0;

  // COUNTERS
  localparam int COUNTER_COUNT = 8;
  localparam int COUNTER_PRIMS_ACCEPTED = 0;
  localparam int COUNTER_PRIMS_CULLED = 1;
  localparam int COUNTER_APPENDS = 2;
  localparam int COUNTER_SPLITS = 3;
  localparam int COUNTER_FLUSH_REQUESTS = 4;
  localparam int COUNTER_DRAINED_ENTRIES = 5;
  localparam int COUNTER_INPUT_STALLS = 6;
  localparam int COUNTER_IGNORED_FLUSHES = 7;

  // TRACE WORD
  localparam int TRACE_APPEND_VALID = 0;
  localparam int TRACE_TILE_LSB = 1;
  localparam int TRACE_COUNT_LSB = 6;
  localparam int TRACE_MODE_LSB = 11;
  localparam int TRACE_SPLIT_BUSY = 13;
  localparam int TRACE_QUEUE_NONEMPTY = 14;
  localparam int TRACE_STALL = 15;
  localparam int TRACE_CAUSE_LSB = 16;
  localparam int TRACE_GROUP_LSB = 18;
  localparam int TRACE_DRAINING = 20;
  localparam int TRACE_FLUSH_REQ = 21;
  localparam int TRACE_PASS_END_PENDING = 22;

endpackage
