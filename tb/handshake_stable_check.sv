`timescale 1ns/1ps

module handshake_stable_check #(
  parameter int WIDTH = 32
) (
  input logic             src_clk,
  input logic             src_rst,
  input logic             dst_clk,
  input logic             dst_rst,
  input logic [WIDTH-1:0] source_data,
  input logic             request_seen,
  input logic             acknowledge
);

  // armed once both sides have been in reset, since a power-up state can hold any window
  bit source_reset_seen = 1'b0;
  bit destination_reset_seen = 1'b0;
  int resets_in_window = 0;

  always @(posedge src_clk) if (src_rst === 1'b1) source_reset_seen = 1'b1;
  always @(posedge dst_clk) if (dst_rst === 1'b1) destination_reset_seen = 1'b1;

  function automatic bit window_open();
    return source_reset_seen && destination_reset_seen && dst_rst === 1'b0 && request_seen === 1'b1 &&
           acknowledge === 1'b0;
  endfunction

  // the destination samples source_data at any dst_clk edge while its synchronized request is high and not yet
  // acknowledged, so the data must hold still for all of that time
  always @(source_data) begin
    if (window_open()) begin
      $display("ERROR at %0t: handshake data of %m changed to %h while the destination could capture it", $realtime,
               source_data);
      $display("BENCH FAIL (handshake data changed in a capture window)");
      $fatal(1, "handshake data changed in a capture window");
    end
  end

  // how often a source reset met an open window, which shows that the runs reach the case
  bit source_in_reset = 1'b0;

  always @(posedge src_clk) begin
    if (src_rst === 1'b1 && !source_in_reset && window_open()) begin
      resets_in_window++;
      $display("handshake stability: %m: source reset %0d in a capture window at %0t", resets_in_window, $realtime);
    end
    source_in_reset = src_rst === 1'b1;
  end

endmodule
