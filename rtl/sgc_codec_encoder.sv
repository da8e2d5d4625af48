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

  // A residual beat counts as a block without zeros, so it passes the
  // compaction unchanged and has no deltas.
  logic                     taken_valid;
  logic                     taken_residual;
  logic [7:0]               taken_slot;
  logic [7:0]               taken_scale;
  logic [1:0]               taken_beat;
  logic [PAYLOAD_BITS-1:0]  taken_data;
  logic [COORDS-1:0]        taken_nonzero;
  logic                     taken_clock;
  logic [COORDS-1:0]        kept;

  logic [5:0]               zeros_upto [6][COORDS];
  logic [COORDS-1:0]        run [5];
  logic [4:0]               run_found;
  logic [2:0]               width;

  logic                     counted_valid;
  logic                     counted_residual;
  logic [7:0]               counted_slot;
  logic [7:0]               counted_scale;
  logic [1:0]               counted_beat;
  logic [PAYLOAD_BITS-1:0]  counted_data;
  logic [COORDS-1:0]        counted_nonzero;
  logic [4:0]               counted_zeros [COORDS];
  logic [5:0]               counted_count;
  logic [2:0]               counted_width;
  logic                     counted_clock;

  logic [COORDS-1:0]        move_valid [6];
  logic [3:0]               move_value [6][COORDS];
  logic [4:0]               move_zeros [6][COORDS];
  logic [7:0]               gap_total;

  logic                     packed_valid;
  logic                     packed_residual;
  logic [7:0]               packed_slot;
  logic [7:0]               packed_scale;
  logic [1:0]               packed_beat;
  logic [PAYLOAD_BITS-1:0]  packed_data;
  logic [COORDS*5-1:0]      packed_zeros;
  logic [5:0]               packed_count;
  logic [2:0]               packed_width;
  logic [7:0]               packed_gap_total;
  logic                     packed_clock;

  logic [COORDS-1:0]        listed;
  logic [4:0]               gap [COORDS];
  logic [159:0]             gap_field;
  logic [PAYLOAD_BITS-1:0]  listed_values;
  logic [195:0]             body;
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

  assign kept = taken_nonzero | {COORDS{taken_residual}};

  // zero coordinates below each coordinate, as a prefix tree
  always_comb begin
    for (int i = 0; i < COORDS; i++) begin
      zeros_upto[0][i] = {5'd0, !kept[i]};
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
  end

  // Smallest width. A delta is the run of zeros right below a nonzero
  // coordinate, so w reaches k when some nonzero value has 2^(k-1) zeros
  // below it.
  always_comb begin
    for (int i = 0; i < COORDS; i++) begin
      run[0][i] = (i >= 1) && !kept[(i + COORDS - 1) % COORDS];
    end
    for (int level = 1; level < 5; level++) begin
      for (int i = 0; i < COORDS; i++) begin
        run[level][i] = (i >= (1 << level)) && run[level-1][i] && run[level-1][(i + COORDS - (1 << (level - 1))) % COORDS];
      end
    end
    for (int level = 0; level < 5; level++) begin
      run_found[level] = (run[level] & kept) != '0;
    end
  end

  always_comb begin
    if (run_found[4]) begin
      width = 3'd5;
    end else if (run_found[3]) begin
      width = 3'd4;
    end else if (run_found[2]) begin
      width = 3'd3;
    end else if (run_found[1]) begin
      width = 3'd2;
    end else if (run_found[0]) begin
      width = 3'd1;
    end else begin
      width = 3'd0;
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
    counted_nonzero <= kept;
    counted_zeros[0] <= 5'd0;
    for (int i = 1; i < COORDS; i++) begin
      counted_zeros[i] <= zeros_upto[5][i-1][4:0];
    end
    counted_count <= 6'd32 - zeros_upto[5][COORDS-1];
    counted_width <= width;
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

  // bits of all deltas, n * w
  always_comb begin
    case (counted_width)
      3'd1: gap_total = {2'd0, counted_count};
      3'd2: gap_total = {1'd0, counted_count, 1'd0};
      3'd3: gap_total = {2'd0, counted_count} + {1'd0, counted_count, 1'd0};
      3'd4: gap_total = {counted_count, 2'd0};
      3'd5: gap_total = {counted_count, 2'd0} + {2'd0, counted_count};
      default: gap_total = 8'd0;
    endcase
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

  always_ff @(posedge packed_clock) begin
    packed_residual <= counted_residual;
    packed_slot <= counted_slot;
    packed_scale <= counted_scale;
    packed_beat <= counted_beat;
    packed_count <= counted_count;
    packed_width <= counted_width;
    packed_gap_total <= gap_total;
    for (int i = 0; i < COORDS; i++) begin
      packed_data[4*i +: 4] <= move_value[5][i];
      packed_zeros[5*i +: 5] <= move_zeros[5][i];
    end
  end

  // deltas are the growth of the zero count between listed values
  always_comb begin
    for (int j = 0; j < COORDS; j++) begin
      listed[j] = {1'b0, packed_count} > j[6:0];
      if (j == 0) begin
        gap[j] = packed_zeros[4:0];
      end else begin
        gap[j] = packed_zeros[5*j +: 5] - packed_zeros[5*(j-1) +: 5];
      end
      if (!listed[j]) begin
        gap[j] = 5'd0;
      end
      listed_values[4*j +: 4] = packed_data[4*j +: 4] & {4{listed[j]}};
    end
  end

  always_comb begin
    gap_field = '0;
    for (int j = 0; j < COORDS; j++) begin
      case (packed_width)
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

  // frame assembly
  assign body = {36'd0, gap_field} | 196'({68'd0, listed_values} << packed_gap_total);

  always_comb begin
    if (packed_residual) begin
      header = {12'd0, packed_scale[3:0], packed_slot, 6'd0, KIND_RESIDUAL};
    end else begin
      header = {5'd0, packed_width, packed_scale, packed_slot, packed_count, KIND_DATA};
    end
    if (packed_residual && (packed_beat != 2'd0)) begin
      frame = {100'd0, listed_values};
      length = 9'd128;
    end else begin
      frame = {body, header};
      length = packed_residual ? 9'd160 : 9'd32 + {1'b0, packed_gap_total} + {1'b0, packed_count, 2'd0};
    end
  end

  sgc_clock_gate u_chunk_gate (
    .clk     (clk),
    .enable  (packed_valid),
    .scan_en (scan_en),
    .gclk    (chunk_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= packed_valid;
    end
  end

  always_ff @(posedge chunk_clock) begin
    chunk_bits <= frame;
    chunk_length <= length;
    chunk_start <= !packed_residual || (packed_beat == 2'd0);
    chunk_end <= !packed_residual || (packed_beat == 2'd3);
    chunk_residual <= packed_residual;
  end

endmodule
