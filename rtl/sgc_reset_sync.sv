module sgc_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst,
  output logic rst_early
);

  logic released;
  logic early_q;
  logic rst_q;
  logic pin_reset;
  logic functional;

  // assertion is synchronized as well as release, so port flops change only at clock edges
  sgc_sync u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (released)
  );

  always_ff @(posedge clk) begin
    early_q <= !released;
    rst_q <= early_q;
  end

  // scan control of the reset in test mode.
  // the bypass muxes are kit cells, which synthesis keeps as written. a mux that
  // synthesis builds adds a consensus term, which leaves a path from the
  // asynchronous pin to every reset flop in functional mode.
  assign pin_reset = !rst_n_pin;
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_R u_early_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (early_q),
    .Y  (rst_early)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (rst_q),
    .Y  (rst)
  );

endmodule
