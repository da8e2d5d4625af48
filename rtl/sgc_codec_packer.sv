module sgc_codec_packer
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     chunk_valid,
  input  logic [227:0]             chunk_bits,
  input  logic [8:0]               chunk_length,
  input  logic                     chunk_start,
  input  logic                     chunk_end,
  input  logic                     chunk_residual,

  output logic                     beat_valid,
  output logic [BEAT_BITS-1:0]     beat_data,
  output logic [1:0]               early_credit,
  output logic                     frame_packed
);

  logic [7:0]             fill;
  logic [BEAT_BITS-1:0]   partial;
  logic                   partial_clock;
  logic                   beat_clock;
  logic [1:0]             residual_opened;

  logic                   restart;
  logic [7:0]             base;
  logic [2*BEAT_BITS-1:0] placed;
  logic [BEAT_BITS-1:0]   kept;
  logic [2*BEAT_BITS-1:0] merged;
  logic [9:0]             total;
  logic                   emit;
  logic [BEAT_BITS-1:0]   emit_data;
  logic [BEAT_BITS-1:0]   next_partial;
  logic [7:0]             next_fill;
  logic [1:0]             opened;
  logic [1:0]             frame_opened;

  // a frame never starts in the last 31 bits of a beat
  assign restart = chunk_start && (fill > 8'd224);
  assign base = restart ? 8'd0 : fill;
  assign placed = {284'd0, chunk_bits} << base;
  assign kept = restart || (fill == 8'd0) ? '0 : partial;
  assign merged = placed | {{BEAT_BITS{1'b0}}, kept};
  assign total = {2'd0, base} + {1'b0, chunk_length};

  always_comb begin
    emit = 1'b0;
    emit_data = partial;
    next_partial = merged[BEAT_BITS-1:0];
    next_fill = total[7:0];
    if (!chunk_valid) begin
      emit = fill != 8'd0;
      next_fill = 8'd0;
    end else if (restart) begin
      emit = 1'b1;
    end else if (total[9:8] != 2'd0) begin
      emit = 1'b1;
      emit_data = merged[BEAT_BITS-1:0];
      next_partial = merged[2*BEAT_BITS-1:BEAT_BITS];
    end
  end

  // Beats that a chunk opens, the one it starts in and the one it runs into.
  // Each of them returns its own credit when it leaves, so the rest of the
  // frame's reservation goes back as soon as the frame is packed.
  assign opened = {1'b0, (fill == 8'd0) || restart} + {1'b0, (total[9:8] != 2'd0) && (total[7:0] != 8'd0)};
  assign frame_opened = chunk_start ? opened : residual_opened + opened;

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_opened <= 2'd0;
      early_credit <= 2'd0;
      frame_packed <= 1'b0;
    end else begin
      if (chunk_valid) begin
        residual_opened <= frame_opened;
      end
      early_credit <= !(chunk_valid && chunk_end) ? 2'd0 : chunk_residual ? 2'd3 - frame_opened : 2'd2 - frame_opened;
      frame_packed <= chunk_valid && chunk_end;
    end
  end

  // partly filled beat, empty while fill is zero
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 8'd0;
    end else begin
      fill <= next_fill;
    end
  end

  sgc_clock_gate u_partial_gate (
    .clk     (clk),
    .enable  (chunk_valid),
    .scan_en (scan_en),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial <= next_partial;
  end

  // finished beat
  sgc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (emit),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge beat_clock) begin
    beat_data <= emit_data;
  end

endmodule
