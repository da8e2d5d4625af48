`timescale 1ns/1ps

module memory_shift_check #(
  parameter int    CLOCK_PINS = 2,
  parameter string FIRST_PIN = "wclk",
  parameter string SECOND_PIN = "rclk"
) (
  input logic shift_clock,
  input logic first_clock,
  input logic second_clock
);

  localparam int REPORTED = 5;

  int unsigned shifts;
  int unsigned first_rises;
  int unsigned second_rises;
  int unsigned first_seen;
  int unsigned second_seen;
  int unsigned first_missed;
  int unsigned second_missed;

  always @(posedge shift_clock) begin
    shifts++;
  end

  always @(posedge first_clock) begin
    if (first_clock === 1'b1) begin
      first_rises++;
    end
  end

  always @(posedge second_clock) begin
    if (second_clock === 1'b1) begin
      second_rises++;
    end
  end

  // judged half a shift cycle after each rising edge, once the edge has passed the gates and the tree
  always @(negedge shift_clock) begin
    if (shifts != 0 && first_rises == first_seen) begin
      first_missed++;
      if (first_missed <= REPORTED) begin
        $error("memory shift check: %m: %s did not rise at shift %0d", FIRST_PIN, shifts);
      end
    end
    if (CLOCK_PINS == 2 && shifts != 0 && second_rises == second_seen) begin
      second_missed++;
      if (second_missed <= REPORTED) begin
        $error("memory shift check: %m: %s did not rise at shift %0d", SECOND_PIN, shifts);
      end
    end
    first_seen = first_rises;
    second_seen = second_rises;
  end

  final begin
    $display("memory shift check: %m: %0d shifts, %s rose %0d times, %0d missed%s", shifts, FIRST_PIN, first_rises,
      first_missed, CLOCK_PINS == 2 ? $sformatf(", %s rose %0d times, %0d missed", SECOND_PIN, second_rises,
      second_missed) : "");
    if (shifts == 0 || first_missed + second_missed != 0) begin
      $error("memory shift check: %m failed");
    end
  end

endmodule
