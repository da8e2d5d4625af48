module sgc_top_regs
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 ring_rst_n,

  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  // core events
  input  logic                 closed_drop,
  input  logic                 residual_reject,
  input  logic                 open_abort,
  input  logic                 completion,

  // tracker debug read
  output logic                 debug_start,
  output logic [7:0]           debug_slot,
  input  logic                 debug_done,
  input  logic [31:0]          debug_value
);

  localparam logic [255:0] MAPPED = (256'h1 << 8'h00) | (256'h1 << 8'h01) | (256'h1 << 8'h04)
                                  | (256'h1 << 8'h05) | (256'hf << 8'h10);
  localparam logic [255:0] WRITABLE = 256'h1 << 8'h04;

  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_busy;
  logic         core_in_reset;

  logic [3:0]   events;
  logic [31:0]  closed_drop_count;
  logic [31:0]  residual_reject_count;
  logic [31:0]  open_abort_count;
  logic [31:0]  completion_count;
  logic [127:0] counter_copy;

  logic [7:0]   track_slot;
  logic         track_pending;
  logic         track_request_busy;
  logic         ring_hold;
  logic         track_reset;
  logic         result_pending;
  logic         result_busy;
  logic         result_valid;
  logic [31:0]  result;
  logic [31:0]  track_data;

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

  sgc_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (rst),
    .q   (core_in_reset)
  );

  // core counters, a cycle behind their events
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= 4'd0;
    end else begin
      events <= {completion, open_abort, residual_reject, closed_drop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_drop_count <= 32'd0;
      residual_reject_count <= 32'd0;
      open_abort_count <= 32'd0;
      completion_count <= 32'd0;
    end else begin
      closed_drop_count <= closed_drop_count + {31'd0, events[0]};
      residual_reject_count <= residual_reject_count + {31'd0, events[1]};
      open_abort_count <= open_abort_count + {31'd0, events[2]};
      completion_count <= completion_count + {31'd0, events[3]};
    end
  end

  // counter copies, refreshed back to back
  sgc_handshake #(
    .WIDTH (128)
  ) u_counter_copy (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_start (1'b1),
    .src_data  ({completion_count, open_abort_count, residual_reject_count, closed_drop_count}),
    .src_busy  (),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_rst),
    .dst_valid (),
    .dst_data  (counter_copy)
  );

  // TRACK_SLOT write, carried to the core
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      track_slot <= 8'd0;
    end else if (reg_write) begin
      track_slot <= reg_wdata[7:0];
    end
  end

  // the core side of a tracker read is also reset from the ring reset pin until
  // the ring's reset has ended, so that no reply to a request from before a ring
  // reset is launched or raised after it. a destination that leaves reset would
  // otherwise take it again.
  sgc_ring_hold u_ring_hold (
    .clk        (clk),
    .ring_rst_n (ring_rst_n),
    .ring_rst   (ring_rst),
    .hold       (ring_hold)
  );

  assign track_reset = rst || ring_hold;

  sgc_handshake #(
    .WIDTH (8)
  ) u_track_request (
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_start (reg_write),
    .src_data  (reg_wdata[7:0]),
    .src_busy  (track_request_busy),
    .dst_clk   (clk),
    .dst_rst   (track_reset),
    .dst_valid (debug_start),
    .dst_data  (debug_slot)
  );

  // tracker entry, carried back to the ring
  always_ff @(posedge clk) begin
    if (track_reset) begin
      result_pending <= 1'b0;
    end else if (debug_done) begin
      result_pending <= 1'b1;
    end else if (!result_busy) begin
      result_pending <= 1'b0;
    end
  end

  sgc_handshake #(
    .WIDTH (32)
  ) u_track_result (
    .src_clk   (clk),
    .src_rst   (track_reset),
    .src_start (result_pending),
    .src_data  (debug_value),
    .src_busy  (result_busy),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_rst),
    .dst_valid (result_valid),
    .dst_data  (result)
  );

  // a write stays busy until its entry is back, which normally happens before
  // the request handshake has finished. a core reset drops the wait.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      track_pending <= 1'b0;
    end else if (reg_write) begin
      track_pending <= 1'b1;
    end else if (result_valid || core_in_reset) begin
      track_pending <= 1'b0;
    end
  end

  // an entry counts only while its read is pending, so one that arrives after a
  // ring or core reset has ended the wait is dropped
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      track_data <= 32'd0;
    end else if (result_valid && track_pending) begin
      track_data <= result;
    end
  end

  assign reg_busy = track_pending || track_request_busy;

  // register read
  always_comb begin
    case (reg_addr)
      8'h00: reg_rdata = TOP_ID;
      8'h01: reg_rdata = {30'd0, reg_busy, core_in_reset};
      8'h04: reg_rdata = {24'd0, track_slot};
      8'h05: reg_rdata = track_data;
      8'h10: reg_rdata = counter_copy[31:0];
      8'h11: reg_rdata = counter_copy[63:32];
      8'h12: reg_rdata = counter_copy[95:64];
      8'h13: reg_rdata = counter_copy[127:96];
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
