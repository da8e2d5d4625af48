module sgc_lane_issue
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [1:0]              held_kind,
  input  logic                    held_op,
  input  logic [5:0]              held_slot,
  input  logic [7:0]              held_scale,
  input  logic [7:0]              held_exp,
  input  logic                    held_first,
  input  logic                    held_last,
  input  logic [1:0]              held_beat,
  input  logic [PAYLOAD_BITS-1:0] held_data,
  input  logic [3:0]              held_exponent,
  input  logic                    li_ready,
  input  logic                    accept,

  output logic [5:0]              issue_slot,
  output logic [1:0]              issue_word,
  output logic                    accumulator_read,
  output logic                    residual_read,
  output logic                    residual_bypass,
  output logic                    residual_write,
  output logic [7:0]              residual_address,
  output logic [PAYLOAD_BITS-1:0] residual_wdata,
  output logic                    exponent_write,
  output logic [3:0]              exponent_value,
  output logic                    block_start,
  output logic                    completion_start,

  output logic                    s1_data,
  output logic                    s1_save,
  output logic                    s1_first,
  output logic                    s1_last,
  output logic [5:0]              s1_slot,
  output logic [1:0]              s1_word,
  output logic [3:0]              s1_exponent,
  output logic [7:0]              s1_exp,
  output logic [7:0]              s1_limit,

  output logic [255:0]            s2_contribution,
  output logic                    s2_clamped
);

  logic [8:0]              shift;
  logic [8:0]              negated;
  logic                    issue_clk;
  logic                    issue_active;
  logic [1:0]              issue_kind;
  logic                    issue_op;
  logic                    issue_first;
  logic                    issue_last;
  logic [1:0]              issue_beat;
  logic [3:0]              issue_exponent;
  logic [3:0]              issue_loaded_exponent;
  logic [7:0]              issue_exp;
  logic [7:0]              issue_limit;
  logic [PAYLOAD_BITS-1:0] issue_data;
  logic                    issue_left;
  logic                    issue_out_of_range;
  logic [4:0]              issue_left_amount;
  logic [1:0]              issue_right_amount;
  logic                    is_data;
  logic                    is_save;
  logic                    is_open;
  logic                    is_load;
  logic [31:0]             s1_values;
  logic                    s1_left;
  logic                    s1_out_of_range;
  logic [4:0]              s1_left_amount;
  logic [1:0]              s1_right_amount;
  logic                    contribution_clk;
  logic [255:0]            contribution;
  logic [7:0]              coordinate_clamped;

  // alignment shift, scale minus bucket exponent
  assign shift = {1'b0, held_scale} - {1'b0, held_exp};
  assign negated = 9'd0 - shift;

  // issue registers, loaded in the cycle of li_ready
  sgc_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (li_ready),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_kind <= held_kind;
    issue_op <= held_op;
    issue_slot <= held_slot;
    issue_first <= held_first;
    issue_last <= held_last;
    issue_beat <= held_beat;
    issue_exponent <= held_exponent;
    issue_loaded_exponent <= held_scale[3:0];
    issue_exp <= held_exp;
    issue_limit <= 8'd254 - held_exp;
    issue_data <= held_data;
    issue_left <= !shift[8];
    issue_out_of_range <= !shift[8] && (shift[7:5] != 3'd0);
    issue_left_amount <= shift[4:0];
    issue_right_amount <= (negated[8:2] != 7'd0) ? 2'd3 : negated[1:0];
  end

  // word sequencing, four cycles per transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      issue_word <= 2'd0;
    end else if (accept) begin
      issue_active <= 1'b1;
      issue_word <= 2'd0;
    end else if (issue_active) begin
      issue_active <= (issue_word != 2'd3);
      issue_word <= issue_word + 2'd1;
    end
  end

  assign is_data = issue_active && (issue_kind == KIND_DATA);
  assign is_save = issue_active && (issue_kind == KIND_COMMAND) && (issue_op == OP_SAVE);
  assign is_open = issue_active && (issue_kind == KIND_COMMAND) && (issue_op == OP_OPEN);
  assign is_load = issue_active && (issue_kind == KIND_RESIDUAL);

  // counted one cycle after acceptance, to keep li_valid off long paths
  assign block_start = is_data && (issue_word == 2'd0);
  assign completion_start = block_start && issue_last;

  // memory requests of this cycle
  assign accumulator_read = is_data && !issue_first;
  assign residual_read = (is_data && issue_first) || is_save;
  assign residual_bypass = is_data && issue_first;
  assign residual_write = is_open || (is_load && (issue_word == 2'd0));
  assign residual_address = {issue_slot, is_load ? issue_beat : issue_word};
  assign residual_wdata = is_load ? issue_data : '0;
  assign exponent_write = (is_open || is_load) && (issue_word == 2'd0);
  assign exponent_value = is_load ? issue_loaded_exponent : 4'd0;

  // stage 1
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_data <= 1'b0;
      s1_save <= 1'b0;
    end else begin
      s1_data <= is_data;
      s1_save <= is_save;
    end
  end

  always_ff @(posedge clk) begin
    if (is_data || is_save) begin
      s1_first <= issue_first;
      s1_last <= issue_last;
      s1_slot <= issue_slot;
      s1_word <= issue_word;
      s1_exponent <= issue_exponent;
      s1_exp <= issue_exp;
      s1_limit <= issue_limit;
      s1_values <= issue_data[32*issue_word +: 32];
      s1_left <= issue_left;
      s1_out_of_range <= issue_out_of_range;
      s1_left_amount <= issue_left_amount;
      s1_right_amount <= issue_right_amount;
    end
  end

  // aligner
  for (genvar i = 0; i < LANE_COORDS; i++) begin : g_align
    sgc_lane_align u_align (
      .value        (s1_values[4*i +: 4]),
      .left         (s1_left),
      .out_of_range        (s1_out_of_range),
      .left_amount  (s1_left_amount),
      .right_amount (s1_right_amount),
      .contribution (contribution[32*i +: 32]),
      .clamped      (coordinate_clamped[i])
    );
  end

  sgc_clock_gate u_contribution_gate (
    .clk     (clk),
    .enable  (s1_data),
    .scan_en (scan_en),
    .gclk    (contribution_clk)
  );

  always_ff @(posedge contribution_clk) begin
    s2_contribution <= contribution;
    s2_clamped <= |coordinate_clamped;
  end

endmodule
