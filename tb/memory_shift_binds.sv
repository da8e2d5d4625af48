// every memory clock pin, against the clock of the shift bench in use
`ifndef MEMORY_SHIFT_CLOCK
`define MEMORY_SHIFT_CLOCK scan_shift_tb.clk
`endif

bind fakeram7_64x256 memory_shift_check #(
  .CLOCK_PINS (1),
  .FIRST_PIN  ("clk")
) u_shift_check (
  .shift_clock  (`MEMORY_SHIFT_CLOCK),
  .first_clock  (clk),
  .second_clock (clk)
);

bind fakeram_256x64 memory_shift_check #(
  .CLOCK_PINS (1),
  .FIRST_PIN  ("clk")
) u_shift_check (
  .shift_clock  (`MEMORY_SHIFT_CLOCK),
  .first_clock  (clk),
  .second_clock (clk)
);

bind fakeregfile_64x64 memory_shift_check u_shift_check (
  .shift_clock  (`MEMORY_SHIFT_CLOCK),
  .first_clock  (wclk),
  .second_clock (rclk)
);

bind fakeregfile_128x64 memory_shift_check u_shift_check (
  .shift_clock  (`MEMORY_SHIFT_CLOCK),
  .first_clock  (wclk),
  .second_clock (rclk)
);
