// Shared sizes, field positions and status codes of the scan filter.
package tsf_pkg;

  // SIZING
  localparam int LANES = 2;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLICES = 4;
  localparam int GLOBAL_LANES = SLICES * LANES;

  // BUSES
  localparam int BEAT_BITS = 256;
  localparam int ROW_BITS = 128;
  localparam int HDR_BITS = 48;
  localparam int TAG_BITS = 8;
  localparam int COUNT_BITS = 13;
  localparam int BEATS_BITS = 6;
  localparam int QUERY_BITS = 6;
  localparam int QUERIES = 64;

  // CREDITS
  localparam int DISP_CREDITS = 2;     // one per stream buffer
  localparam int ROW_CREDITS = 8;      // merger input FIFO depth per slice

  // ROW QUEUES
  localparam int LANE_INFLIGHT = 6;    // rows a lane may still emit after row_stall rises
  localparam int ROW_QUEUE_DEPTH = 12;

  // HEADER BEAT FIELDS
  localparam int H_SERIES_LSB = 0;
  localparam int H_QUERY_LSB = 32;
  localparam int H_PRED_LSB = 40;
  localparam int H_COUNT_LSB = 48;
  localparam int H_TS_BEATS_LSB = 64;
  localparam int H_VALUE_BEATS_LSB = 72;

  // DISPATCH HEADER FIELDS
  localparam int D_TAG_LSB = 0;
  localparam int D_COUNT_LSB = 8;
  localparam int D_TS_BEATS_LSB = 21;
  localparam int D_VALUE_BEATS_LSB = 27;
  localparam int D_PRED_LSB = 33;
  localparam int D_QVALID_BIT = 35;
  localparam int D_CUT_BIT = 0;        // on a last beat that is not the first

  // MARKER FIELDS
  localparam int M_TAG_LSB = 0;
  localparam int M_PASSED_LSB = 8;
  localparam int M_STATUS_LSB = 21;

  // PREDICATES
  localparam logic [1:0] PRED_RANGE = 2'd0;
  localparam logic [1:0] PRED_ABOVE = 2'd1;
  localparam logic [1:0] PRED_BELOW = 2'd2;
  localparam logic [1:0] PRED_ALL = 2'd3;

  // STATUSES
  localparam logic [2:0] ST_OK = 3'd0;
  localparam logic [2:0] ST_QUERY = 3'd1;
  localparam logic [2:0] ST_LENGTH = 3'd2;
  localparam logic [2:0] ST_OVERRUN = 3'd3;
  localparam logic [2:0] ST_FIELD = 3'd4;

  // RING
  localparam int RING_ADDR_BITS = 16;
  localparam int RING_DATA_BITS = 32;
  localparam logic [31:0] TOP_ID = 32'h7473_6601;
  localparam logic [31:0] SLICE_ID = 32'h7473_7301;

endpackage
