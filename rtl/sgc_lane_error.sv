module sgc_lane_error (
  input  logic [31:0] sum,
  input  logic [3:0]  value,
  input  logic [3:0]  exponent,
  input  logic [3:0]  shift,
  output logic [32:0] error
);

  logic [32:0] lowered;
  logic [32:0] scaled;

  // (sum - q * 2^k) >>> r' taken apart, since q * 2^k is a multiple of 2^r'
  assign lowered = $signed({sum[31], sum}) >>> exponent;
  assign scaled = {{29{value[3]}}, value} << shift;
  assign error = lowered - scaled;

endmodule
