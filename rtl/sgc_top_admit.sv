module sgc_top_admit
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                    head_valid,
  input  dec_frame_t              head,
  input  logic                    debug_pending,

  input  logic [LANES-1:0][2:0]   lane_fill,

  input  logic                    next_valid,
  input  logic [1:0]              next_kind,
  input  logic                    next_op,
  input  logic [1:0]              next_lane,

  input  logic [6:0]              credits,
  input  logic [1:0]              reserving,
  input  logic                    completions_outstanding,
  input  logic                    save_in_flight,

  output logic                    pass
);

  logic       head_data;
  logic       head_save;
  logic       next_data;
  logic       next_save;
  logic [2:0] fill;
  logic       room;
  logic [6:0] need;
  logic       credit_ok;
  logic       save_ok;

  assign head_data = (head.kind == KIND_DATA);
  assign head_save = (head.kind == KIND_COMMAND) && (head.op == OP_SAVE);
  assign next_data = next_valid && (next_kind == KIND_DATA);
  assign next_save = next_valid && (next_kind == KIND_COMMAND) && (next_op == OP_SAVE);

  // lane queue room, counting the frame one stage ahead as if it went to the same lane
  assign fill = lane_fill[head.slot[1:0]];
  assign room = !fill[2] && !(fill[1] && next_valid && (next_lane == head.slot[1:0]));

  // credits, with the worst-case reservation of the frame one stage ahead and
  // the reservation that is being taken now
  always_comb begin
    need = {5'b00000, reserving};
    if (head_data) begin
      need = need + 7'd2;
    end else if (head_save) begin
      need = need + 7'd3;
    end
    if (next_data) begin
      need = need + 7'd2;
    end else if (next_save) begin
      need = need + 7'd3;
    end
  end

  assign credit_ok = (credits >= need);

  // a save waits for every completion ahead of it to reach the encoder, and
  // every frame waits behind a save until its last beat has reached the encoder
  assign save_ok = !save_in_flight && !next_save && !(head_save && (completions_outstanding || next_data));

  assign pass = head_valid && !debug_pending && room && credit_ok && save_ok;

endmodule
