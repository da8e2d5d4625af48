// a fakeram has one clock pin, gated by ce
bind sgc_acc_ram memory_gate_check #(
  .WORDS      (64),
  .WIDTH      (256),
  .CLOCK_PINS (1),
  .WRITE_PIN  ("clk")
) u_gate_check (
  .clk                (clk),
  .write_enable       (ce && we),
  .write_address      (addr),
  .write_data         (wdata),
  .write_mask         ({256{1'b1}}),
  .read_enable        (ce && !we),
  .read_address       (addr),
  .read_data          (rdata),
  .write_clock        (u_macro.clk),
  .write_clock_enable (ce),
  .read_clock         (u_macro.clk),
  .read_clock_enable  (ce)
);

bind sgc_res_ram memory_gate_check #(
  .WORDS      (256),
  .WIDTH      (64),
  .CLOCK_PINS (1),
  .WRITE_PIN  ("clk")
) u_gate_check (
  .clk                (clk),
  .write_enable       (ce && we),
  .write_address      (addr),
  .write_data         (wdata),
  .write_mask         ({64{1'b1}}),
  .read_enable        (ce && !we),
  .read_address       (addr),
  .read_data          (rdata),
  .write_clock        (u_macro.clk),
  .write_clock_enable (ce),
  .read_clock         (u_macro.clk),
  .read_clock_enable  (ce)
);

// a register file has wclk gated by wen and rclk by ren
bind sgc_skid_ram memory_gate_check #(
  .WORDS (64),
  .WIDTH (64)
) u_gate_check (
  .clk                (clk),
  .write_enable       (wen),
  .write_address      (waddr),
  .write_data         (wdata),
  .write_mask         ({64{1'b1}}),
  .read_enable        (ren),
  .read_address       (raddr),
  .read_data          (rdata),
  .write_clock        (u_macro.wclk),
  .write_clock_enable (wen),
  .read_clock         (u_macro.rclk),
  .read_clock_enable  (ren)
);

bind sgc_tracker_ram memory_gate_check #(
  .WORDS (128),
  .WIDTH (64)
) u_gate_check (
  .clk                (clk),
  .write_enable       (wen),
  .write_address      (waddr),
  .write_data         (wdata),
  .write_mask         (wmask),
  .read_enable        (ren),
  .read_address       (raddr),
  .read_data          (rdata),
  .write_clock        (u_macro.wclk),
  .write_clock_enable (wen),
  .read_clock         (u_macro.rclk),
  .read_clock_enable  (ren)
);
