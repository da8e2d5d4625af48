module sgc_top_ingress
  import sgc_pkg::*;
  import sgc_top_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_early,
  input  logic                    scan_en,

  input  logic                    dec_valid,
  output logic                    dec_ready,
  input  logic [1:0]              dec_kind,
  input  logic                    dec_op,
  input  logic [7:0]              dec_slot,
  input  logic [7:0]              dec_scale,
  input  logic [7:0]              dec_count,
  input  logic [1:0]              dec_beat,
  input  logic [PAYLOAD_BITS-1:0] dec_data,

  output logic                    head_valid,
  output dec_frame_t              head,
  input  logic                    pop
);

  dec_frame_t entry_even;
  dec_frame_t entry_odd;
  dec_frame_t incoming;
  logic [1:0] count;
  logic       write_pointer;
  logic       read_pointer;
  logic       push;
  logic [2:0] level;

  logic       even_gclk;
  logic       odd_gclk;

  assign push = dec_valid && dec_ready;
  assign incoming = {dec_kind, dec_op, dec_slot, dec_scale, dec_count, dec_beat, dec_data};

  // two entries, each behind its own clock gate
  sgc_clock_gate u_even_gate (
    .clk     (clk),
    .enable  (push && !write_pointer),
    .scan_en (scan_en),
    .gclk    (even_gclk)
  );

  sgc_clock_gate u_odd_gate (
    .clk     (clk),
    .enable  (push && write_pointer),
    .scan_en (scan_en),
    .gclk    (odd_gclk)
  );

  always_ff @(posedge even_gclk) begin
    entry_even <= incoming;
  end

  always_ff @(posedge odd_gclk) begin
    entry_odd <= incoming;
  end

  assign head = read_pointer ? entry_odd : entry_even;
  assign head_valid = (count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // dec_ready is a flop, so the codec can transfer once more after it falls.
  // it stays high only while the entries left after this cycle hold that transfer.
  assign level = {1'b0, count} + {2'b00, dec_ready} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (rst_early) begin
      dec_ready <= 1'b0;
    end else begin
      dec_ready <= (level <= 3'd1);
    end
  end

endmodule
