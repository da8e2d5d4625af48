module sgc_top_dispatch
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    push,
  input  lane_entry_t             entry,
  output logic [1:0]              fill,

  // egress credits for the block next in line
  output logic                    request,
  output logic                    request_save,
  input  logic                    grant,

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

  // the head drives li straight from its flops and holds the offered transfer
  // until it is taken. two entries wait behind it.
  lane_entry_t head;
  lane_entry_t front;
  lane_entry_t back;
  logic        head_valid;
  logic        front_valid;
  logic        back_valid;
  logic        front_completes;
  logic        front_saves;
  logic        front_reserves;
  logic        entry_reserves;
  logic        head_free;
  logic        take_front;
  logic        take_entry;
  logic        queue_push;
  logic        head_enable;
  logic        front_enable;
  logic        back_enable;
  logic        head_gclk;
  logic        front_gclk;
  logic        back_gclk;

  // a completing block or a save enters the head only with its credits, and
  // only into an empty head, so that li_ready stays off the credit path
  assign front_completes = (front.kind == KIND_DATA) && front.last;
  assign front_saves = (front.kind == KIND_COMMAND) && (front.op == OP_SAVE);
  assign entry_reserves = ((entry.kind == KIND_DATA) && entry.last) || ((entry.kind == KIND_COMMAND) && (entry.op == OP_SAVE));

  assign front_reserves = front_completes || front_saves;
  assign request = front_valid && !head_valid && front_reserves;
  assign request_save = front_saves;

  assign head_free = !head_valid || li_ready;
  assign take_front = front_valid && (front_reserves ? grant : head_free);
  assign take_entry = !front_valid && push && !entry_reserves && head_free;
  assign queue_push = push && !take_entry;

  assign head_enable = take_front || take_entry;
  assign front_enable = take_front || (queue_push && !front_valid);
  assign back_enable = front_valid && (take_front || (queue_push && !back_valid));

  sgc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_enable),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  sgc_clock_gate u_front_gate (
    .clk     (clk),
    .enable  (front_enable),
    .scan_en (scan_en),
    .gclk    (front_gclk)
  );

  sgc_clock_gate u_back_gate (
    .clk     (clk),
    .enable  (back_enable),
    .scan_en (scan_en),
    .gclk    (back_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head <= front_valid ? front : entry;
  end

  always_ff @(posedge front_gclk) begin
    front <= back_valid ? back : entry;
  end

  always_ff @(posedge back_gclk) begin
    back <= entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      front_valid <= 1'b0;
      back_valid <= 1'b0;
    end else begin
      head_valid <= (head_valid && !li_ready) || head_enable;
      if (queue_push && !take_front) begin
        front_valid <= 1'b1;
        back_valid <= front_valid;
      end else if (take_front && !queue_push) begin
        front_valid <= back_valid;
        back_valid <= 1'b0;
      end
    end
  end

  // place of the last entry: an empty head in front of a block that waits for
  // credits is no room, because entries reach the head only through the front
  always_comb begin
    fill = 2'd0;
    if (back_valid) begin
      fill = 2'd3;
    end else if (front_valid) begin
      fill = 2'd2;
    end else if (head_valid) begin
      fill = 2'd1;
    end
  end

  assign li_valid = head_valid;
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
