module sgc_codec_ingress
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_early,
  input  logic                     scan_en,

  input  logic [BEAT_BITS-1:0]     in_data,
  input  logic                     in_valid,
  output logic                     in_ready,

  input  logic [3:0]               oldest,
  output logic [4*BEAT_BITS-1:0]   window,
  output logic [3:0]               written
);

  logic [3:0] take;
  logic [3:0] entry_clock;
  logic [3:0] written_after;
  logic [3:0] held;
  logic [3:0] held_after;
  logic       room;
  logic       room_after;

  // beat buffer, entry = beat number mod 4
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [BEAT_BITS-1:0] stored;

    assign take[entry] = in_ready && (written[1:0] == entry[1:0]);

    sgc_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && take[entry]),
      .scan_en (scan_en),
      .gclk    (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      stored <= in_data;
    end

    assign window[entry*BEAT_BITS +: BEAT_BITS] = stored;
  end

  // Beats held from the oldest one still needed. The count is negative while
  // the parser skips a long malformed frame into beats not yet received.
  assign held = written - oldest;
  assign written_after = in_ready ? written + 4'd1 : written;
  assign held_after = written_after - oldest;
  assign room = $signed(held) < 4'sd4;
  assign room_after = $signed(held_after) < 4'sd4;

  // in_valid passes one multiplexer on its way to each flop
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= 4'd0;
    end else begin
      written <= in_valid ? written_after : written;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= in_valid ? room_after : room;
    end
  end

endmodule
