package sgc_pkg;

  // sizes
  localparam int LANE_COORDS = 8;
  localparam int LANES = 4;
  localparam int COORDS = 32;
  localparam int WORDS = COORDS / LANE_COORDS;
  localparam int BEAT_BITS = 256;
  localparam int PAYLOAD_BITS = 128;
  localparam int SLOTS = 256;
  localparam int LOCAL_SLOTS = SLOTS / LANES;
  localparam int RING_BITS = 16;

  // frame and bus kinds
  localparam logic [1:0] KIND_PAD = 2'd0;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_RESIDUAL = 2'd2;
  localparam logic [1:0] KIND_COMMAND = 2'd3;

  // command opcodes
  localparam logic OP_OPEN = 1'b0;
  localparam logic OP_SAVE = 1'b1;

  // scan chains per partition
  localparam int TOP_CHAINS = 3;
  localparam int PART_CHAINS = 5;
  localparam int CHAINS = TOP_CHAINS + 5 * PART_CHAINS;

endpackage
