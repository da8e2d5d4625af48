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
  input  logic [COORDS*5-1:0]      indexed_zeros,
  input  logic [PAYLOAD_BITS-1:0]  indexed_values,

  output logic                     block_valid,
  output logic [1:0]               block_kind,
  output logic [24:0]              block_fields,
  output logic [1:0]               block_beat,
  output logic                     block_malformed,
  output logic [PAYLOAD_BITS-1:0]  block_data
);

  logic                    stage_clock;
  logic [COORDS-1:0]       move_valid [6];
  logic [3:0]              move_value [6][COORDS];
  logic [4:0]              move_zeros [6][COORDS];
  logic [PAYLOAD_BITS-1:0] dense;

  sgc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (!stall),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  // Expansion, the encoder's compaction run backwards. Listed value j moves
  // up by the zeros below its index, one bit of that count per step from the
  // highest, and no two ever meet.
  always_comb begin
    move_valid[0] = indexed_listed;
    for (int j = 0; j < COORDS; j++) begin
      move_value[0][j] = indexed_values[4*j +: 4];
      move_zeros[0][j] = indexed_zeros[5*j +: 5];
    end
    for (int step = 0; step < 5; step++) begin
      for (int i = 0; i < COORDS; i++) begin
        if ((i >= (16 >> step)) && move_valid[step][i - (16 >> step)] && move_zeros[step][i - (16 >> step)][4 - step]) begin
          move_valid[step+1][i] = 1'b1;
          move_value[step+1][i] = move_value[step][i - (16 >> step)];
          move_zeros[step+1][i] = move_zeros[step][i - (16 >> step)];
        end else begin
          move_valid[step+1][i] = move_valid[step][i] && !move_zeros[step][i][4 - step];
          move_value[step+1][i] = move_value[step][i];
          move_zeros[step+1][i] = move_zeros[step][i];
        end
      end
    end
    for (int i = 0; i < COORDS; i++) begin
      dense[4*i +: 4] = move_value[5][i] & {4{move_valid[5][i]}};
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
