module sgc_top_tracker
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // admitted frame and debug read
  input  dec_frame_t             head,
  input  logic                   pass,
  input  logic                   debug_start,
  input  logic [7:0]             debug_slot,
  output logic                   debug_pending,

  // frame in the lookup stage, for admission
  output logic                   next_valid,
  output logic [1:0]             next_kind,
  output logic                   next_op,
  output logic [1:0]             next_lane,

  // to the lane queues
  output logic [LANES-1:0]       push,
  output lane_entry_t            entry,

  // events
  output logic                   closed_drop,
  output logic                   residual_reject,
  output logic                   open_abort,
  output logic                   completion,
  output logic                   save_accepted,

  // debug result
  output logic                   debug_done,
  output logic [31:0]            debug_value
);

  logic [7:0]  requested_slot;
  logic [7:0]  lookup_slot;
  dec_frame_t  lookup;
  logic        match_newer;
  logic        match_older;

  dec_frame_t  frame;
  logic        frame_valid;
  logic        frame_debug;
  logic        frame_match_newer;
  logic        frame_match_older;

  logic [63:0] word;
  slot_entry_t stored;
  slot_entry_t current;
  slot_entry_t updated;
  logic [SLOTS-1:0] open_flags;
  logic        is_open;
  logic        first;
  logic        last;
  logic [7:0]  arrived_next;
  logic        is_data;
  logic        is_residual;
  logic        is_open_command;
  logic        is_close;
  logic        is_save;
  logic        round_idle;
  logic        take;
  logic        write;

  logic        write_enable;
  logic [7:0]  write_slot;
  slot_entry_t write_entry;
  slot_entry_t written_entry;

  // debug requests take the next lookup slot, ahead of the stream
  always_ff @(posedge clk) begin
    if (rst) begin
      debug_pending <= 1'b0;
    end else begin
      debug_pending <= debug_start;
    end
  end

  always_ff @(posedge clk) begin
    if (debug_start) begin
      requested_slot <= debug_slot;
    end
  end

  // read stage. only updates that are written are forwarded, since the memory holds the rest.
  assign lookup_slot = debug_pending ? requested_slot : head.slot;
  assign match_newer = write && (frame.slot == lookup_slot);
  assign match_older = write_enable && (write_slot == lookup_slot);

  sgc_tracker_ram u_ram (
    .clk     (clk),
    .scan_en (scan_en),
    .wen     (write_enable),
    .waddr   (write_slot[7:1]),
    .wdata   ({2{8'h00, write_entry}}),
    .wmask   (write_slot[0] ? {{32{1'b1}}, 32'h0} : {32'h0, {32{1'b1}}}),
    .ren     (pass || debug_pending),
    .raddr   (lookup_slot[7:1]),
    .rdata   (word)
  );

  logic frame_gclk;

  sgc_clock_gate u_frame_gate (
    .clk     (clk),
    .enable  (pass || debug_pending),
    .scan_en (scan_en),
    .gclk    (frame_gclk)
  );

  always_comb begin
    lookup = head;
    lookup.slot = lookup_slot;
  end

  always_ff @(posedge frame_gclk) begin
    frame <= lookup;
    frame_match_newer <= match_newer;
    frame_match_older <= match_older;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_valid <= 1'b0;
      frame_debug <= 1'b0;
    end else begin
      frame_valid <= pass;
      frame_debug <= debug_pending;
    end
  end

  assign next_valid = frame_valid;
  assign next_kind = frame.kind;
  assign next_op = frame.op;
  assign next_lane = frame.slot[1:0];

  // lookup stage: the memory word, then updates still in flight.
  // the frame one ahead writes at the end of this cycle and the one before
  // wrote at the edge of our read, which returns the old word.
  assign stored = frame.slot[0] ? word[55:32] : word[23:0];

  always_comb begin
    current = stored;
    if (frame_match_newer) begin
      current = write_entry;
    end else if (frame_match_older) begin
      current = written_entry;
    end
  end

  // a close is an open command of no peers marked by beat 1, and a slot with no expected peers is closed
  assign is_open = open_flags[frame.slot] && (current.expected != 8'd0);
  assign is_data = (frame.kind == KIND_DATA);
  assign is_residual = (frame.kind == KIND_RESIDUAL);
  assign is_open_command = (frame.kind == KIND_COMMAND) && (frame.op == OP_OPEN);
  assign is_save = (frame.kind == KIND_COMMAND) && (frame.op == OP_SAVE);
  assign is_close = is_open_command && frame.beat[0];

  assign first = (current.arrived == 8'd0);
  assign arrived_next = current.arrived + 8'd1;
  assign last = (arrived_next == current.expected);
  assign round_idle = is_open && first;

  // a close writes its slot's entry and never reaches the lane, which keeps the residual
  assign take = frame_valid && ((is_data && is_open) || (is_open_command && !is_close) || ((is_residual || is_save) && round_idle));
  assign write = frame_valid && ((is_data && is_open) || is_open_command);

  always_comb begin
    updated = current;
    if (is_open_command) begin
      updated.exponent = frame.scale;
      updated.arrived = 8'd0;
      updated.expected = frame.count;
    end else if (is_data) begin
      updated.arrived = last ? 8'd0 : arrived_next;
    end
  end

  // events
  assign closed_drop = frame_valid && is_data && !is_open;
  assign residual_reject = frame_valid && (is_save || (is_residual && (frame.beat == 2'd0))) && !round_idle;
  assign open_abort = frame_valid && is_open_command && is_open && !first;
  assign completion = frame_valid && is_data && is_open && last;
  assign save_accepted = frame_valid && is_save && round_idle;

  // lane queue entry
  for (genvar k = 0; k < LANES; k++) begin : g_push
    assign push[k] = take && (frame.slot[1:0] == k);
  end

  assign entry.kind = frame.kind;
  assign entry.op = frame.op;
  assign entry.slot = frame.slot[7:2];
  assign entry.scale = frame.scale;
  assign entry.exponent = is_data ? current.exponent : frame.scale;
  assign entry.first = is_data && first;
  assign entry.last = is_data && last;
  assign entry.beat = frame.beat;
  assign entry.data = frame.data;

  // open flags, set here so that the next lookup sees them without forwarding
  always_ff @(posedge clk) begin
    if (rst) begin
      open_flags <= '0;
    end else if (frame_valid && is_open_command) begin
      open_flags[frame.slot] <= 1'b1;
    end
  end

  // write stage, and the update written at the previous edge
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write;
    end
  end

  always_ff @(posedge clk) begin
    write_slot <= frame.slot;
    write_entry <= updated;
    written_entry <= write_entry;
  end

  // debug result
  always_ff @(posedge clk) begin
    if (rst) begin
      debug_done <= 1'b0;
    end else begin
      debug_done <= frame_debug;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_debug) begin
      debug_value <= {7'b0, is_open, current};
    end
  end

endmodule
