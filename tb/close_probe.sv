// where closes meet frames of their own slot: on dec, counted by the cycles between the two transfers, and in the
// tracker, where the frame one or two lookups ahead is still being written. a close leaves the codec as an open
// command of no peers. bound into the RTL only, by checks/close.mk, to show what the directed runs reach.
module close_dec_probe (
  input logic       clk,
  input logic       dec_valid,
  input logic       dec_ready,
  input logic [1:0] dec_kind,
  input logic       dec_op,
  input logic [7:0] dec_slot,
  input logic [7:0] dec_count
);

  longint cycle = 0;
  longint last_cycle [256];
  int last_kind [256];
  int pairs [2][4][5];

  initial for (int s = 0; s < 256; s++) last_kind[s] = -1;

  // kinds: 0 close, 1 data, 2 residual, 3 open or save
  function automatic int kind_of(input logic [1:0] kind, input logic op, input logic [7:0] count);
    if (kind == 2'd3 && !op && count == 8'd0) return 0;
    return int'(kind);
  endfunction

  always @(posedge clk) begin
    int kind;
    int distance;
    cycle++;
    if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
      kind = kind_of(dec_kind, dec_op, dec_count);
      if (last_kind[dec_slot] >= 0) begin
        distance = int'(cycle - last_cycle[dec_slot]);
        if (distance > 4) distance = 4;
        if (kind == 0 && last_kind[dec_slot] != 0) pairs[0][last_kind[dec_slot]][distance]++;
        if (kind != 0 && last_kind[dec_slot] == 0) pairs[1][kind][distance]++;
      end
      last_kind[dec_slot] = kind;
      last_cycle[dec_slot] = cycle;
    end
  end

  final begin
    string names [4] = '{"close", "data", "residual", "command"};
    for (int order = 0; order < 2; order++)
      for (int kind = 1; kind < 4; kind++)
        $display("PROBE dec %s %s: 1 cycle %0d, 2 cycles %0d, 3 cycles %0d, more %0d",
                 order == 0 ? "close behind" : "close ahead of", names[kind], pairs[order][kind][1],
                 pairs[order][kind][2], pairs[order][kind][3], pairs[order][kind][4]);
  end

endmodule

module close_tracker_probe
  import sgc_top_pkg::*;
(
  input logic       clk,
  input logic       frame_valid,
  input dec_frame_t frame,
  input logic       frame_match_newer,
  input logic       frame_match_older
);

  dec_frame_t ahead [2];
  logic ahead_valid [2] = '{1'b0, 1'b0};
  int met [2][2];

  function automatic bit is_close(input dec_frame_t item);
    return item.kind == 2'd3 && !item.op && item.count == 8'd0;
  endfunction

  always @(posedge clk) begin
    if (frame_valid === 1'b1) begin
      if (frame_match_newer === 1'b1 && ahead_valid[0] && ahead[0].slot == frame.slot) begin
        if (is_close(frame) && !is_close(ahead[0])) met[0][0]++;
        if (!is_close(frame) && is_close(ahead[0])) met[1][0]++;
      end else if (frame_match_older === 1'b1 && ahead_valid[1] && ahead[1].slot == frame.slot) begin
        if (is_close(frame) && !is_close(ahead[1])) met[0][1]++;
        if (!is_close(frame) && is_close(ahead[1])) met[1][1]++;
      end
    end
    ahead[1] <= ahead[0];
    ahead_valid[1] <= ahead_valid[0];
    ahead[0] <= frame;
    ahead_valid[0] <= frame_valid === 1'b1;
  end

  final begin
    $display("PROBE tracker close behind a frame of its slot: written at this edge %0d, one edge before %0d",
             met[0][0], met[0][1]);
    $display("PROBE tracker frame behind a close of its slot: written at this edge %0d, one edge before %0d",
             met[1][0], met[1][1]);
  end

endmodule

bind sgc_top close_dec_probe u_close_dec_probe (.*);
bind sgc_top_tracker close_tracker_probe u_close_tracker_probe (.*);
