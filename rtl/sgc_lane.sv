module sgc_lane
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,

  // blocks from the top
  input  logic                    li_valid,
  output logic                    li_ready,
  input  logic [1:0]              li_kind,
  input  logic                    li_op,
  input  logic [5:0]              li_slot,
  input  logic [7:0]              li_scale,
  input  logic [7:0]              li_exp,
  input  logic                    li_first,
  input  logic                    li_last,
  input  logic [1:0]              li_beat,
  input  logic [PAYLOAD_BITS-1:0] li_data,

  // requantized blocks and residual beats to the top
  output logic                    lo_valid,
  output logic [1:0]              lo_kind,
  output logic [5:0]              lo_slot,
  output logic [7:0]              lo_scale,
  output logic [1:0]              lo_beat,
  output logic [PAYLOAD_BITS-1:0] lo_data,

  // register ring
  input  logic [RING_BITS-1:0]    ring_in,
  output logic [RING_BITS-1:0]    ring_out,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out
);

endmodule
