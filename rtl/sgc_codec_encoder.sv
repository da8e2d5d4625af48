module sgc_codec_encoder
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic                     enc_valid,
  input  logic [1:0]               enc_kind,
  input  logic [7:0]               enc_slot,
  input  logic [7:0]               enc_scale,
  input  logic [1:0]               enc_beat,
  input  logic [PAYLOAD_BITS-1:0]  enc_data,

  output logic                     chunk_valid,
  output logic [227:0]             chunk_bits,
  output logic [8:0]               chunk_length,
  output logic                     chunk_start,
  output logic                     chunk_end,
  output logic                     chunk_residual
);

  // Frames are built in four stages: zero counts, compaction, deltas and
  // width, then assembly. Residual beats pass through unchanged.
  logic                     taken_valid;
  logic                     taken_residual;
  logic [7:0]               taken_slot;
  logic [7:0]               taken_scale;
  logic [1:0]               taken_beat;
  logic [PAYLOAD_BITS-1:0]  taken_data;
  logic [COORDS-1:0]        taken_nonzero;
  logic                     taken_clock;

  logic [5:0]               zeros_upto [6][COORDS];
  logic [5:0]               zeros_below [COORDS+1];

  logic                     counted_valid;
  logic                     counted_residual;
  logic [7:0]               counted_slot;
  logic [7:0]               counted_scale;
  logic [1:0]               counted_beat;
  logic [PAYLOAD_BITS-1:0]  counted_data;
  logic [COORDS-1:0]        counted_nonzero;
  logic [4:0]               counted_zeros [COORDS];
  logic [5:0]               counted_count;
  logic                     counted_clock;

  logic [COORDS-1:0]        move_valid [6];
  logic [3:0]               move_value [6][COORDS];
  logic [4:0]               move_zeros [6][COORDS];

  logic                     packed_valid;
  logic                     packed_residual;
  logic [7:0]               packed_slot;
  logic [7:0]               packed_scale;
  logic [1:0]               packed_beat;
  logic [PAYLOAD_BITS-1:0]  packed_data;
  logic [COORDS*5-1:0]      packed_zeros;
  logic [5:0]               packed_count;
  logic                     packed_clock;

  logic [4:0]               gap [COORDS];
  logic [4:0]               gap_bits;
  logic [2:0]               width;
  logic [159:0]             gap_field;
  logic [7:0]               gap_total;

  logic                     built_valid;
  logic                     built_residual;
  logic [7:0]               built_slot;
  logic [7:0]               built_scale;
  logic [1:0]               built_beat;
  logic [PAYLOAD_BITS-1:0]  built_values;
  logic [159:0]             built_gaps;
  logic [7:0]               built_gap_total;
  logic [5:0]               built_count;
  logic [2:0]               built_width;
  logic                     built_clock;

  logic [31:0]              header;
  logic [227:0]             frame;
  logic [8:0]               length;
  logic                     chunk_clock;

  // transfer from the top, registered at the pins
  sgc_clock_gate u_taken_gate (
    .clk     (clk),
    .enable  (enc_valid),
    .scan_en (scan_en),
    .gclk    (taken_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= enc_valid;
    end
  end

  always_ff @(posedge taken_clock) begin
    taken_residual <= enc_kind == KIND_RESIDUAL;
    taken_slot <= enc_slot;
    taken_scale <= enc_scale;
    taken_beat <= enc_beat;
    taken_data <= enc_data;
    for (int i = 0; i < COORDS; i++) begin
      taken_nonzero[i] <= enc_data[4*i +: 4] != 4'd0;
    end
  end

  // zero coordinates below each coordinate, as a prefix tree
  always_comb begin
    for (int i = 0; i < COORDS; i++) begin
      zeros_upto[0][i] = {5'd0, !taken_nonzero[i]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < COORDS; i++) begin
        if (((i >> level) & 1) == 1) begin
          zeros_upto[level+1][i] = zeros_upto[level][i] + zeros_upto[level][((i >> level) << level) - 1];
        end else begin
          zeros_upto[level+1][i] = zeros_upto[level][i];
        end
      end
    end
    zeros_below[0] = 6'd0;
    for (int i = 0; i < COORDS; i++) begin
      zeros_below[i+1] = zeros_upto[5][i];
    end
  end

  sgc_clock_gate u_counted_gate (
    .clk     (clk),
    .enable  (taken_valid),
    .scan_en (scan_en),
    .gclk    (counted_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= taken_valid;
    end
  end

  always_ff @(posedge counted_clock) begin
    counted_residual <= taken_residual;
    counted_slot <= taken_slot;
    counted_scale <= taken_scale;
    counted_beat <= taken_beat;
    counted_data <= taken_data;
    counted_nonzero <= taken_nonzero;
    for (int i = 0; i < COORDS; i++) begin
      counted_zeros[i] <= zeros_below[i][4:0];
    end
    counted_count <= 6'd32 - zeros_below[COORDS];
  end

  // Compaction. Each nonzero coordinate moves down by its zero count, one
  // bit of the count per step from the lowest, and no two ever meet.
  always_comb begin
    move_valid[0] = counted_nonzero;
    for (int i = 0; i < COORDS; i++) begin
      move_value[0][i] = counted_data[4*i +: 4];
      move_zeros[0][i] = counted_zeros[i];
    end
    for (int step = 0; step < 5; step++) begin
      for (int i = 0; i < COORDS; i++) begin
        if ((i + (1 << step) < COORDS) && move_valid[step][i + (1 << step)] && move_zeros[step][i + (1 << step)][step]) begin
          move_valid[step+1][i] = 1'b1;
          move_value[step+1][i] = move_value[step][i + (1 << step)];
          move_zeros[step+1][i] = move_zeros[step][i + (1 << step)];
        end else begin
          move_valid[step+1][i] = move_valid[step][i] && !move_zeros[step][i][step];
          move_value[step+1][i] = move_value[step][i];
          move_zeros[step+1][i] = move_zeros[step][i];
        end
      end
    end
  end

  sgc_clock_gate u_packed_gate (
    .clk     (clk),
    .enable  (counted_valid),
    .scan_en (scan_en),
    .gclk    (packed_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      packed_valid <= 1'b0;
    end else begin
      packed_valid <= counted_valid;
    end
  end

  // residual beats keep their payload in place
  always_ff @(posedge packed_clock) begin
    packed_residual <= counted_residual;
    packed_slot <= counted_slot;
    packed_scale <= counted_scale;
    packed_beat <= counted_beat;
    packed_count <= counted_count;
    for (int i = 0; i < COORDS; i++) begin
      packed_data[4*i +: 4] <= counted_residual ? counted_data[4*i +: 4] : move_value[5][i] & {4{move_valid[5][i]}};
      packed_zeros[5*i +: 5] <= move_zeros[5][i];
    end
  end

  // deltas are the growth of the zero count between listed values
  always_comb begin
    gap_bits = 5'd0;
    for (int j = 0; j < COORDS; j++) begin
      if (j == 0) begin
        gap[j] = packed_zeros[4:0];
      end else begin
        gap[j] = packed_zeros[5*j +: 5] - packed_zeros[5*(j-1) +: 5];
      end
      if ({1'b0, packed_count} <= j[6:0]) begin
        gap[j] = 5'd0;
      end
      gap_bits = gap_bits | gap[j];
    end
  end

  // smallest width that holds every delta
  always_comb begin
    if (gap_bits[4]) begin
      width = 3'd5;
    end else if (gap_bits[3]) begin
      width = 3'd4;
    end else if (gap_bits[2]) begin
      width = 3'd3;
    end else if (gap_bits[1]) begin
      width = 3'd2;
    end else if (gap_bits[0]) begin
      width = 3'd1;
    end else begin
      width = 3'd0;
    end
  end

  always_comb begin
    gap_field = '0;
    for (int j = 0; j < COORDS; j++) begin
      case (width)
        3'd1: gap_field[j] = gap[j][0];
        3'd2: gap_field[2*j +: 2] = gap[j][1:0];
        3'd3: gap_field[3*j +: 3] = gap[j][2:0];
        3'd4: gap_field[4*j +: 4] = gap[j][3:0];
        3'd5: gap_field[5*j +: 5] = gap[j];
        default: begin
        end
      endcase
    end
  end

  always_comb begin
    case (width)
      3'd1: gap_total = {2'd0, packed_count};
      3'd2: gap_total = {1'd0, packed_count, 1'd0};
      3'd3: gap_total = {2'd0, packed_count} + {1'd0, packed_count, 1'd0};
      3'd4: gap_total = {packed_count, 2'd0};
      3'd5: gap_total = {packed_count, 2'd0} + {2'd0, packed_count};
      default: gap_total = 8'd0;
    endcase
  end

  sgc_clock_gate u_built_gate (
    .clk     (clk),
    .enable  (packed_valid),
    .scan_en (scan_en),
    .gclk    (built_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      built_valid <= 1'b0;
    end else begin
      built_valid <= packed_valid;
    end
  end

  always_ff @(posedge built_clock) begin
    built_residual <= packed_residual;
    built_slot <= packed_slot;
    built_scale <= packed_scale;
    built_beat <= packed_beat;
    built_values <= packed_data;
    built_gaps <= gap_field;
    built_gap_total <= gap_total;
    built_count <= packed_count;
    built_width <= width;
  end

  // frame assembly
  always_comb begin
    if (built_residual) begin
      header = {12'd0, built_scale[3:0], built_slot, 6'd0, KIND_RESIDUAL};
      if (built_beat == 2'd0) begin
        frame = {68'd0, built_values, header};
        length = 9'd160;
      end else begin
        frame = {100'd0, built_values};
        length = 9'd128;
      end
    end else begin
      header = {5'd0, built_width, built_scale, built_slot, built_count, KIND_DATA};
      frame = {196'd0, header} | {36'd0, built_gaps, 32'd0} | {196'({68'd0, built_values} << built_gap_total), 32'd0};
      length = 9'd32 + {1'b0, built_gap_total} + {1'b0, built_count, 2'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= built_valid;
    end
  end

  sgc_clock_gate u_chunk_gate (
    .clk     (clk),
    .enable  (built_valid),
    .scan_en (scan_en),
    .gclk    (chunk_clock)
  );

  always_ff @(posedge chunk_clock) begin
    chunk_bits <= frame;
    chunk_length <= length;
    chunk_start <= !built_residual || (built_beat == 2'd0);
    chunk_end <= !built_residual || (built_beat == 2'd3);
    chunk_residual <= built_residual;
  end

endmodule
