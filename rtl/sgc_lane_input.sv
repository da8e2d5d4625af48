module sgc_lane_input
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_early,
  input  logic                    scan_en,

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

  output logic [1:0]              held_kind,
  output logic                    held_op,
  output logic [5:0]              held_slot,
  output logic [7:0]              held_scale,
  output logic [7:0]              held_exp,
  output logic                    held_first,
  output logic                    held_last,
  output logic [1:0]              held_beat,
  output logic [PAYLOAD_BITS-1:0] held_data,
  output logic                    accept,

  input  logic                    seeded,
  input  logic                    slot_pending,
  input  logic                    slot_buffered,
  input  logic                    residual_hold,
  input  logic                    completions_idle
);

  logic       held_valid;
  logic       held_clk;
  logic [1:0] wait_count;
  logic       allowed;
  logic       go;

  // registered copy of the offered transfer
  sgc_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (li_valid),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_kind <= li_kind;
    held_op <= li_op;
    held_slot <= li_slot;
    held_scale <= li_scale;
    held_exp <= li_exp;
    held_first <= li_first;
    held_last <= li_last;
    held_beat <= li_beat;
    held_data <= li_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= li_valid;
    end
  end

  // issue conditions per kind
  // only transfers that use the residual port wait for the write buffer, since a
  // free port drains it as fast as completions fill it. a save already waits for an
  // idle requantizer, which keeps the buffer below the hold.
  always_comb begin
    case (held_kind)
      KIND_DATA: allowed = !held_first || (!slot_pending && !residual_hold);
      KIND_RESIDUAL: allowed = !slot_pending && !slot_buffered && !residual_hold;
      KIND_COMMAND: allowed = (held_op == OP_SAVE) ? (completions_idle && !slot_buffered) : (!slot_pending && !slot_buffered && !residual_hold);
      default: allowed = 1'b1;
    endcase
  end

  // the copy still shows the taken transfer for two cycles after li_ready,
  // so a decision waits three cycles, which also covers the issue length
  assign go = held_valid && seeded && (wait_count == 2'd0) && allowed;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 2'd0;
    end else if (go) begin
      wait_count <= 2'd3;
    end else if (wait_count != 2'd0) begin
      wait_count <= wait_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      li_ready <= 1'b0;
    end else begin
      li_ready <= go;
    end
  end

  assign accept = li_ready && li_valid;

endmodule
