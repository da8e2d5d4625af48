bind sgc_handshake handshake_stable_check #(
  .WIDTH (WIDTH)
) u_stable_check (
  .src_clk      (src_clk),
  .src_rst      (src_rst),
  .dst_clk      (dst_clk),
  .dst_rst      (dst_rst),
  .source_data  (source_data),
  .request_seen (request_seen),
  .acknowledge  (acknowledge)
);
