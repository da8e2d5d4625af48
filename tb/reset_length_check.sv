`timescale 1ns/1ps

module reset_length_check #(
  parameter real SETUP_NS = 0.03
) (
  input logic src_clk,
  input logic src_rst,
  input logic dst_clk
);

  realtime dst_edge = 0.0;
  realtime dst_period = 0.0;
  realtime reset_start = 0.0;
  realtime shortest = 0.0;
  bit in_reset = 1'b0;
  int resets = 0;

  // longest destination period seen so far
  always @(posedge dst_clk) begin
    if (dst_edge > 0.0 && $realtime - dst_edge > dst_period) dst_period = $realtime - dst_edge;
    dst_edge = $realtime;
  end

  // the source drops its request at the first edge of its reset and may raise a new one at the first edge after it,
  // and the destination can see the old request until three of its periods and a setup time have passed
  always @(posedge src_clk) begin
    if (src_rst === 1'b1 && !in_reset) begin
      in_reset = 1'b1;
      reset_start = $realtime;
    end else if (src_rst === 1'b0 && in_reset) begin
      in_reset = 1'b0;
      resets++;
      if (resets == 1 || $realtime - reset_start < shortest) shortest = $realtime - reset_start;
      if ($realtime - reset_start < 3.0 * dst_period + SETUP_NS)
        $fatal(1, "reset length check: %m: source reset of %0.3f ns ended at %0.3f ns, %0.3f ns needed",
               $realtime - reset_start, $realtime, 3.0 * dst_period + SETUP_NS);
      else
        $display("reset length check: %m: source reset of %0.3f ns against %0.3f ns needed", $realtime - reset_start,
                 3.0 * dst_period + SETUP_NS);
    end
  end

endmodule
