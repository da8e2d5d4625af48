`timescale 1ns/1ps

module memory_gate_check #(
  parameter int    WORDS = 64,
  parameter int    WIDTH = 64,
  parameter int    CLOCK_PINS = 2,
  parameter string WRITE_PIN = "wclk",
  parameter string READ_PIN = "rclk",
  localparam int   ADDRESS = $clog2(WORDS)
) (
  input logic               clk,
  input logic               write_enable,
  input logic [ADDRESS-1:0] write_address,
  input logic [WIDTH-1:0]   write_data,
  input logic [WIDTH-1:0]   write_mask,
  input logic               read_enable,
  input logic [ADDRESS-1:0] read_address,
  input logic [WIDTH-1:0]   read_data,
  input logic               write_clock,
  input logic               write_clock_enable,
  input logic               read_clock,
  input logic               read_clock_enable
);

  localparam int REPORTED = 5;

  // shadow macro on the ungated clock
  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] shadow_data;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
    end
    if (read_enable) begin
      shadow_data <= memory[read_address];
    end
  end

  // rising edges at the macro's own clock pins
  int unsigned write_rises;
  int unsigned read_rises;
  realtime write_rise_time;
  realtime read_rise_time;

  always @(posedge write_clock) begin
    if (write_clock === 1'b1) begin
      write_rises++;
      write_rise_time = $realtime;
    end
  end

  always @(posedge read_clock) begin
    if (read_clock === 1'b1) begin
      read_rises++;
      read_rise_time = $realtime;
    end
  end

  // enables as the macro samples them
  logic write_expected;
  logic read_expected;
  int unsigned cycles;
  int unsigned write_cycles;
  int unsigned read_cycles;
  realtime edge_time;

  always @(posedge clk) begin
    cycles++;
    edge_time = $realtime;
    write_expected = write_clock_enable === 1'b1;
    read_expected = read_clock_enable === 1'b1 && CLOCK_PINS == 2;
    if (write_expected) begin
      write_cycles++;
    end
    if (read_expected) begin
      read_cycles++;
    end
  end

  // every check sits at the falling edge, half a cycle after the rising edge that it judges, because the macro's
  // clock comes through the gate later in the same time step than clk
  int unsigned write_seen;
  int unsigned read_seen;
  int unsigned write_missed;
  int unsigned read_missed;
  int unsigned stray_rises;
  int unsigned compared;
  int unsigned mismatches;

  function automatic int unsigned differing_bits(logic [WIDTH-1:0] expected, logic [WIDTH-1:0] actual);
    int unsigned count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      if (!$isunknown(expected[i]) && actual[i] !== expected[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  always @(negedge clk) begin
    if (write_expected && write_rises == write_seen) begin
      write_missed++;
      if (write_missed <= REPORTED) begin
        $error("memory gate check: %m: %s did not rise in a cycle with its enable high (cycle %0d)", WRITE_PIN, cycles);
      end
    end
    if (read_expected && read_rises == read_seen) begin
      read_missed++;
      if (read_missed <= REPORTED) begin
        $error("memory gate check: %m: %s did not rise in a cycle with its enable high (cycle %0d)", READ_PIN, cycles);
      end
    end
    if (write_rises > write_seen + 1 || (write_rises != write_seen && write_rise_time != edge_time)) begin
      stray_rises++;
      if (stray_rises <= REPORTED) begin
        $error("memory gate check: %m: %s rose away from the rising edge of clk or more than once (cycle %0d)", WRITE_PIN, cycles);
      end
    end
    if (CLOCK_PINS == 2 && (read_rises > read_seen + 1 || (read_rises != read_seen && read_rise_time != edge_time))) begin
      stray_rises++;
      if (stray_rises <= REPORTED) begin
        $error("memory gate check: %m: %s rose away from the rising edge of clk or more than once (cycle %0d)", READ_PIN, cycles);
      end
    end
    write_seen = write_rises;
    read_seen = read_rises;
    write_expected = 1'b0;
    read_expected = 1'b0;

    if (read_data !== shadow_data) begin
      automatic int unsigned bits = differing_bits(shadow_data, read_data);
      if (bits != 0) begin
        mismatches++;
        if (mismatches <= REPORTED) begin
          $error("memory gate check: %m: rdata %h differs from the ungated model's %h in %0d bits (cycle %0d)",
            read_data, shadow_data, bits, cycles);
        end
      end
    end
    if (!$isunknown(shadow_data)) begin
      compared++;
    end
  end

  final begin
    $display("memory gate check: %m: %0d cycles, %s enabled in %0d and rose %0d times, %0d missed%s, %0d cycles of known read data, %0d differ",
      cycles, WRITE_PIN, write_cycles, write_rises, write_missed,
      CLOCK_PINS == 2 ? $sformatf(", %s enabled in %0d and rose %0d times, %0d missed", READ_PIN, read_cycles,
        read_rises, read_missed) : "",
      compared, mismatches);
    if (stray_rises != 0) begin
      $display("memory gate check: %m: %0d cycles with a clock pin rising away from the edge of clk or more than once", stray_rises);
    end
    if (write_missed + read_missed + stray_rises + mismatches != 0) begin
      $error("memory gate check: %m failed");
    end
  end

endmodule
