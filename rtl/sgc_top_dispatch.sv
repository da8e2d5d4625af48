module sgc_top_dispatch
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    push,
  input  lane_entry_t             entry,
  output logic [2:0]              fill,

  output logic                    li_valid,
  input  logic                    li_ready,
  output logic [1:0]              li_kind,
  output logic                    li_op,
  output logic [5:0]              li_slot,
  output logic [7:0]              li_scale,
  output logic [7:0]              li_exp,
  output logic                    li_first,
  output logic                    li_last,
  output logic [1:0]              li_beat,
  output logic [PAYLOAD_BITS-1:0] li_data
);

  // three entries that shift towards the head, so that the head drives li
  // straight from its flops and holds the offered transfer until it is taken
  lane_entry_t head;
  lane_entry_t middle;
  lane_entry_t tail;
  logic [2:0]  valid;
  logic        pop;
  logic [2:0]  enable;
  logic [2:0]  gclk;

  assign pop = li_ready && valid[0];

  assign enable[0] = (li_ready && valid[0]) || (push && !valid[0]);
  assign enable[1] = valid[0] && (li_ready || (push && !valid[1]));
  assign enable[2] = valid[1] && (li_ready || (push && !valid[2]));

  for (genvar i = 0; i < 3; i++) begin : g_gate
    sgc_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable[i]),
      .scan_en (scan_en),
      .gclk    (gclk[i])
    );
  end

  always_ff @(posedge gclk[0]) begin
    head <= valid[1] ? middle : entry;
  end

  always_ff @(posedge gclk[1]) begin
    middle <= valid[2] ? tail : entry;
  end

  always_ff @(posedge gclk[2]) begin
    tail <= entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 3'b000;
    end else if (push && !pop) begin
      valid <= {valid[1:0], 1'b1};
    end else if (pop && !push) begin
      valid <= {1'b0, valid[2:1]};
    end
  end

  assign fill = valid;

  assign li_valid = valid[0];
  assign li_kind = head.kind;
  assign li_op = head.op;
  assign li_slot = head.slot;
  assign li_scale = head.scale;
  assign li_exp = head.exponent;
  assign li_first = head.first;
  assign li_last = head.last;
  assign li_beat = head.beat;
  assign li_data = head.data;

endmodule
