module sgc_lane_random (
  input  logic        clk,
  input  logic        rst,

  input  logic        seed_valid,
  input  logic [31:0] seed,
  output logic        seeded,

  input  logic        advance,
  output logic [63:0] first,
  output logic [63:0] second
);

  localparam logic [31:0] SEED_HIGH = 32'h9E37_79B9;

  logic [63:0] state;
  logic [31:0] copy;
  logic        reload;

  function automatic logic [63:0] step(input logic [63:0] x);
    logic [63:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 7);
    y = y ^ (y << 17);
    return y;
  endfunction

  assign first = step(state);
  assign second = step(first);

  // a new seed is loaded only between two completing blocks, which take
  // their four outputs in two consecutive cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= {SEED_HIGH, 32'h0};
      copy <= 32'h0;
      reload <= 1'b0;
      seeded <= 1'b0;
    end else begin
      if (seed_valid) begin
        seeded <= 1'b1;
      end
      if (seed_valid && (seed != copy)) begin
        copy <= seed;
        reload <= 1'b1;
      end else if (reload && !advance) begin
        reload <= 1'b0;
      end
      if (advance) begin
        state <= second;
      end else if (reload) begin
        state <= {SEED_HIGH, copy};
      end
    end
  end

endmodule
