bind sgc_handshake reset_length_check u_reset_length_check (
  .src_clk (src_clk),
  .src_rst (src_rst),
  .dst_clk (dst_clk)
);
