module sgc_lane_error (
  input  logic [31:0] sum,
  input  logic [3:0]  value,
  input  logic [4:0]  shift,
  output logic [32:0] error
);

  logic [32:0] scaled;

  assign scaled = {{29{value[3]}}, value} << shift;
  assign error = {sum[31], sum} - scaled;

endmodule
