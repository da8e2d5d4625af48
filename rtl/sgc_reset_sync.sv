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

  // scan control of the reset in test mode
  assign rst_early = test_mode ? !rst_n_pin : early_q;
  assign rst = test_mode ? !rst_n_pin : rst_q;

endmodule
