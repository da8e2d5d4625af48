module sgc_top_admit
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                    head_valid,
  input  dec_frame_t              head,
  input  logic                    debug_pending,

  input  logic [LANES-1:0][1:0]   lane_fill,

  input  logic                    next_valid,
  input  logic [1:0]              next_kind,
  input  logic                    next_op,
  input  logic [1:0]              next_lane,

  input  logic                    completions_outstanding,
  input  logic                    save_in_flight,

  output logic                    pass
);

  logic       head_save;
  logic       next_data;
  logic       next_save;
  logic [1:0] fill;
  logic       room;
  logic       save_ok;

  assign head_save = (head.kind == KIND_COMMAND) && (head.op == OP_SAVE);
  assign next_data = next_valid && (next_kind == KIND_DATA);
  assign next_save = next_valid && (next_kind == KIND_COMMAND) && (next_op == OP_SAVE);

  // lane queue room, counting the frame one stage ahead as if it went to the same lane
  assign fill = lane_fill[head.slot[1:0]];
  assign room = (fill <= 2'd1) || ((fill == 2'd2) && !(next_valid && (next_lane == head.slot[1:0])));

  // a save waits for every completion ahead of it to reach the encoder, and
  // every frame waits behind a save until its last beat has reached the encoder
  assign save_ok = !save_in_flight && !next_save && !(head_save && (completions_outstanding || next_data));

  assign pass = head_valid && !debug_pending && room && save_ok;

endmodule
