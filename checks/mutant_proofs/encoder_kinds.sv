module gold import sgc_pkg::*; (
  input logic clk, rst, enc_valid, input logic [1:0] kind_any, input logic [7:0] enc_slot, enc_scale,
  input logic [1:0] enc_beat, input logic [PAYLOAD_BITS-1:0] enc_data,
  output logic chunk_valid, output logic [227:0] chunk_bits, output logic [8:0] chunk_length,
  output logic chunk_start, chunk_end, chunk_residual);
  // no transfer carries kind 0, the pad kind, which the interface never offers on enc
  logic [1:0] enc_kind;
  assign enc_kind = (enc_valid && kind_any == KIND_PAD) ? KIND_DATA : kind_any;
  sgc_codec_encoder u (.clk, .rst, .scan_en(1'b0), .enc_valid, .enc_kind, .enc_slot, .enc_scale, .enc_beat, .enc_data,
    .chunk_valid, .chunk_bits, .chunk_length, .chunk_start, .chunk_end, .chunk_residual);
endmodule
module gate import sgc_pkg::*; (
  input logic clk, rst, enc_valid, input logic [1:0] kind_any, input logic [7:0] enc_slot, enc_scale,
  input logic [1:0] enc_beat, input logic [PAYLOAD_BITS-1:0] enc_data,
  output logic chunk_valid, output logic [227:0] chunk_bits, output logic [8:0] chunk_length,
  output logic chunk_start, chunk_end, chunk_residual);
  logic [1:0] enc_kind;
  assign enc_kind = (enc_valid && kind_any == KIND_PAD) ? KIND_DATA : kind_any;
  sgc_codec_encoder_mutant u (.clk, .rst, .scan_en(1'b0), .enc_valid, .enc_kind, .enc_slot, .enc_scale, .enc_beat, .enc_data,
    .chunk_valid, .chunk_bits, .chunk_length, .chunk_start, .chunk_end, .chunk_residual);
endmodule
