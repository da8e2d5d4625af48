module sgc_lane_narrow (
  input  logic [32:0] error,
  input  logic [3:0]  shift,
  output logic [15:0] residual
);

  logic [32:0] lowered;
  logic        overflow;

  assign lowered = $signed(error) >>> shift;
  assign overflow = (lowered[32:15] != {18{lowered[15]}});
  assign residual = overflow ? (lowered[32] ? 16'h8000 : 16'h7fff) : lowered[15:0];

endmodule
