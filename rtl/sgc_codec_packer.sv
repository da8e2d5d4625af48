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
  output logic [3:0]               beat_data_ends,
  output logic                     beat_residual_end
);

  logic [7:0]             fill;
  logic [BEAT_BITS-1:0]   partial;
  logic [3:0]             partial_data_ends;
  logic                   partial_residual_end;
  logic                   partial_clock;
  logic                   beat_clock;

  logic                   restart;
  logic [7:0]             base;
  logic [2*BEAT_BITS-1:0] placed;
  logic [BEAT_BITS-1:0]   kept;
  logic [2*BEAT_BITS-1:0] merged;
  logic [9:0]             total;
  logic                   data_end;
  logic                   residual_end;
  logic                   emit;
  logic [BEAT_BITS-1:0]   emit_data;
  logic [3:0]             emit_data_ends;
  logic                   emit_residual_end;
  logic [BEAT_BITS-1:0]   next_partial;
  logic [7:0]             next_fill;
  logic [3:0]             next_data_ends;
  logic                   next_residual_end;

  // a frame never starts in the last 31 bits of a beat
  assign restart = chunk_start && (fill > 8'd224);
  assign base = restart ? 8'd0 : fill;
  assign placed = {284'd0, chunk_bits} << base;
  assign kept = restart || (fill == 8'd0) ? '0 : partial;
  assign merged = placed | {{BEAT_BITS{1'b0}}, kept};
  assign total = {2'd0, base} + {1'b0, chunk_length};
  assign data_end = chunk_end && !chunk_residual;
  assign residual_end = chunk_end && chunk_residual;

  always_comb begin
    emit = 1'b0;
    emit_data = partial;
    emit_data_ends = partial_data_ends;
    emit_residual_end = partial_residual_end;
    next_partial = merged[BEAT_BITS-1:0];
    next_fill = total[7:0];
    next_data_ends = partial_data_ends + {3'd0, data_end};
    next_residual_end = partial_residual_end || residual_end;
    if (!chunk_valid) begin
      emit = fill != 8'd0;
      next_fill = 8'd0;
      next_data_ends = 4'd0;
      next_residual_end = 1'b0;
    end else if (restart) begin
      emit = 1'b1;
      next_data_ends = {3'd0, data_end};
      next_residual_end = residual_end;
    end else if (total[9:8] != 2'd0) begin
      emit = 1'b1;
      emit_data = merged[BEAT_BITS-1:0];
      next_partial = merged[2*BEAT_BITS-1:BEAT_BITS];
      if (total[7:0] == 8'd0) begin
        emit_data_ends = partial_data_ends + {3'd0, data_end};
        emit_residual_end = partial_residual_end || residual_end;
        next_data_ends = 4'd0;
        next_residual_end = 1'b0;
      end else begin
        next_data_ends = {3'd0, data_end};
        next_residual_end = residual_end;
      end
    end
  end

  // partly filled beat, empty while fill is zero
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= 8'd0;
      partial_data_ends <= 4'd0;
      partial_residual_end <= 1'b0;
    end else begin
      fill <= next_fill;
      partial_data_ends <= next_data_ends;
      partial_residual_end <= next_residual_end;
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
    beat_data_ends <= emit_data_ends;
    beat_residual_end <= emit_residual_end;
  end

endmodule
