module sgc_ring_hold (
  input  logic clk,
  input  logic ring_rst_n,
  input  logic ring_rst,
  output logic hold
);

  logic pin_seen;
  logic reset_seen;
  logic reset_seen_q;

  sgc_sync u_pin_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (pin_seen)
  );

  sgc_sync u_reset_sync (
    .clk (clk),
    .d   (ring_rst),
    .q   (reset_seen)
  );

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_seen;
  end

  // held from the pin's fall until the ring's own reset is seen to end. the ring's
  // reset follows the pin only through its synchronizer, which after power-up can
  // still show its starting value, so a fall of it counts only once the pin is high.
  always_ff @(posedge clk) begin
    hold <= !pin_seen || (hold && !(reset_seen_q && !reset_seen));
  end

endmodule
