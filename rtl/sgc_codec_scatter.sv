module sgc_codec_scatter
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     stall,

  input  logic                     indexed_valid,
  input  logic [1:0]               indexed_kind,
  input  logic [24:0]              indexed_fields,
  input  logic [1:0]               indexed_beat,
  input  logic                     indexed_malformed,
  input  logic [COORDS-1:0]        indexed_listed,
  input  logic [COORDS*5-1:0]      indexed_positions,
  input  logic [PAYLOAD_BITS-1:0]  indexed_values,

  output logic                     block_valid,
  output logic [1:0]               block_kind,
  output logic [24:0]              block_fields,
  output logic [1:0]               block_beat,
  output logic                     block_malformed,
  output logic [PAYLOAD_BITS-1:0]  block_data
);

  logic                    stage_clock;
  logic [COORDS-1:0]       hit [COORDS];
  logic [PAYLOAD_BITS-1:0] dense;
  logic [3:0]              coordinate;

  sgc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (!stall),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  // one-hot position of every listed value
  always_comb begin
    for (int j = 0; j < COORDS; j++) begin
      for (int i = 0; i < COORDS; i++) begin
        hit[i][j] = indexed_listed[j] && (indexed_positions[5*j +: 5] == i[4:0]);
      end
    end
  end

  // crossbar
  always_comb begin
    for (int i = 0; i < COORDS; i++) begin
      coordinate = 4'd0;
      for (int j = 0; j < COORDS; j++) begin
        coordinate = coordinate | (indexed_values[4*j +: 4] & {4{hit[i][j]}});
      end
      dense[4*i +: 4] = coordinate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else if (!stall) begin
      block_valid <= indexed_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    block_kind <= indexed_kind;
    block_fields <= indexed_fields;
    block_beat <= indexed_beat;
    block_malformed <= indexed_malformed;
    block_data <= (indexed_kind == KIND_DATA) ? dense : indexed_values;
  end

endmodule
