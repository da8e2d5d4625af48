module sgc_lane_add (
  input  logic [31:0] operand,
  input  logic [31:0] contribution,
  output logic [31:0] sum,
  output logic        clamped
);

  logic [32:0] total;

  assign total = {operand[31], operand} + {contribution[31], contribution};
  assign clamped = (total[32] != total[31]);
  assign sum = clamped ? (total[32] ? 32'h8000_0000 : 32'h7fff_ffff) : total[31:0];

endmodule
