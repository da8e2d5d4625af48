module sgc_lane_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        event_seen,
  output logic [31:0] count
);

  logic low_full;

  // the high half steps on a registered all-ones flag of the low half, so no
  // carry runs through all 32 bits in one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 32'h0;
      low_full <= 1'b0;
    end else if (event_seen) begin
      count[15:0] <= count[15:0] + 16'h1;
      if (low_full) begin
        count[31:16] <= count[31:16] + 16'h1;
      end
      low_full <= (count[15:0] == 16'hfffe);
    end
  end

endmodule
