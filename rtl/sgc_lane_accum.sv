module sgc_lane_accum
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [5:0]              issue_slot,
  input  logic [1:0]              issue_word,
  input  logic                    accumulator_read,

  input  logic                    s1_data,
  input  logic                    s1_first,
  input  logic                    s1_last,
  input  logic [5:0]              s1_slot,
  input  logic [1:0]              s1_word,
  input  logic [3:0]              s1_exponent,
  input  logic [7:0]              s1_exp,
  input  logic [7:0]              s1_limit,
  input  logic [PAYLOAD_BITS-1:0] residual_rdata,
  input  logic                    bypass_hit,
  input  logic [PAYLOAD_BITS-1:0] bypass_data,

  input  logic [255:0]            s2_contribution,
  input  logic                    s2_clamped,

  output logic [WORDS-1:0]        ram_ce,
  output logic [WORDS-1:0]        ram_we,
  output logic [5:0]              ram_addr [WORDS],
  output logic [255:0]            ram_wdata,
  input  logic [255:0]            ram_rdata [WORDS],

  output logic                    s3_data,
  output logic                    s3_last,
  output logic [5:0]              s3_slot,
  output logic [1:0]              s3_word,
  output logic [7:0]              s3_exp,
  output logic [7:0]              s3_limit,
  output logic [255:0]            s3_sum,
  output logic                    acc_sat_event
);

  logic [PAYLOAD_BITS-1:0] residual_word;
  logic [255:0]            raised;
  logic [255:0]            operand;
  logic                    operand_clk;
  logic                    s2_data;
  logic                    s2_last;
  logic [5:0]              s2_slot;
  logic [1:0]              s2_word;
  logic [7:0]              s2_exp;
  logic [7:0]              s2_limit;
  logic [255:0]            s2_operand;
  logic [255:0]            sum;
  logic [7:0]              sum_clamped;
  logic                    sum_clk;
  logic [LANE_COORDS:0]    s3_clamped;
  logic                    block_clamped;

  // first peers start from the stored residual scaled by 2^r
  assign residual_word = bypass_hit ? bypass_data : residual_rdata;

  for (genvar i = 0; i < LANE_COORDS; i++) begin : g_raise
    assign raised[32*i +: 32] = {{16{residual_word[16*i+15]}}, residual_word[16*i +: 16]} << s1_exponent;
  end

  assign operand = s1_first ? raised : ram_rdata[s1_word];

  // stage 2
  sgc_clock_gate u_operand_gate (
    .clk     (clk),
    .enable  (s1_data),
    .scan_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    s2_operand <= operand;
    s2_last <= s1_last;
    s2_slot <= s1_slot;
    s2_word <= s1_word;
    s2_exp <= s1_exp;
    s2_limit <= s1_limit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_data <= 1'b0;
    end else begin
      s2_data <= s1_data;
    end
  end

  for (genvar i = 0; i < LANE_COORDS; i++) begin : g_add
    sgc_lane_add u_add (
      .operand      (s2_operand[32*i +: 32]),
      .contribution (s2_contribution[32*i +: 32]),
      .sum          (sum[32*i +: 32]),
      .clamped      (sum_clamped[i])
    );
  end

  // stage 3
  sgc_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (s2_data),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    s3_sum <= sum;
    s3_last <= s2_last;
    s3_slot <= s2_slot;
    s3_word <= s2_word;
    s3_exp <= s2_exp;
    s3_limit <= s2_limit;
    s3_clamped <= {s2_clamped, sum_clamped};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_data <= 1'b0;
    end else begin
      s3_data <= s2_data;
    end
  end

  // one event per block with any clamped contribution or sum
  always_ff @(posedge clk) begin
    if (s3_data) begin
      block_clamped <= (s3_word == 2'd0) ? (|s3_clamped) : (block_clamped || (|s3_clamped));
    end
  end

  assign acc_sat_event = s3_data && (s3_word == 2'd3) && (block_clamped || (|s3_clamped));

  // word k is read in its issue cycle and written three cycles later, so the
  // next block of the slot, four cycles behind, reads the new sum
  for (genvar k = 0; k < WORDS; k++) begin : g_ram
    logic read;
    logic write;

    assign read = accumulator_read && (issue_word == k);
    assign write = s3_data && !s3_last && (s3_word == k);
    assign ram_ce[k] = read || write;
    assign ram_we[k] = write;
    assign ram_addr[k] = write ? s3_slot : issue_slot;
  end

  assign ram_wdata = s3_sum;

endmodule
