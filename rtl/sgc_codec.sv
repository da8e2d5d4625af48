module sgc_codec
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // ingress stream
  input  logic [BEAT_BITS-1:0]    in_data,
  input  logic                    in_valid,
  output logic                    in_ready,

  // egress stream
  output logic [BEAT_BITS-1:0]    out_data,
  output logic                    out_valid,
  input  logic                    out_ready,

  // decoded frames to the top
  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [1:0]              dec_kind,
  output logic                    dec_op,
  output logic [7:0]              dec_slot,
  output logic [7:0]              dec_scale,
  output logic [7:0]              dec_count,
  output logic [1:0]              dec_beat,
  output logic [PAYLOAD_BITS-1:0] dec_data,

  // blocks to encode from the top
  input  logic                    enc_valid,
  input  logic [1:0]              enc_kind,
  input  logic [7:0]              enc_slot,
  input  logic [7:0]              enc_scale,
  input  logic [1:0]              enc_beat,
  input  logic [PAYLOAD_BITS-1:0] enc_data,
  output logic [3:0]              enc_credit,

  // register ring
  input  logic [RING_BITS-1:0]    ring_in,
  output logic [RING_BITS-1:0]    ring_out,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out
);

endmodule
