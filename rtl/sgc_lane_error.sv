module sgc_lane_error (
  input  logic [31:0] lowered,
  input  logic [3:0]  value,
  input  logic [3:0]  shift,
  output logic [32:0] error
);

  logic [32:0] scaled;

  // (sum - q * 2^k) >>> r' equals (sum >>> r') - q * 2^(k - r'), because q * 2^k is a multiple of 2^r'
  assign scaled = {{29{value[3]}}, value} << shift;
  assign error = {lowered[31], lowered} - scaled;

endmodule
