module sgc_top
  import sgc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // ingress stream
  input  logic [BEAT_BITS-1:0]  in_data,
  input  logic                  in_valid,
  output logic                  in_ready,

  // egress stream
  output logic [BEAT_BITS-1:0]  out_data,
  output logic                  out_valid,
  input  logic                  out_ready,

  // register ring
  input  logic [RING_BITS-1:0]  ring_in,
  output logic [RING_BITS-1:0]  ring_out,

  // test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out
);

endmodule
