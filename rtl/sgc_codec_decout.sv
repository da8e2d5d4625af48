module sgc_codec_decout
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_early,
  input  logic                     scan_en,
  output logic                     stall,

  input  logic                     block_valid,
  input  logic [1:0]               block_kind,
  input  logic [24:0]              block_fields,
  input  logic [1:0]               block_beat,
  input  logic                     block_malformed,
  input  logic [PAYLOAD_BITS-1:0]  block_data,

  output logic                     dec_valid,
  input  logic                     dec_ready,
  output logic [1:0]               dec_kind,
  output logic                     dec_op,
  output logic [7:0]               dec_slot,
  output logic [7:0]               dec_scale,
  output logic [7:0]               dec_count,
  output logic [1:0]               dec_beat,
  output logic [PAYLOAD_BITS-1:0]  dec_data,

  output logic                     count_malformed,
  output logic                     count_frame
);

  localparam int WORD_BITS = 2 + 1 + 8 + 8 + 8 + 2 + PAYLOAD_BITS;

  logic                 finished;
  logic                 push;
  logic [7:0]           scale;
  logic [WORD_BITS-1:0] word;
  logic                 spare_valid;
  logic [WORD_BITS-1:0] spare;
  logic                 spare_clock;
  logic                 output_clock;

  // frames leaving the pipeline
  assign finished = !stall && block_valid;
  assign push = finished && !block_malformed;
  assign count_malformed = finished && block_malformed;
  assign count_frame = push && ((block_kind != KIND_RESIDUAL) || (block_beat == 2'd0));

  // fields hold header bits [31:8] above the command's op bit
  always_comb begin
    case (block_kind)
      KIND_RESIDUAL: scale = {4'd0, block_fields[12:9]};
      KIND_COMMAND: scale = block_fields[24:17];
      default: scale = block_fields[16:9];
    endcase
  end

  assign word = {block_kind, block_fields[0], block_fields[8:1], scale, block_fields[16:9], block_beat, block_data};

  // One spare word behind the output flops covers the cycle in which the
  // registered stall has not yet stopped the pipeline. dec_ready reaches
  // every flop through one multiplexer.
  sgc_clock_gate u_spare_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare <= word;
  end

  sgc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  ((!dec_valid || dec_ready) && (spare_valid || push)),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {dec_kind, dec_op, dec_slot, dec_scale, dec_count, dec_beat, dec_data} <= spare_valid ? spare : word;
  end

  // dec_valid falls at the edge at which the core's reset starts
  always_ff @(posedge clk) begin
    if (rst_early) begin
      dec_valid <= 1'b0;
    end else if (dec_ready) begin
      dec_valid <= spare_valid || push;
    end else begin
      dec_valid <= dec_valid || spare_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      stall <= 1'b0;
    end else if (dec_ready) begin
      spare_valid <= spare_valid && push;
      stall <= spare_valid && push;
    end else begin
      spare_valid <= dec_valid ? (spare_valid || push) : (spare_valid && push);
      stall <= dec_valid ? (spare_valid || push) : (spare_valid && push);
    end
  end

endmodule
