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

  logic                    rst;
  logic                    rst_early;
  logic                    ring_rst;
  logic                    stall;

  logic [4*BEAT_BITS-1:0]  window;
  logic [3:0]              written;
  logic [3:0]              oldest;

  logic                    item_valid;
  logic                    item_ready;
  logic [1:0]              item_kind;
  logic [31:2]             item_header;
  logic [1:0]              item_beat;
  logic                    item_malformed;
  logic [9:0]              item_body_address;
  logic [8:0]              item_value_offset;

  logic                    aligned_valid;
  logic [1:0]              aligned_kind;
  logic [31:2]             aligned_header;
  logic [1:0]              aligned_beat;
  logic                    aligned_malformed;
  logic [159:0]            aligned_deltas;
  logic [PAYLOAD_BITS-1:0] aligned_values;

  logic                    indexed_valid;
  logic [1:0]              indexed_kind;
  logic [24:0]             indexed_fields;
  logic [1:0]              indexed_beat;
  logic                    indexed_malformed;
  logic [COORDS-1:0]       indexed_listed;
  logic [COORDS*5-1:0]     indexed_zeros;
  logic [PAYLOAD_BITS-1:0] indexed_values;

  logic                    block_valid;
  logic [1:0]              block_kind;
  logic [24:0]             block_fields;
  logic [1:0]              block_beat;
  logic                    block_malformed;
  logic [PAYLOAD_BITS-1:0] block_data;

  logic                    count_malformed;
  logic                    count_frame;

  logic                    chunk_valid;
  logic [227:0]            chunk_bits;
  logic [8:0]              chunk_length;
  logic                    chunk_start;
  logic                    chunk_end;
  logic                    chunk_residual;

  logic                    beat_valid;
  logic [BEAT_BITS-1:0]    beat_data;
  logic [1:0]              early_credit;
  logic                    frame_packed;

  // resets
  sgc_reset_sync u_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst),
    .rst_early (rst_early)
  );

  sgc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst),
    .rst_early ()
  );

  // ingress
  sgc_codec_ingress u_ingress (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .scan_en   (scan_en),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .oldest    (oldest),
    .window    (window),
    .written   (written)
  );

  sgc_codec_parser u_parser (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .window             (window),
    .written            (written),
    .oldest             (oldest),
    .item_valid         (item_valid),
    .item_kind          (item_kind),
    .item_header        (item_header),
    .item_beat          (item_beat),
    .item_malformed     (item_malformed),
    .item_ready         (item_ready),
    .item_body_address  (item_body_address),
    .item_value_offset  (item_value_offset)
  );

  sgc_codec_aligner u_aligner (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .window             (window),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_kind          (item_kind),
    .item_header        (item_header),
    .item_beat          (item_beat),
    .item_malformed     (item_malformed),
    .item_body_address  (item_body_address),
    .item_value_offset  (item_value_offset),
    .aligned_valid      (aligned_valid),
    .aligned_kind       (aligned_kind),
    .aligned_header     (aligned_header),
    .aligned_beat       (aligned_beat),
    .aligned_malformed  (aligned_malformed),
    .aligned_deltas     (aligned_deltas),
    .aligned_values     (aligned_values)
  );

  sgc_codec_delta u_delta (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .aligned_valid      (aligned_valid),
    .aligned_kind       (aligned_kind),
    .aligned_header     (aligned_header),
    .aligned_beat       (aligned_beat),
    .aligned_malformed  (aligned_malformed),
    .aligned_deltas     (aligned_deltas),
    .aligned_values     (aligned_values),
    .indexed_valid      (indexed_valid),
    .indexed_kind       (indexed_kind),
    .indexed_fields     (indexed_fields),
    .indexed_beat       (indexed_beat),
    .indexed_malformed  (indexed_malformed),
    .indexed_listed     (indexed_listed),
    .indexed_zeros      (indexed_zeros),
    .indexed_values     (indexed_values)
  );

  sgc_codec_scatter u_scatter (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .stall              (stall),
    .indexed_valid      (indexed_valid),
    .indexed_kind       (indexed_kind),
    .indexed_fields     (indexed_fields),
    .indexed_beat       (indexed_beat),
    .indexed_malformed  (indexed_malformed),
    .indexed_listed     (indexed_listed),
    .indexed_zeros      (indexed_zeros),
    .indexed_values     (indexed_values),
    .block_valid        (block_valid),
    .block_kind         (block_kind),
    .block_fields       (block_fields),
    .block_beat         (block_beat),
    .block_malformed    (block_malformed),
    .block_data         (block_data)
  );

  sgc_codec_decout u_decout (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .stall              (stall),
    .block_valid        (block_valid),
    .block_kind         (block_kind),
    .block_fields       (block_fields),
    .block_beat         (block_beat),
    .block_malformed    (block_malformed),
    .block_data         (block_data),
    .dec_valid          (dec_valid),
    .dec_ready          (dec_ready),
    .dec_kind           (dec_kind),
    .dec_op             (dec_op),
    .dec_slot           (dec_slot),
    .dec_scale          (dec_scale),
    .dec_count          (dec_count),
    .dec_beat           (dec_beat),
    .dec_data           (dec_data),
    .count_malformed    (count_malformed),
    .count_frame        (count_frame)
  );

  // egress
  sgc_codec_encoder u_encoder (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .enc_valid          (enc_valid),
    .enc_kind           (enc_kind),
    .enc_slot           (enc_slot),
    .enc_scale          (enc_scale),
    .enc_beat           (enc_beat),
    .enc_data           (enc_data),
    .chunk_valid        (chunk_valid),
    .chunk_bits         (chunk_bits),
    .chunk_length       (chunk_length),
    .chunk_start        (chunk_start),
    .chunk_end          (chunk_end),
    .chunk_residual     (chunk_residual)
  );

  sgc_codec_packer u_packer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .chunk_valid        (chunk_valid),
    .chunk_bits         (chunk_bits),
    .chunk_length       (chunk_length),
    .chunk_start        (chunk_start),
    .chunk_end          (chunk_end),
    .chunk_residual     (chunk_residual),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .early_credit       (early_credit),
    .frame_packed       (frame_packed)
  );

  sgc_codec_skid u_skid (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .early_credit       (early_credit),
    .out_data           (out_data),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .enc_credit         (enc_credit)
  );

  // registers
  sgc_codec_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .count_malformed    (count_malformed),
    .count_frame        (count_frame),
    .count_frame_out    (frame_packed),
    .ring_in            (ring_in),
    .ring_out           (ring_out)
  );

  // chains are stitched in the flow
  assign scan_out = '0;

endmodule
