module sgc_codec_delta
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     stall,

  input  logic                     aligned_valid,
  input  logic [1:0]               aligned_kind,
  input  logic [31:2]              aligned_header,
  input  logic [1:0]               aligned_beat,
  input  logic                     aligned_malformed,
  input  logic [159:0]             aligned_deltas,
  input  logic [PAYLOAD_BITS-1:0]  aligned_values,

  output logic                     indexed_valid,
  output logic [1:0]               indexed_kind,
  output logic [24:0]              indexed_fields,
  output logic [1:0]               indexed_beat,
  output logic                     indexed_malformed,
  output logic [COORDS-1:0]        indexed_listed,
  output logic [COORDS*5-1:0]      indexed_zeros,
  output logic [PAYLOAD_BITS-1:0]  indexed_values
);

  // Index j is j plus the sum of the first j + 1 deltas, and that sum is the
  // number of unlisted coordinates below it. The sums are kept modulo 32 with
  // a sticky carry, in a Sklansky tree split over two stages.
  logic             stage_clock;
  logic [2:0]       width;
  logic [4:0]       delta [COORDS];
  logic [4:0]       sum_low [4][COORDS];
  logic             over_low [4][COORDS];
  logic [4:0]       sum_high [3][COORDS];
  logic             over_high [3][COORDS];

  logic             partial_valid;
  logic [1:0]       partial_kind;
  logic [24:0]      partial_fields;
  logic [5:0]       partial_count;
  logic             close;
  logic [1:0]       partial_beat;
  logic             partial_malformed;
  logic [4:0]       partial_sum [COORDS];
  logic             partial_over [COORDS];
  logic [PAYLOAD_BITS-1:0] partial_values;

  logic [5:0]       count;
  logic [COORDS-1:0] listed;
  logic [COORDS-1:0] overflow;
  logic             index_error;

  sgc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (!stall),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  // unpack deltas of the frame's width
  assign width = aligned_header[26:24];

  always_comb begin
    for (int j = 0; j < COORDS; j++) begin
      case (width)
        3'd1: delta[j] = {4'd0, aligned_deltas[j]};
        3'd2: delta[j] = {3'd0, aligned_deltas[2*j +: 2]};
        3'd3: delta[j] = {2'd0, aligned_deltas[3*j +: 3]};
        3'd4: delta[j] = {1'd0, aligned_deltas[4*j +: 4]};
        3'd5: delta[j] = aligned_deltas[5*j +: 5];
        default: delta[j] = 5'd0;
      endcase
    end
  end

  // levels 1, 2 and 4
  always_comb begin
    for (int j = 0; j < COORDS; j++) begin
      sum_low[0][j] = delta[j];
      over_low[0][j] = 1'b0;
    end
    for (int level = 0; level < 3; level++) begin
      for (int j = 0; j < COORDS; j++) begin
        if (((j >> level) & 1) == 1) begin
          {over_low[level+1][j], sum_low[level+1][j]} = {1'b0, sum_low[level][((j >> level) << level) - 1]} + {1'b0, sum_low[level][j]};
          over_low[level+1][j] = over_low[level+1][j] || over_low[level][((j >> level) << level) - 1] || over_low[level][j];
        end else begin
          sum_low[level+1][j] = sum_low[level][j];
          over_low[level+1][j] = over_low[level][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else if (!stall) begin
      partial_valid <= aligned_valid;
    end
  end

  // a close leaves as an open command of no peers, which no well-formed open has, with beat 1
  assign close = (aligned_kind == KIND_COMMAND) && (aligned_header[3:2] == 2'd2);

  always_ff @(posedge stage_clock) begin
    partial_kind <= aligned_kind;
    partial_fields <= {aligned_header[31:24], close ? 8'd0 : aligned_header[23:16], aligned_header[15:8], aligned_header[2]};
    partial_count <= aligned_header[7:2];
    // a command's beat is otherwise 0, so bit 0 marks a close for the top in one bit
    partial_beat <= {aligned_beat[1], aligned_beat[0] || close};
    partial_malformed <= aligned_malformed;
    partial_sum <= sum_low[3];
    partial_over <= over_low[3];
    partial_values <= aligned_values;
  end

  // levels 8 and 16
  always_comb begin
    sum_high[0] = partial_sum;
    over_high[0] = partial_over;
    for (int level = 0; level < 2; level++) begin
      for (int j = 0; j < COORDS; j++) begin
        if (((j >> (level + 3)) & 1) == 1) begin
          {over_high[level+1][j], sum_high[level+1][j]} = {1'b0, sum_high[level][((j >> (level + 3)) << (level + 3)) - 1]} + {1'b0, sum_high[level][j]};
          over_high[level+1][j] = over_high[level+1][j] || over_high[level][((j >> (level + 3)) << (level + 3)) - 1] || over_high[level][j];
        end else begin
          sum_high[level+1][j] = sum_high[level][j];
          over_high[level+1][j] = over_high[level][j];
        end
      end
    end
  end

  // listed entries and index overflow
  assign count = partial_count;

  always_comb begin
    for (int j = 0; j < COORDS; j++) begin
      listed[j] = count > j[5:0];
      overflow[j] = over_high[2][j] || (sum_high[2][j] > 5'(31 - j));
    end
  end

  assign index_error = (partial_kind == KIND_DATA) && ((listed & overflow) != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      indexed_valid <= 1'b0;
    end else if (!stall) begin
      indexed_valid <= partial_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    indexed_kind <= partial_kind;
    indexed_fields <= partial_fields;
    indexed_beat <= partial_beat;
    indexed_malformed <= partial_malformed || index_error;
    indexed_listed <= listed;
    for (int j = 0; j < COORDS; j++) begin
      indexed_zeros[5*j +: 5] <= sum_high[2][j];
    end
    indexed_values <= partial_values;
  end

endmodule
