module sgc_codec_aligner
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     stall,

  input  logic [4*BEAT_BITS-1:0]   window,
  input  logic                     item_valid,
  input  logic                     item_ready,
  input  logic [1:0]               item_kind,
  input  logic [31:2]              item_header,
  input  logic [1:0]               item_beat,
  input  logic                     item_malformed,
  input  logic [9:0]               item_body_address,
  input  logic [8:0]               item_value_offset,

  output logic                     aligned_valid,
  output logic [1:0]               aligned_kind,
  output logic [31:2]              aligned_header,
  output logic [1:0]               aligned_beat,
  output logic                     aligned_malformed,
  output logic [159:0]             aligned_deltas,
  output logic [PAYLOAD_BITS-1:0]  aligned_values
);

  logic                   stage_clock;
  logic [9:0]             value_address;
  logic [8*BEAT_BITS-1:0] doubled;

  logic                   coarse_valid;
  logic [1:0]             coarse_kind;
  logic [31:2]            coarse_header;
  logic [1:0]             coarse_beat;
  logic                   coarse_malformed;
  logic [222:0]           coarse_deltas;
  logic [190:0]           coarse_values;
  logic [5:0]             delta_fine;
  logic [5:0]             value_fine;

  sgc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (!stall),
    .scan_en (scan_en),
    .gclk    (stage_clock)
  );

  // Coarse rotation of the window in 64-bit steps, wrapping at beat 3. The
  // value address sum ends this cycle, so only its top four bits steer it.
  assign value_address = item_body_address + {1'b0, item_value_offset};
  assign doubled = {window, window};

  always_ff @(posedge clk) begin
    if (rst) begin
      coarse_valid <= 1'b0;
    end else if (!stall) begin
      coarse_valid <= item_valid && item_ready;
    end
  end

  always_ff @(posedge stage_clock) begin
    coarse_kind <= item_kind;
    coarse_header <= item_header;
    coarse_beat <= item_beat;
    coarse_malformed <= item_malformed;
    coarse_deltas <= 223'(doubled >> {item_body_address[9:6], 6'd0});
    coarse_values <= 191'(doubled >> {value_address[9:6], 6'd0});
    delta_fine <= item_body_address[5:0];
    value_fine <= value_address[5:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
    end else if (!stall) begin
      aligned_valid <= coarse_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    aligned_kind <= coarse_kind;
    aligned_header <= coarse_header;
    aligned_beat <= coarse_beat;
    aligned_malformed <= coarse_malformed;
    aligned_deltas <= 160'(coarse_deltas >> delta_fine);
    aligned_values <= PAYLOAD_BITS'(coarse_values >> value_fine);
  end

endmodule
