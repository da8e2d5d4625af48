module sgc_top
  import sgc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // ingress stream
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic                  in_valid,
  output logic                  in_ready,

  // egress stream
  output logic [BEAT_BITS-1:0]  out_data,
  output logic                  out_valid,
  input  logic                  out_ready,

  // register ring
  input  logic [RING_BITS-1:0]  ring_in,
  output logic [RING_BITS-1:0]  ring_out,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

  logic                                dec_valid;
  logic                                dec_ready;
  logic [1:0]                          dec_kind;
  logic                                dec_op;
  logic [7:0]                          dec_slot;
  logic [7:0]                          dec_scale;
  logic [7:0]                          dec_count;
  logic [1:0]                          dec_beat;
  logic [PAYLOAD_BITS-1:0]             dec_data;

  logic                                enc_valid;
  logic [1:0]                          enc_kind;
  logic [7:0]                          enc_slot;
  logic [7:0]                          enc_scale;
  logic [1:0]                          enc_beat;
  logic [PAYLOAD_BITS-1:0]             enc_data;
  logic [3:0]                          enc_credit;

  logic [LANES-1:0]                    li_valid;
  logic [LANES-1:0]                    li_ready;
  logic [LANES-1:0][1:0]               li_kind;
  logic [LANES-1:0]                    li_op;
  logic [LANES-1:0][5:0]               li_slot;
  logic [LANES-1:0][7:0]               li_scale;
  logic [LANES-1:0][7:0]               li_exp;
  logic [LANES-1:0]                    li_first;
  logic [LANES-1:0]                    li_last;
  logic [LANES-1:0][1:0]               li_beat;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]  li_data;

  logic [LANES-1:0]                    lo_valid;
  logic [LANES-1:0][1:0]               lo_kind;
  logic [LANES-1:0][5:0]               lo_slot;
  logic [LANES-1:0][7:0]               lo_scale;
  logic [LANES-1:0][1:0]               lo_beat;
  logic [LANES-1:0][PAYLOAD_BITS-1:0]  lo_data;

  // ring chain: top node, codec, lanes 0 to 3
  logic [LANES+1:0][RING_BITS-1:0]     ring;

  // the top's own chains are stitched in the flow
  assign scan_out[TOP_CHAINS-1:0] = '0;

  sgc_top_hub u_hub (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .ring_in    (ring_in),
    .ring_out   (ring[0]),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_kind   (dec_kind),
    .dec_op     (dec_op),
    .dec_slot   (dec_slot),
    .dec_scale  (dec_scale),
    .dec_count  (dec_count),
    .dec_beat   (dec_beat),
    .dec_data   (dec_data),
    .enc_valid  (enc_valid),
    .enc_kind   (enc_kind),
    .enc_slot   (enc_slot),
    .enc_scale  (enc_scale),
    .enc_beat   (enc_beat),
    .enc_data   (enc_data),
    .enc_credit (enc_credit),
    .li_valid   (li_valid),
    .li_ready   (li_ready),
    .li_kind    (li_kind),
    .li_op      (li_op),
    .li_slot    (li_slot),
    .li_scale   (li_scale),
    .li_exp     (li_exp),
    .li_first   (li_first),
    .li_last    (li_last),
    .li_beat    (li_beat),
    .li_data    (li_data),
    .lo_valid   (lo_valid),
    .lo_kind    (lo_kind),
    .lo_slot    (lo_slot),
    .lo_scale   (lo_scale),
    .lo_beat    (lo_beat),
    .lo_data    (lo_data)
  );

  sgc_codec u_codec (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_kind   (dec_kind),
    .dec_op     (dec_op),
    .dec_slot   (dec_slot),
    .dec_scale  (dec_scale),
    .dec_count  (dec_count),
    .dec_beat   (dec_beat),
    .dec_data   (dec_data),
    .enc_valid  (enc_valid),
    .enc_kind   (enc_kind),
    .enc_slot   (enc_slot),
    .enc_scale  (enc_scale),
    .enc_beat   (enc_beat),
    .enc_data   (enc_data),
    .enc_credit (enc_credit),
    .ring_in    (ring[0]),
    .ring_out   (ring[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS +: PART_CHAINS])
  );

  sgc_lane u_lane0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .li_valid   (li_valid[0]),
    .li_ready   (li_ready[0]),
    .li_kind    (li_kind[0]),
    .li_op      (li_op[0]),
    .li_slot    (li_slot[0]),
    .li_scale   (li_scale[0]),
    .li_exp     (li_exp[0]),
    .li_first   (li_first[0]),
    .li_last    (li_last[0]),
    .li_beat    (li_beat[0]),
    .li_data    (li_data[0]),
    .lo_valid   (lo_valid[0]),
    .lo_kind    (lo_kind[0]),
    .lo_slot    (lo_slot[0]),
    .lo_scale   (lo_scale[0]),
    .lo_beat    (lo_beat[0]),
    .lo_data    (lo_data[0]),
    .ring_in    (ring[1]),
    .ring_out   (ring[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 1 * PART_CHAINS +: PART_CHAINS])
  );

  sgc_lane u_lane1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .li_valid   (li_valid[1]),
    .li_ready   (li_ready[1]),
    .li_kind    (li_kind[1]),
    .li_op      (li_op[1]),
    .li_slot    (li_slot[1]),
    .li_scale   (li_scale[1]),
    .li_exp     (li_exp[1]),
    .li_first   (li_first[1]),
    .li_last    (li_last[1]),
    .li_beat    (li_beat[1]),
    .li_data    (li_data[1]),
    .lo_valid   (lo_valid[1]),
    .lo_kind    (lo_kind[1]),
    .lo_slot    (lo_slot[1]),
    .lo_scale   (lo_scale[1]),
    .lo_beat    (lo_beat[1]),
    .lo_data    (lo_data[1]),
    .ring_in    (ring[2]),
    .ring_out   (ring[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 2 * PART_CHAINS +: PART_CHAINS])
  );

  sgc_lane u_lane2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .li_valid   (li_valid[2]),
    .li_ready   (li_ready[2]),
    .li_kind    (li_kind[2]),
    .li_op      (li_op[2]),
    .li_slot    (li_slot[2]),
    .li_scale   (li_scale[2]),
    .li_exp     (li_exp[2]),
    .li_first   (li_first[2]),
    .li_last    (li_last[2]),
    .li_beat    (li_beat[2]),
    .li_data    (li_data[2]),
    .lo_valid   (lo_valid[2]),
    .lo_kind    (lo_kind[2]),
    .lo_slot    (lo_slot[2]),
    .lo_scale   (lo_scale[2]),
    .lo_beat    (lo_beat[2]),
    .lo_data    (lo_data[2]),
    .ring_in    (ring[3]),
    .ring_out   (ring[4]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 3 * PART_CHAINS +: PART_CHAINS])
  );

  sgc_lane u_lane3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .li_valid   (li_valid[3]),
    .li_ready   (li_ready[3]),
    .li_kind    (li_kind[3]),
    .li_op      (li_op[3]),
    .li_slot    (li_slot[3]),
    .li_scale   (li_scale[3]),
    .li_exp     (li_exp[3]),
    .li_first   (li_first[3]),
    .li_last    (li_last[3]),
    .li_beat    (li_beat[3]),
    .li_data    (li_data[3]),
    .lo_valid   (lo_valid[3]),
    .lo_kind    (lo_kind[3]),
    .lo_slot    (lo_slot[3]),
    .lo_scale   (lo_scale[3]),
    .lo_beat    (lo_beat[3]),
    .lo_data    (lo_data[3]),
    .ring_in    (ring[4]),
    .ring_out   (ring[5]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_CHAINS + 4 * PART_CHAINS +: PART_CHAINS]),
    .scan_out   (scan_out[TOP_CHAINS + 4 * PART_CHAINS +: PART_CHAINS])
  );

  assign ring_out = ring[LANES+1];

endmodule
