module sgc_lane_round (
  input  logic [31:0] sum,
  input  logic [4:0]  shift,
  input  logic [30:0] outside,
  input  logic [7:0]  random,
  output logic [3:0]  value
);

  logic [11:0] window;
  logic [30:0] magnitude;
  logic        fits;
  logic        up;
  logic [3:0]  truncated;

  // window[11:8] holds sum >>> k, window[7:0] the eight fraction bits below it
  assign window = 12'($signed({sum, 8'h00}) >>> shift);
  assign truncated = window[11:8];

  // stochastic rounding
  assign up = (({1'b0, window[7:0]} + {1'b0, random}) >= 9'd256);

  // sum >>> k lies outside INT4 only when the scale saturated
  assign magnitude = sum[30:0] ^ {31{sum[31]}};
  assign fits = ((magnitude & outside) == 31'd0);

  always_comb begin
    if (!fits) begin
      value = sum[31] ? 4'h8 : 4'h7;
    end else if (up && (truncated == 4'h7)) begin
      value = 4'h7;
    end else begin
      value = truncated + {3'd0, up};
    end
  end

endmodule
