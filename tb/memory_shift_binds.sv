// every memory clock pin of the netlist, against the clock of the scan shift bench
bind fakeram7_64x256 memory_shift_check #(
  .CLOCK_PINS (1),
  .FIRST_PIN  ("clk")
) u_shift_check (
  .shift_clock  (scan_shift_tb.clk),
  .first_clock  (clk),
  .second_clock (clk)
);

bind fakeram_256x64 memory_shift_check #(
  .CLOCK_PINS (1),
  .FIRST_PIN  ("clk")
) u_shift_check (
  .shift_clock  (scan_shift_tb.clk),
  .first_clock  (clk),
  .second_clock (clk)
);

bind fakeregfile_64x64 memory_shift_check u_shift_check (
  .shift_clock  (scan_shift_tb.clk),
  .first_clock  (wclk),
  .second_clock (rclk)
);

bind fakeregfile_128x64 memory_shift_check u_shift_check (
  .shift_clock  (scan_shift_tb.clk),
  .first_clock  (wclk),
  .second_clock (rclk)
);
