module sgc_codec_skid
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_early,
  input  logic                     scan_en,

  input  logic                     beat_valid,
  input  logic [BEAT_BITS-1:0]     beat_data,
  input  logic [1:0]               early_credit,

  output logic [BEAT_BITS-1:0]     out_data,
  output logic                     out_valid,
  input  logic                     out_ready,

  output logic [3:0]               enc_credit
);

  logic [6:0]           write_pointer;
  logic [6:0]           read_pointer;
  logic                 stored;
  logic                 reading;
  logic                 read_any;
  logic                 read_held;
  logic                 in_flight;
  logic [BEAT_BITS-1:0] read_data;

  logic [1:0]           queued;
  logic                 queue_head;
  logic [1:0]           queue_clock;
  logic [BEAT_BITS-1:0] queue_data [2];
  logic                 queue_any;
  logic                 pop_if_ready;
  logic                 pop_if_held;
  logic [1:0]           queued_if_ready;
  logic [1:0]           queued_if_held;

  logic                 output_clock;
  logic                 left;
  logic [7:0]           pending;
  logic [3:0]           returned;

  // skid buffer, one beat across four register files
  for (genvar part = 0; part < 4; part++) begin : g_part
    sgc_skid_ram u_ram (
      .clk     (clk),
      .scan_en (scan_en),
      .wen     (beat_valid),
      .waddr   (write_pointer[5:0]),
      .wdata   (beat_data[64*part +: 64]),
      .ren     (reading),
      .raddr   (read_pointer[5:0]),
      .rdata   (read_data[64*part +: 64])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 7'd0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer + 7'd1;
    end
  end

  // Reads go ahead while the two-entry queue, with the read in flight, still
  // has room after this edge. out_ready selects between the two cases.
  assign stored = write_pointer != read_pointer;
  assign queue_any = queued != 2'd0;
  assign pop_if_ready = queue_any;
  assign pop_if_held = queue_any && !out_valid;
  assign read_any = stored && (({1'b0, queued} + {2'b0, in_flight} - {2'b0, pop_if_ready}) < 3'd2);
  assign read_held = stored && (({1'b0, queued} + {2'b0, in_flight} - {2'b0, pop_if_held}) < 3'd2);
  assign reading = out_ready ? read_any : read_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 7'd0;
      in_flight <= 1'b0;
    end else begin
      read_pointer <= out_ready ? read_pointer + {6'd0, read_any} : read_pointer + {6'd0, read_held};
      in_flight <= reading;
    end
  end

  // queue behind the read port
  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    sgc_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_flight && ((queue_head + queued[0]) == slot[0])),
      .scan_en (scan_en),
      .gclk    (queue_clock[slot])
    );

    logic [BEAT_BITS-1:0] held_data;

    always_ff @(posedge queue_clock[slot]) begin
      held_data <= read_data;
    end

    assign queue_data[slot] = held_data;
  end

  assign queued_if_ready = queued + {1'b0, in_flight} - {1'b0, pop_if_ready};
  assign queued_if_held = queued + {1'b0, in_flight} - {1'b0, pop_if_held};

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= 2'd0;
      queue_head <= 1'b0;
    end else begin
      queued <= out_ready ? queued_if_ready : queued_if_held;
      queue_head <= out_ready ? queue_head ^ pop_if_ready : queue_head ^ pop_if_held;
    end
  end

  // egress port flops
  sgc_clock_gate u_output_gate (
    .clk     (clk),
    .enable  ((!out_valid || out_ready) && queue_any),
    .scan_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    out_data <= queue_data[queue_head];
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_ready ? queue_any : out_valid || queue_any;
    end
  end

  // Every beat returns one credit once it has left, and the packer returns
  // what a frame reserved beyond the beats it opened. At most 15 go back in
  // a cycle and the rest wait.
  always_ff @(posedge clk) begin
    if (rst) begin
      left <= 1'b0;
    end else begin
      left <= out_valid && out_ready;
    end
  end

  assign returned = (pending > 8'd15) ? 4'd15 : pending[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 8'd0;
      enc_credit <= 4'd0;
    end else begin
      pending <= pending - {4'd0, returned} + {6'd0, early_credit} + {7'd0, left};
      enc_credit <= returned;
    end
  end

endmodule
