// Field positions and sizes shared by the partitions.
package hje_pkg;

  // TUPLE
  localparam int TUPLE_W = 64;
  localparam int KEY_LSB = 32;

  // HASH FIELDS
  localparam int NODE_LSB = 0;
  localparam int SLICE_LSB = 3;
  localparam int BUCKET_LSB = 5;
  localparam int STASH_LSB = 14;
  localparam int BUCKET_W = 9;
  localparam int STASH_W = 7;

  // LANE BUS, SHUFFLE TO TOP
  // {probe, slice[1:0], stash[6:0], bucket[8:0], tuple[63:0]}
  localparam int LANE_W = 83;
  localparam int LANE_BUCKET_LSB = 64;
  localparam int LANE_STASH_LSB = 73;
  localparam int LANE_SLICE_LSB = 80;
  localparam int LANE_PROBE_BIT = 82;

  // SLICE INPUT BUS, TOP TO SLICE
  // {probe, stash[6:0], bucket[8:0], tuple[63:0]}
  localparam int SLICE_IN_W = 81;
  localparam int SLICE_IN_BUCKET_LSB = 64;
  localparam int SLICE_IN_STASH_LSB = 73;
  localparam int SLICE_IN_PROBE_BIT = 80;

  // MATCH BUS, SLICE TO TOP
  // {stash_hit, key[31:0], build_payload[31:0], probe_payload[31:0]}
  localparam int MATCH_W = 97;

  // BUFFER DEPTHS BEHIND CREDITS
  localparam int HOST_CREDITS = 4;
  localparam int LANE_CREDITS = 4;
  localparam int SLICE_IN_CREDITS = 10;
  localparam int MATCH_CREDITS = 4;

  // SEQUENCER STATES
  localparam logic [2:0] SEQ_IDLE = 3'd0;
  localparam logic [2:0] SEQ_BUILD = 3'd1;
  localparam logic [2:0] SEQ_BUILD_DONE = 3'd2;
  localparam logic [2:0] SEQ_PROBE = 3'd3;
  localparam logic [2:0] SEQ_PROBE_DONE = 3'd4;

  // LINK HEADER
  localparam logic [3:0] KIND_BATCH = 4'd1;
  localparam logic [3:0] KIND_CREDIT = 4'd2;
  localparam logic [3:0] KIND_RESET = 4'd15;
  localparam int HDR_KIND_LSB = 124;
  localparam int HDR_SRC_LSB = 121;
  localparam int HDR_DST_LSB = 118;
  localparam int HDR_PHASE_BIT = 117;
  localparam int HDR_JOIN_BIT = 116;
  localparam int HDR_EOS_BIT = 115;
  localparam int HDR_COUNT_LSB = 109;
  localparam int HDR_CREDIT_LSB = 93;
  localparam int HDR_CRC32_LSB = 61;
  localparam int HDR_CRC16_LSB = 0;
  localparam int RESET_RUN = 17;
  localparam int FABRIC_CREDITS = 4;
  localparam int LANE_SLOTS = 8;

  // SCAN
  localparam int SCAN_CHAINS = 6;

endpackage
