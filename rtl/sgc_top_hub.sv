module sgc_top_hub
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                scan_en,
  input  logic                                test_mode,

  // register ring
  input  logic [RING_BITS-1:0]                ring_in,
  output logic [RING_BITS-1:0]                ring_out,

  // decoded frames from the codec
  input  logic                                dec_valid,
  output logic                                dec_ready,
  input  logic [1:0]                          dec_kind,
  input  logic                                dec_op,
  input  logic [7:0]                          dec_slot,
  input  logic [7:0]                          dec_scale,
  input  logic [7:0]                          dec_count,
  input  logic [1:0]                          dec_beat,
  input  logic [PAYLOAD_BITS-1:0]             dec_data,

  // blocks to the encoder
  output logic                                enc_valid,
  output logic [1:0]                          enc_kind,
  output logic [7:0]                          enc_slot,
  output logic [7:0]                          enc_scale,
  output logic [1:0]                          enc_beat,
  output logic [PAYLOAD_BITS-1:0]             enc_data,
  input  logic [3:0]                          enc_credit,

  // lanes
  output logic [LANES-1:0]                    li_valid,
  input  logic [LANES-1:0]                    li_ready,
  output logic [LANES-1:0][1:0]               li_kind,
  output logic [LANES-1:0]                    li_op,
  output logic [LANES-1:0][5:0]               li_slot,
  output logic [LANES-1:0][7:0]               li_scale,
  output logic [LANES-1:0][7:0]               li_exp,
  output logic [LANES-1:0]                    li_first,
  output logic [LANES-1:0]                    li_last,
  output logic [LANES-1:0][1:0]               li_beat,
  output logic [LANES-1:0][PAYLOAD_BITS-1:0]  li_data,

  input  logic [LANES-1:0]                    lo_valid,
  input  logic [LANES-1:0][1:0]               lo_kind,
  input  logic [LANES-1:0][5:0]               lo_slot,
  input  logic [LANES-1:0][7:0]               lo_scale,
  input  logic [LANES-1:0][1:0]               lo_beat,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0]  lo_data
);

  logic                  rst;
  logic                  rst_early;
  logic                  ring_rst;

  dec_frame_t            head;
  logic                  head_valid;
  logic                  pass;

  logic                  debug_start;
  logic [7:0]            debug_slot;
  logic                  debug_pending;
  logic                  debug_done;
  logic [31:0]           debug_value;

  logic                  next_valid;
  logic [1:0]            next_kind;
  logic                  next_op;
  logic [1:0]            next_lane;

  logic [LANES-1:0]      push;
  lane_entry_t           entry;
  logic [LANES-1:0][1:0] lane_fill;
  logic [LANES-1:0]      request;
  logic [LANES-1:0]      request_save;
  logic [LANES-1:0]      grant;

  logic                  closed_drop;
  logic                  residual_reject;
  logic                  open_abort;
  logic                  completion;
  logic                  save_accepted;

  logic                  sent_block;
  logic                  sent_save_end;
  logic                  completions_outstanding;
  logic                  save_in_flight;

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

  // ingress queue and admission
  sgc_top_ingress u_ingress (
    .clk        (clk),
    .rst        (rst),
    .rst_early  (rst_early),
    .scan_en    (scan_en),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_kind   (dec_kind),
    .dec_op     (dec_op),
    .dec_slot   (dec_slot),
    .dec_scale  (dec_scale),
    .dec_count  (dec_count),
    .dec_beat   (dec_beat),
    .dec_data   (dec_data),
    .head_valid (head_valid),
    .head       (head),
    .pop        (pass)
  );

  sgc_top_admit u_admit (
    .head_valid              (head_valid),
    .head                    (head),
    .debug_pending           (debug_pending),
    .lane_fill               (lane_fill),
    .next_valid              (next_valid),
    .next_kind               (next_kind),
    .next_op                 (next_op),
    .next_lane               (next_lane),
    .completions_outstanding (completions_outstanding),
    .save_in_flight          (save_in_flight),
    .pass                    (pass)
  );

  // slot tracker
  sgc_top_tracker u_tracker (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .head            (head),
    .pass            (pass),
    .debug_start     (debug_start),
    .debug_slot      (debug_slot),
    .debug_pending   (debug_pending),
    .next_valid      (next_valid),
    .next_kind       (next_kind),
    .next_op         (next_op),
    .next_lane       (next_lane),
    .push            (push),
    .entry           (entry),
    .closed_drop     (closed_drop),
    .residual_reject (residual_reject),
    .open_abort      (open_abort),
    .completion      (completion),
    .save_accepted   (save_accepted),
    .debug_done      (debug_done),
    .debug_value     (debug_value)
  );

  // dispatch queues
  for (genvar k = 0; k < LANES; k++) begin : g_dispatch
    sgc_top_dispatch u_dispatch (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .push         (push[k]),
      .entry        (entry),
      .fill         (lane_fill[k]),
      .request      (request[k]),
      .request_save (request_save[k]),
      .grant        (grant[k]),
      .li_valid     (li_valid[k]),
      .li_ready     (li_ready[k]),
      .li_kind      (li_kind[k]),
      .li_op        (li_op[k]),
      .li_slot      (li_slot[k]),
      .li_scale     (li_scale[k]),
      .li_exp       (li_exp[k]),
      .li_first     (li_first[k]),
      .li_last      (li_last[k]),
      .li_beat      (li_beat[k]),
      .li_data      (li_data[k])
    );
  end

  // collect and egress credits
  sgc_top_collect u_collect (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .lo_valid      (lo_valid),
    .lo_kind       (lo_kind),
    .lo_slot       (lo_slot),
    .lo_scale      (lo_scale),
    .lo_beat       (lo_beat),
    .lo_data       (lo_data),
    .enc_valid     (enc_valid),
    .enc_kind      (enc_kind),
    .enc_slot      (enc_slot),
    .enc_scale     (enc_scale),
    .enc_beat      (enc_beat),
    .enc_data      (enc_data),
    .sent_block    (sent_block),
    .sent_save_end (sent_save_end)
  );

  sgc_top_egress u_egress (
    .clk                     (clk),
    .rst                     (rst),
    .rst_n                   (rst_n),
    .enc_credit              (enc_credit),
    .request                 (request),
    .request_save            (request_save),
    .grant                   (grant),
    .completion              (completion),
    .save_accepted           (save_accepted),
    .sent_block              (sent_block),
    .sent_save_end           (sent_save_end),
    .completions_outstanding (completions_outstanding),
    .save_in_flight          (save_in_flight)
  );

  // registers
  sgc_top_regs u_regs (
    .clk             (clk),
    .rst             (rst),
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .closed_drop     (closed_drop),
    .residual_reject (residual_reject),
    .open_abort      (open_abort),
    .completion      (completion),
    .debug_start     (debug_start),
    .debug_slot      (debug_slot),
    .debug_done      (debug_done),
    .debug_value     (debug_value)
  );

endmodule
