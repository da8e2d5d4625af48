module sgc_lane_requant
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    s3_data,
  input  logic                    s3_last,
  input  logic [5:0]              s3_slot,
  input  logic [1:0]              s3_word,
  input  logic [7:0]              s3_exp,
  input  logic [7:0]              s3_limit,
  input  logic [255:0]            s3_sum,

  input  logic                    seed_valid,
  input  logic [31:0]             seed,
  output logic                    seeded,

  output logic                    block_valid,
  output logic [5:0]              block_slot,
  output logic [7:0]              block_scale,
  output logic [PAYLOAD_BITS-1:0] block_data,
  output logic                    scale_sat_event,

  output logic                    fill_valid,
  output logic [1:0]              fill_word,
  output logic [PAYLOAD_BITS-1:0] fill_data,
  output logic [5:0]              fill_slot,
  output logic [3:0]              fill_exponent
);

  localparam int STAGES = 5;

  logic                    feed;
  logic [30:0]             word_magnitude;
  logic [30:0]             partial_magnitude;
  logic [30:0]             magnitude;
  logic [5:0]              length;
  logic [4:0]              unlimited_shift;
  logic [8:0]              limit_length;
  logic [30:0]             limit_mask;
  logic                    saturated;
  logic                    k_valid;
  logic [4:0]              k_shift;
  logic                    k_sat;
  logic [5:0]              k_slot;
  logic [7:0]              k_exp;
  logic                    second_pair;
  logic [3:0]              residual_exponent;
  logic [5:0]              outside_length;
  logic [30:0]             outside;
  logic [255:0]            line [1:STAGES];
  logic [STAGES-1:1]       line_valid;
  logic [255:0]            pair_low;
  logic [255:0]            pair_high;
  logic [63:0]             random_low;
  logic [63:0]             random_high;
  logic [31:0]             values_low;
  logic [31:0]             values_high;
  logic [63:0]             rounded_low;
  logic [63:0]             rounded_high;
  logic                    rounded_low_clk;
  logic                    rounded_high_clk;
  logic                    error_active;
  logic [1:0]              error_word;
  logic [3:0]              error_shift;
  logic [3:0]              error_exponent;
  logic [5:0]              error_slot;
  logic [31:0]             error_values;
  logic [263:0]            error;
  logic [263:0]            error_q;
  logic                    error_clk;

  assign feed = s3_data && s3_last;

  // block maximum as the OR of sign-folded sums
  always_comb begin
    word_magnitude = '0;
    for (int i = 0; i < LANE_COORDS; i++) begin
      word_magnitude = word_magnitude | (s3_sum[32*i +: 31] ^ {31{s3_sum[32*i+31]}});
    end
  end

  always_ff @(posedge clk) begin
    if (feed) begin
      partial_magnitude <= (s3_word == 2'd0) ? word_magnitude : (partial_magnitude | word_magnitude);
    end
  end

  assign magnitude = partial_magnitude | word_magnitude;

  // new shift k from the bit length, limited so the scale stays at or below 254
  always_comb begin
    length = 6'd0;
    for (int i = 0; i < 31; i++) begin
      if (magnitude[i]) begin
        length = 6'(i + 1);
      end
    end
  end

  assign unlimited_shift = (length > 6'd3) ? 5'(length - 6'd3) : 5'd0;
  assign limit_length = {1'b0, s3_limit} + 9'd3;
  assign limit_mask = (limit_length >= 9'd31) ? 31'd0 : (31'h7fff_ffff << limit_length[4:0]);
  assign saturated = |(magnitude & limit_mask);

  always_ff @(posedge clk) begin
    if (rst) begin
      k_valid <= 1'b0;
      second_pair <= 1'b0;
    end else begin
      k_valid <= feed && (s3_word == 2'd3);
      second_pair <= k_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (feed && (s3_word == 2'd3)) begin
      k_shift <= saturated ? s3_limit[4:0] : unlimited_shift;
      k_sat <= saturated;
      k_slot <= s3_slot;
      k_exp <= s3_exp;
    end
  end

  assign scale_sat_event = k_valid && k_sat;

  // sums wait here until k is known, and enter the last stage already shifted by r'
  assign residual_exponent = (k_shift > 5'd15) ? 4'(k_shift - 5'd15) : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[STAGES-2:1], feed};
    end
  end

  for (genvar n = 1; n <= STAGES; n++) begin : g_line
    logic         line_clk;
    logic         line_load;
    logic [255:0] line_in;
    logic [255:0] stored;

    if (n == 1) begin : g_first
      assign line_load = feed;
      assign line_in = s3_sum;
    end else if (n == STAGES) begin : g_last
      assign line_load = line_valid[n-1];
      for (genvar i = 0; i < LANE_COORDS; i++) begin : g_lower
        assign line_in[32*i +: 32] = $signed(line[n-1][32*i +: 32]) >>> residual_exponent;
      end
    end else begin : g_next
      assign line_load = line_valid[n-1];
      assign line_in = line[n-1];
    end

    sgc_clock_gate u_line_gate (
      .clk     (clk),
      .enable  (line_load),
      .scan_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      stored <= line_in;
    end

    assign line[n] = stored;
  end

  // words 0 and 1 round in the cycle after k, words 2 and 3 one cycle later
  assign pair_low = second_pair ? line[3] : line[4];
  assign pair_high = second_pair ? line[2] : line[3];
  assign outside_length = {1'b0, k_shift} + 6'd3;
  assign outside = 31'h7fff_ffff << outside_length;

  sgc_lane_random u_random (
    .clk        (clk),
    .rst        (rst),
    .seed_valid (seed_valid),
    .seed       (seed),
    .seeded     (seeded),
    .advance    (k_valid || second_pair),
    .first      (random_low),
    .second     (random_high)
  );

  for (genvar i = 0; i < LANE_COORDS; i++) begin : g_round
    sgc_lane_round u_round_low (
      .sum     (pair_low[32*i +: 32]),
      .shift   (k_shift),
      .outside (outside),
      .random  (random_low[8*i +: 8]),
      .value   (values_low[4*i +: 4])
    );

    sgc_lane_round u_round_high (
      .sum     (pair_high[32*i +: 32]),
      .shift   (k_shift),
      .outside (outside),
      .random  (random_high[8*i +: 8]),
      .value   (values_high[4*i +: 4])
    );
  end

  sgc_clock_gate u_rounded_low_gate (
    .clk     (clk),
    .enable  (k_valid),
    .scan_en (scan_en),
    .gclk    (rounded_low_clk)
  );

  always_ff @(posedge rounded_low_clk) begin
    rounded_low <= {values_high, values_low};
  end

  sgc_clock_gate u_rounded_high_gate (
    .clk     (clk),
    .enable  (second_pair),
    .scan_en (scan_en),
    .gclk    (rounded_high_clk)
  );

  always_ff @(posedge rounded_high_clk) begin
    rounded_high <= {values_high, values_low};
  end

  // requantized block
  assign block_valid = second_pair;
  assign block_slot = k_slot;
  assign block_scale = k_exp + {3'd0, k_shift};
  assign block_data = {values_high, values_low, rounded_low};

  // new residual one word a cycle, the error and then the clamp
  always_ff @(posedge clk) begin
    if (rst) begin
      error_active <= 1'b0;
      error_word <= 2'd0;
    end else if (k_valid) begin
      error_active <= 1'b1;
      error_word <= 2'd0;
    end else if (error_active) begin
      error_active <= (error_word != 2'd3);
      error_word <= error_word + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (k_valid) begin
      error_shift <= (k_shift > 5'd15) ? 4'd15 : k_shift[3:0];
      error_exponent <= residual_exponent;
      error_slot <= k_slot;
    end
  end

  always_comb begin
    case (error_word)
      2'd0: error_values = rounded_low[31:0];
      2'd1: error_values = rounded_low[63:32];
      2'd2: error_values = rounded_high[31:0];
      default: error_values = rounded_high[63:32];
    endcase
  end

  for (genvar i = 0; i < LANE_COORDS; i++) begin : g_error
    sgc_lane_error u_error (
      .lowered (line[STAGES][32*i +: 32]),
      .value   (error_values[4*i +: 4]),
      .shift   (error_shift),
      .error   (error[33*i +: 33])
    );
  end

  sgc_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_active),
    .scan_en (scan_en),
    .gclk    (error_clk)
  );

  always_ff @(posedge error_clk) begin
    error_q <= error;
    fill_exponent <= error_exponent;
    fill_word <= error_word;
    fill_slot <= error_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= error_active;
    end
  end

  for (genvar i = 0; i < LANE_COORDS; i++) begin : g_narrow
    sgc_lane_narrow u_narrow (
      .error    (error_q[33*i +: 33]),
      .residual (fill_data[16*i +: 16])
    );
  end

endmodule
