module sgc_codec_regs
  import sgc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  ring_clk,
  input  logic                  ring_rst,

  input  logic                  count_malformed,
  input  logic                  count_frame,
  input  logic                  count_frame_out,

  input  logic [RING_BITS-1:0]  ring_in,
  output logic [RING_BITS-1:0]  ring_out
);

  localparam logic [31:0] IDENTITY = 32'h5347_0200;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_MALFORMED = 8'h10;
  localparam logic [7:0] ADDRESS_FRAMES_IN = 8'h11;
  localparam logic [7:0] ADDRESS_FRAMES_OUT = 8'h12;
  localparam logic [255:0] MAPPED = (256'd1 << ADDRESS_ID) | (256'd1 << ADDRESS_STATUS) | (256'd1 << ADDRESS_MALFORMED) | (256'd1 << ADDRESS_FRAMES_IN) | (256'd1 << ADDRESS_FRAMES_OUT);

  logic [31:0] malformed;
  logic [31:0] frames_in;
  logic [31:0] frames_out;
  logic [95:0] copy;
  logic        core_in_reset;
  logic [7:0]  reg_addr;
  logic [31:0] reg_rdata;

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      malformed <= 32'd0;
      frames_in <= 32'd0;
      frames_out <= 32'd0;
    end else begin
      malformed <= malformed + {31'd0, count_malformed};
      frames_in <= frames_in + {31'd0, count_frame};
      frames_out <= frames_out + {31'd0, count_frame_out};
    end
  end

  // copies to the ring side, repeated without pause
  sgc_handshake #(
    .WIDTH (96)
  ) u_copy (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_start (1'b1),
    .src_data  ({frames_out, frames_in, malformed}),
    .src_busy  (),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_rst),
    .dst_valid (),
    .dst_data  (copy)
  );

  sgc_sync u_reset_seen (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  // register node, nothing here is writable
  sgc_ring_node #(
    .MAPPED   (MAPPED),
    .WRITABLE ('0)
  ) u_node (
    .ring_clk  (ring_clk),
    .rst       (ring_rst),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .reg_read  (),
    .reg_write (),
    .reg_addr  (reg_addr),
    .reg_wdata (),
    .reg_rdata (reg_rdata),
    .reg_busy  (1'b0),
    .reg_error (core_in_reset)
  );

  always_comb begin
    case (reg_addr)
      ADDRESS_ID: reg_rdata = IDENTITY;
      ADDRESS_STATUS: reg_rdata = {31'd0, core_in_reset};
      ADDRESS_MALFORMED: reg_rdata = copy[31:0];
      ADDRESS_FRAMES_IN: reg_rdata = copy[63:32];
      ADDRESS_FRAMES_OUT: reg_rdata = copy[95:64];
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
