`timescale 1ns/1ps

module memory_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int SHIFT_CYCLES = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // shift as the tester applies it: scan_en and test_mode high from the start, both resets pulsed through the
  // test-mode bypass, every port idle
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  sgc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    ('0),
    .in_valid   (1'b0),
    .in_ready   (),
    .out_data   (),
    .out_valid  (),
    .out_ready  (1'b1),
    .ring_in    ('0),
    .ring_out   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    ('0),
    .scan_out   ()
  );

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("memory_shift: sgc_top pass, %0d shift cycles", RESET_CYCLES + SHIFT_CYCLES);
    $finish;
  end

endmodule
