// Tabor-PBA configuration
package pba_config;

  // projection lanes per partition: 32 (8 channels a cycle) or 16 (4)
  localparam int PROJECTION_LANES = 32;

  // cycles per pair beat and per pair element
  localparam int BEAT_CYCLES = 32 / PROJECTION_LANES;
  localparam int ELEMENT_CYCLES = 16 * BEAT_CYCLES;

  // token kinds on the west port
  localparam logic [1:0] KIND_Q = 2'd0;
  localparam logic [1:0] KIND_K = 2'd1;
  localparam logic [1:0] KIND_V = 2'd2;
  localparam logic [1:0] KIND_G = 2'd3;

  // token lane kinds inside the block
  localparam logic [1:0] LANE_K = 2'd0;
  localparam logic [1:0] LANE_V = 2'd1;
  localparam logic [1:0] LANE_WEIGHT = 2'd2;

  // pair lane tag fields
  localparam int PAIR_TAG_WIDTH = 16;
  localparam int TOKEN_TAG_WIDTH = 13;
  localparam int QUERY_TAG_WIDTH = 7;

endpackage
