module sgc_lane_output
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_early,
  input  logic                    scan_en,

  input  logic                    block_valid,
  input  logic [5:0]              block_slot,
  input  logic [7:0]              block_scale,
  input  logic [PAYLOAD_BITS-1:0] block_data,

  input  logic                    save_valid,
  input  logic [5:0]              save_slot,
  input  logic [3:0]              save_exponent,
  input  logic [1:0]              save_beat,
  input  logic [PAYLOAD_BITS-1:0] save_data,

  output logic                    lo_valid,
  output logic [1:0]              lo_kind,
  output logic [5:0]              lo_slot,
  output logic [7:0]              lo_scale,
  output logic [1:0]              lo_beat,
  output logic [PAYLOAD_BITS-1:0] lo_data
);

  logic lo_clk;

  // a save is issued only when no completion is in flight, so the two never meet
  sgc_clock_gate u_lo_gate (
    .clk     (clk),
    .enable  (block_valid || save_valid),
    .scan_en (scan_en),
    .gclk    (lo_clk)
  );

  always_ff @(posedge lo_clk) begin
    if (block_valid) begin
      lo_slot <= block_slot;
      lo_scale <= block_scale;
      lo_data <= block_data;
    end else begin
      lo_slot <= save_slot;
      lo_scale <= {4'd0, save_exponent};
      lo_data <= save_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      lo_valid <= 1'b0;
      lo_kind <= KIND_PAD;
      lo_beat <= 2'd0;
    end else begin
      lo_valid <= block_valid || save_valid;
      if (block_valid) begin
        lo_kind <= KIND_DATA;
        lo_beat <= 2'd0;
      end else if (save_valid) begin
        lo_kind <= KIND_RESIDUAL;
        lo_beat <= save_beat;
      end
    end
  end

endmodule
