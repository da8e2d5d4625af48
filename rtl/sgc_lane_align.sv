module sgc_lane_align (
  input  logic [3:0]  value,
  input  logic        left,
  input  logic        out_of_range,
  input  logic [4:0]  left_amount,
  input  logic [1:0]  right_amount,
  output logic [31:0] contribution,
  output logic        clamped
);

  logic [35:0] widened;
  logic [35:0] raised;
  logic [3:0]  lowered;
  logic        overflow;

  // left shift with room for the overflow check
  assign widened = {{32{value[3]}}, value};
  assign raised = widened << left_amount;
  assign overflow = out_of_range ? (value != 4'h0) : (raised[35:31] != {5{raised[31]}});

  // a right shift of three or more leaves only the sign
  assign lowered = $signed(value) >>> right_amount;

  always_comb begin
    if (!left) begin
      contribution = {{28{lowered[3]}}, lowered};
      clamped = 1'b0;
    end else if (overflow) begin
      contribution = value[3] ? 32'h8000_0000 : 32'h7fff_ffff;
      clamped = 1'b1;
    end else begin
      contribution = raised[31:0];
      clamped = 1'b0;
    end
  end

endmodule
