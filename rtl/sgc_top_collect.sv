module sgc_top_collect
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic [LANES-1:0]                    lo_valid,
  input  logic [LANES-1:0][1:0]               lo_kind,
  input  logic [LANES-1:0][5:0]               lo_slot,
  input  logic [LANES-1:0][7:0]               lo_scale,
  input  logic [LANES-1:0][1:0]               lo_beat,
  input  logic [LANES-1:0][PAYLOAD_BITS-1:0]  lo_data,

  output logic                                enc_valid,
  output logic [1:0]                          enc_kind,
  output logic [7:0]                          enc_slot,
  output logic [7:0]                          enc_scale,
  output logic [1:0]                          enc_beat,
  output logic [PAYLOAD_BITS-1:0]             enc_data,

  output logic                                sent_block,
  output logic                                sent_save_end
);

  lane_result_t           head [LANES];
  logic [LANES-1:0]       head_valid;
  logic [LANES-1:0]       saving;
  logic [LANES-1:0]       pop;
  logic [1:0]             pick;
  logic                   any;
  logic [1:0]             last_served;
  logic                   residual_first;
  lane_result_t           chosen;
  logic                   output_enable;
  logic                   output_gclk;

  // lo has no ready, so these two entries hold only while every lane sends at
  // most one block in four cycles, apart from the four beats of a save
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    lane_result_t entry_even;
    lane_result_t entry_odd;
    lane_result_t incoming;
    lane_result_t second;
    logic [1:0]   count;
    logic         write_pointer;
    logic         read_pointer;
    logic         even_gclk;
    logic         odd_gclk;

    assign incoming = {lo_kind[k], lo_slot[k], lo_scale[k], lo_beat[k], lo_data[k]};

    sgc_clock_gate u_even_gate (
      .clk     (clk),
      .enable  (lo_valid[k] && !write_pointer),
      .scan_en (scan_en),
      .gclk    (even_gclk)
    );

    sgc_clock_gate u_odd_gate (
      .clk     (clk),
      .enable  (lo_valid[k] && write_pointer),
      .scan_en (scan_en),
      .gclk    (odd_gclk)
    );

    always_ff @(posedge even_gclk) begin
      entry_even <= incoming;
    end

    always_ff @(posedge odd_gclk) begin
      entry_odd <= incoming;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        count <= 2'd0;
        write_pointer <= 1'b0;
        read_pointer <= 1'b0;
      end else begin
        count <= count + {1'b0, lo_valid[k]} - {1'b0, pop[k]};
        if (lo_valid[k]) begin
          write_pointer <= !write_pointer;
        end
        if (pop[k]) begin
          read_pointer <= !read_pointer;
        end
      end
    end

    // an overflow here would lose a finished block, because lo has no ready.
    // the check waits for the reset pin as well, because from a random start the
    // synchronized reset can read 0 before the pin's reset has reached it, and it
    // skips unknown queue state, which a four-state start holds until the first reset.
    no_overflow: assert property (@(posedge clk)
      disable iff (!rst_n || (rst !== 1'b0) || $isunknown({lo_valid[k], count, pop[k]}))
      !(lo_valid[k] && (count == 2'd2) && !pop[k]));

    assign head[k] = read_pointer ? entry_odd : entry_even;
    assign second = read_pointer ? entry_even : entry_odd;
    assign head_valid[k] = (count != 2'd0);

    // a lane holding a residual beat anywhere in its queue is served first,
    // so the four beats of a save reach the encoder back to back
    assign saving[k] = (head_valid[k] && (head[k].kind == KIND_RESIDUAL))
                    || ((count == 2'd2) && (second.kind == KIND_RESIDUAL));
  end

  // residual beats first, then round robin over the lanes
  always_comb begin
    residual_first = |saving;
    pick = last_served;
    for (int step = LANES; step >= 1; step--) begin
      if (head_valid[2'(last_served + step)]) begin
        pick = 2'(last_served + step);
      end
    end
    for (int k = LANES - 1; k >= 0; k--) begin
      if (saving[k]) begin
        pick = 2'(k);
      end
    end
  end

  assign any = |head_valid;
  assign chosen = head[pick];

  for (genvar k = 0; k < LANES; k++) begin : g_pop
    assign pop[k] = any && (pick == k);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_served <= 2'd0;
      enc_valid <= 1'b0;
    end else begin
      if (any && !residual_first) begin
        last_served <= pick;
      end
      enc_valid <= any;
    end
  end

  assign output_enable = any;

  sgc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_enable),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    enc_kind <= chosen.kind;
    enc_slot <= {chosen.slot, pick};
    enc_scale <= chosen.scale;
    enc_beat <= chosen.beat;
    enc_data <= chosen.data;
  end

  assign sent_block = enc_valid && (enc_kind == KIND_DATA);
  assign sent_save_end = enc_valid && (enc_kind == KIND_RESIDUAL) && (enc_beat == 2'd3);

endmodule
