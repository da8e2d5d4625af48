module sgc_lane
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // blocks from the top
  input  logic                    li_valid,
  output logic                    li_ready,
  input  logic [1:0]              li_kind,
  input  logic                    li_op,
  input  logic [5:0]              li_slot,
  input  logic [7:0]              li_scale,
  input  logic [7:0]              li_exp,
  input  logic                    li_first,
  input  logic                    li_last,
  input  logic [1:0]              li_beat,
  input  logic [PAYLOAD_BITS-1:0] li_data,

  // requantized blocks and residual beats to the top
  output logic                    lo_valid,
  output logic [1:0]              lo_kind,
  output logic [5:0]              lo_slot,
  output logic [7:0]              lo_scale,
  output logic [1:0]              lo_beat,
  output logic [PAYLOAD_BITS-1:0] lo_data,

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

  logic [1:0]              held_kind;
  logic                    held_op;
  logic [5:0]              held_slot;
  logic [7:0]              held_scale;
  logic [7:0]              held_exp;
  logic                    held_first;
  logic                    held_last;
  logic [1:0]              held_beat;
  logic [PAYLOAD_BITS-1:0] held_data;
  logic [3:0]              held_exponent;
  logic                    accept;
  logic                    seeded;
  logic                    slot_pending;
  logic                    slot_buffered;
  logic                    residual_hold;
  logic                    completions_idle;

  logic [5:0]              issue_slot;
  logic [1:0]              issue_word;
  logic                    accumulator_read;
  logic                    residual_read;
  logic                    residual_bypass;
  logic                    residual_write;
  logic [7:0]              residual_address;
  logic [PAYLOAD_BITS-1:0] residual_wdata;
  logic                    exponent_write;
  logic [3:0]              exponent_value;
  logic                    block_start;
  logic                    completion_start;
  logic                    bypass_hit;
  logic [PAYLOAD_BITS-1:0] bypass_data;

  logic                    s1_data;
  logic                    s1_save;
  logic                    s1_first;
  logic                    s1_last;
  logic [5:0]              s1_slot;
  logic [1:0]              s1_word;
  logic [3:0]              s1_exponent;
  logic [7:0]              s1_exp;
  logic [7:0]              s1_limit;
  logic [255:0]            s2_contribution;
  logic                    s2_clamped;
  logic                    s3_data;
  logic                    s3_last;
  logic [5:0]              s3_slot;
  logic [1:0]              s3_word;
  logic [7:0]              s3_exp;
  logic [7:0]              s3_limit;
  logic [255:0]            s3_sum;

  logic [WORDS-1:0]        acc_ce;
  logic [WORDS-1:0]        acc_we;
  logic [5:0]              acc_addr [WORDS];
  logic [255:0]            acc_wdata;
  logic [255:0]            acc_rdata [WORDS];
  logic                    res_ce;
  logic                    res_we;
  logic [7:0]              res_addr;
  logic [PAYLOAD_BITS-1:0] res_wdata;
  logic [PAYLOAD_BITS-1:0] res_rdata;

  logic                    block_valid;
  logic [5:0]              block_slot;
  logic [7:0]              block_scale;
  logic [PAYLOAD_BITS-1:0] block_data;
  logic                    fill_valid;
  logic [1:0]              fill_word;
  logic [PAYLOAD_BITS-1:0] fill_data;
  logic [5:0]              fill_slot;
  logic [3:0]              fill_exponent;

  logic                    acc_sat_event;
  logic                    scale_sat_event;
  logic                    seed_valid;
  logic [31:0]             seed;

  // resets
  sgc_reset_sync u_core_reset (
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

  // input stage
  sgc_lane_input u_input (
    .clk              (clk),
    .rst              (rst),
    .rst_early        (rst_early),
    .scan_en          (scan_en),
    .li_valid         (li_valid),
    .li_ready         (li_ready),
    .li_kind          (li_kind),
    .li_op            (li_op),
    .li_slot          (li_slot),
    .li_scale         (li_scale),
    .li_exp           (li_exp),
    .li_first         (li_first),
    .li_last          (li_last),
    .li_beat          (li_beat),
    .li_data          (li_data),
    .held_kind        (held_kind),
    .held_op          (held_op),
    .held_slot        (held_slot),
    .held_scale       (held_scale),
    .held_exp         (held_exp),
    .held_first       (held_first),
    .held_last        (held_last),
    .held_beat        (held_beat),
    .held_data        (held_data),
    .accept           (accept),
    .seeded           (seeded),
    .slot_pending     (slot_pending),
    .slot_buffered    (slot_buffered),
    .residual_hold    (residual_hold),
    .completions_idle (completions_idle)
  );

  // issue and aligner
  sgc_lane_issue u_issue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .held_kind        (held_kind),
    .held_op          (held_op),
    .held_slot        (held_slot),
    .held_scale       (held_scale),
    .held_exp         (held_exp),
    .held_first       (held_first),
    .held_last        (held_last),
    .held_beat        (held_beat),
    .held_data        (held_data),
    .held_exponent    (held_exponent),
    .li_ready         (li_ready),
    .accept           (accept),
    .issue_slot       (issue_slot),
    .issue_word       (issue_word),
    .accumulator_read (accumulator_read),
    .residual_read    (residual_read),
    .residual_bypass  (residual_bypass),
    .residual_write   (residual_write),
    .residual_address (residual_address),
    .residual_wdata   (residual_wdata),
    .exponent_write   (exponent_write),
    .exponent_value   (exponent_value),
    .block_start      (block_start),
    .completion_start (completion_start),
    .s1_data          (s1_data),
    .s1_save          (s1_save),
    .s1_first         (s1_first),
    .s1_last          (s1_last),
    .s1_slot          (s1_slot),
    .s1_word          (s1_word),
    .s1_exponent      (s1_exponent),
    .s1_exp           (s1_exp),
    .s1_limit         (s1_limit),
    .s2_contribution  (s2_contribution),
    .s2_clamped       (s2_clamped)
  );

  // accumulator
  sgc_lane_accum u_accum (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .issue_slot       (issue_slot),
    .issue_word       (issue_word),
    .accumulator_read (accumulator_read),
    .s1_data          (s1_data),
    .s1_first         (s1_first),
    .s1_last          (s1_last),
    .s1_slot          (s1_slot),
    .s1_word          (s1_word),
    .s1_exponent      (s1_exponent),
    .s1_exp           (s1_exp),
    .s1_limit         (s1_limit),
    .residual_rdata   (res_rdata),
    .bypass_hit       (bypass_hit),
    .bypass_data      (bypass_data),
    .s2_contribution  (s2_contribution),
    .s2_clamped       (s2_clamped),
    .ram_ce           (acc_ce),
    .ram_we           (acc_we),
    .ram_addr         (acc_addr),
    .ram_wdata        (acc_wdata),
    .ram_rdata        (acc_rdata),
    .s3_data          (s3_data),
    .s3_last          (s3_last),
    .s3_slot          (s3_slot),
    .s3_word          (s3_word),
    .s3_exp           (s3_exp),
    .s3_limit         (s3_limit),
    .s3_sum           (s3_sum),
    .acc_sat_event    (acc_sat_event)
  );

  // one accumulator macro per block word
  for (genvar k = 0; k < WORDS; k++) begin : g_acc
    sgc_acc_ram u_acc_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (acc_ce[k]),
      .we      (acc_we[k]),
      .addr    (acc_addr[k]),
      .wdata   (acc_wdata),
      .rdata   (acc_rdata[k])
    );
  end

  // residual store
  sgc_lane_residual u_residual (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .held_slot        (held_slot),
    .completion_start (completion_start),
    .slot_pending     (slot_pending),
    .slot_buffered    (slot_buffered),
    .residual_hold    (residual_hold),
    .completions_idle (completions_idle),
    .held_exponent    (held_exponent),
    .issue_slot       (issue_slot),
    .issue_word       (issue_word),
    .residual_read    (residual_read),
    .residual_bypass  (residual_bypass),
    .residual_write   (residual_write),
    .residual_address (residual_address),
    .residual_wdata   (residual_wdata),
    .exponent_write   (exponent_write),
    .exponent_value   (exponent_value),
    .bypass_hit       (bypass_hit),
    .bypass_data      (bypass_data),
    .fill_valid       (fill_valid),
    .fill_word        (fill_word),
    .fill_data        (fill_data),
    .fill_slot        (fill_slot),
    .fill_exponent    (fill_exponent),
    .ram_ce           (res_ce),
    .ram_we           (res_we),
    .ram_addr         (res_addr),
    .ram_wdata        (res_wdata)
  );

  // coordinates 0 to 3 of a word in macro 0, 4 to 7 in macro 1
  sgc_res_ram u_res_ram0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (res_ce),
    .we      (res_we),
    .addr    (res_addr),
    .wdata   (res_wdata[63:0]),
    .rdata   (res_rdata[63:0])
  );

  sgc_res_ram u_res_ram1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (res_ce),
    .we      (res_we),
    .addr    (res_addr),
    .wdata   (res_wdata[127:64]),
    .rdata   (res_rdata[127:64])
  );

  // requantizer
  sgc_lane_requant u_requant (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .s3_data         (s3_data),
    .s3_last         (s3_last),
    .s3_slot         (s3_slot),
    .s3_word         (s3_word),
    .s3_exp          (s3_exp),
    .s3_limit        (s3_limit),
    .s3_sum          (s3_sum),
    .seed_valid      (seed_valid),
    .seed            (seed),
    .seeded          (seeded),
    .block_valid     (block_valid),
    .block_slot      (block_slot),
    .block_scale     (block_scale),
    .block_data      (block_data),
    .scale_sat_event (scale_sat_event),
    .fill_valid      (fill_valid),
    .fill_word       (fill_word),
    .fill_data       (fill_data),
    .fill_slot       (fill_slot),
    .fill_exponent   (fill_exponent)
  );

  // output port
  sgc_lane_output u_output (
    .clk           (clk),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .block_valid   (block_valid),
    .block_slot    (block_slot),
    .block_scale   (block_scale),
    .block_data    (block_data),
    .save_valid    (s1_save),
    .save_slot     (s1_slot),
    .save_exponent (s1_exponent),
    .save_beat     (s1_word),
    .save_data     (res_rdata),
    .lo_valid      (lo_valid),
    .lo_kind       (lo_kind),
    .lo_slot       (lo_slot),
    .lo_scale      (lo_scale),
    .lo_beat       (lo_beat),
    .lo_data       (lo_data)
  );

  // ring node and registers
  sgc_lane_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .acc_sat_event   (acc_sat_event),
    .scale_sat_event (scale_sat_event),
    .block_event     (block_start),
    .seed_valid      (seed_valid),
    .seed            (seed)
  );

  // chains are stitched by the layout flow
  assign scan_out = '0;

endmodule
