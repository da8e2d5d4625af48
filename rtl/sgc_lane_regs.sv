module sgc_lane_regs
  import sgc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 ring_rst_n,

  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  input  logic                 acc_sat_event,
  input  logic                 scale_sat_event,
  input  logic                 block_event,

  output logic                 seed_valid,
  output logic [31:0]          seed
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_SEED = 8'h02;
  localparam logic [7:0] ADDR_ACC_SAT = 8'h10;
  localparam logic [7:0] ADDR_SCALE_SAT = 8'h11;
  localparam logic [7:0] ADDR_BLOCKS = 8'h12;
  localparam logic [31:0] LANE_ID = 32'h5347_0300 | 32'(LANE_COORDS);
  localparam logic [255:0] MAPPED = (256'h1 << ADDR_ID) | (256'h1 << ADDR_STATUS) | (256'h1 << ADDR_SEED)
                                  | (256'h1 << ADDR_ACC_SAT) | (256'h1 << ADDR_SCALE_SAT) | (256'h1 << ADDR_BLOCKS);
  localparam logic [255:0] WRITABLE = 256'h1 << ADDR_SEED;

  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        core_in_reset;
  logic        core_was_in_reset;
  logic        push_pending;
  logic        reg_busy;
  logic        ring_hold;
  logic        seed_reset;
  logic        seed_start;
  logic        seed_busy;
  logic [31:0] seed_register;
  logic [31:0] acc_sat_count;
  logic [31:0] scale_sat_count;
  logic [31:0] block_count;
  logic [95:0] counter_copy;
  logic        acc_sat_seen;
  logic        scale_sat_seen;
  logic        block_seen;

  sgc_ring_node #(
    .MAPPED   (MAPPED),
    .WRITABLE (WRITABLE)
  ) u_node (
    .ring_clk  (ring_clk),
    .rst       (ring_rst),
    .ring_in   (ring_in),
    .ring_out  (ring_out),
    .reg_read  (),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_busy  (reg_busy),
    .reg_error (core_in_reset)
  );

  // core reset as seen from the ring
  sgc_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  always_ff @(posedge ring_clk) begin
    core_was_in_reset <= core_in_reset;
  end

  // seed register and its push to the core
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      seed_register <= 32'h0;
    end else if (reg_write) begin
      seed_register <= reg_wdata;
    end
  end

  // a push is owed after the ring reset, after every core reset and for a write
  // that finds the handshake busy. an owed push sends seed_register, which by then
  // holds the last write.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      push_pending <= 1'b1;
    end else if (core_was_in_reset && !core_in_reset) begin
      push_pending <= 1'b1;
    end else if (reg_write && seed_busy) begin
      push_pending <= 1'b1;
    end else if (seed_start && !seed_busy) begin
      push_pending <= 1'b0;
    end
  end

  assign seed_start = reg_write || push_pending;
  assign reg_busy = seed_busy || push_pending;

  // the core side stays in reset from the ring reset pin until the ring's reset has ended
  sgc_ring_hold u_ring_hold (
    .clk        (clk),
    .ring_rst_n (ring_rst_n),
    .ring_rst   (ring_rst),
    .hold       (ring_hold)
  );

  assign seed_reset = rst || ring_hold;

  sgc_handshake #(
    .WIDTH (32)
  ) u_seed_handshake (
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_start (seed_start),
    .src_data  (reg_write ? reg_wdata : seed_register),
    .src_busy  (seed_busy),
    .dst_clk   (clk),
    .dst_rst   (seed_reset),
    .dst_valid (seed_valid),
    .dst_data  (seed)
  );

  // event counters, one cycle behind their events
  always_ff @(posedge clk) begin
    if (rst) begin
      acc_sat_seen <= 1'b0;
      scale_sat_seen <= 1'b0;
      block_seen <= 1'b0;
    end else begin
      acc_sat_seen <= acc_sat_event;
      scale_sat_seen <= scale_sat_event;
      block_seen <= block_event;
    end
  end

  sgc_lane_counter u_acc_sat_counter (
    .clk        (clk),
    .rst        (rst),
    .event_seen (acc_sat_seen),
    .count      (acc_sat_count)
  );

  sgc_lane_counter u_scale_sat_counter (
    .clk        (clk),
    .rst        (rst),
    .event_seen (scale_sat_seen),
    .count      (scale_sat_count)
  );

  sgc_lane_counter u_block_counter (
    .clk        (clk),
    .rst        (rst),
    .event_seen (block_seen),
    .count      (block_count)
  );

  sgc_handshake #(
    .WIDTH (96)
  ) u_counter_handshake (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_start (1'b1),
    .src_data  ({block_count, scale_sat_count, acc_sat_count}),
    .src_busy  (),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_rst),
    .dst_valid (),
    .dst_data  (counter_copy)
  );

  // read data
  always_comb begin
    case (reg_addr)
      ADDR_ID: reg_rdata = LANE_ID;
      ADDR_STATUS: reg_rdata = {30'h0, reg_busy, core_in_reset};
      ADDR_SEED: reg_rdata = seed_register;
      ADDR_ACC_SAT: reg_rdata = counter_copy[31:0];
      ADDR_SCALE_SAT: reg_rdata = counter_copy[63:32];
      ADDR_BLOCKS: reg_rdata = counter_copy[95:64];
      default: reg_rdata = 32'h0;
    endcase
  end

endmodule
