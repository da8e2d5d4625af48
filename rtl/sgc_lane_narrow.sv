module sgc_lane_narrow (
  input  logic [32:0] error,
  output logic [15:0] residual
);

  logic overflow;

  assign overflow = (error[32:15] != {18{error[15]}});
  assign residual = overflow ? (error[32] ? 16'h8000 : 16'h7fff) : error[15:0];

endmodule
