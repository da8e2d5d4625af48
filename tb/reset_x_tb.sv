`timescale 1ns/1ps

module reset_x_tb;

  localparam int BEAT_BITS = 256;
  localparam int PAYLOAD_BITS = 128;
  localparam int RING_BITS = 16;
  localparam int LANES = 4;

  // minimum reset lengths of the specification
  localparam int CORE_RESET_CYCLES = 17;
  localparam int RING_RESET_CYCLES = 4;

  // state runs unknown for a while before the resets, then is watched after them
  localparam int IDLE_CYCLES = 8;
  localparam int CORE_WATCH_CYCLES = 400;
  localparam int RING_WATCH_CYCLES = 80;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // resets released at first and asserted later, and data inputs unknown while their valid is low
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [RING_BITS-1:0] ring_in = '0;
  logic [RING_BITS-1:0] ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

`ifdef RESET_X_LANE
  localparam string LEVEL = "sgc_lane";
  logic li_ready;
  logic lo_valid;
  logic [4:0] scan_out;

  sgc_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .li_valid   (1'b0),
    .li_ready   (li_ready),
    .li_kind    (2'bxx),
    .li_op      (1'bx),
    .li_slot    (6'bx),
    .li_scale   (8'bx),
    .li_exp     (8'bx),
    .li_first   (1'bx),
    .li_last    (1'bx),
    .li_beat    (2'bxx),
    .li_data    ({PAYLOAD_BITS{1'bx}}),
    .lo_valid   (lo_valid),
    .lo_kind    (),
    .lo_slot    (),
    .lo_scale   (),
    .lo_beat    (),
    .lo_data    (),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (5'b0),
    .scan_out   (scan_out)
  );

  function automatic string core_unknown();
    string names = "";
    if ($isunknown(li_ready)) names = {names, " li_ready"};
    if ($isunknown(lo_valid)) names = {names, " lo_valid"};
    return names;
  endfunction

`elsif RESET_X_CODEC
  localparam string LEVEL = "sgc_codec";
  logic in_ready;
  logic out_valid;
  logic dec_valid;
  logic [3:0] enc_credit;
  logic [4:0] scan_out;

  sgc_codec dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    ({BEAT_BITS{1'bx}}),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .out_data   (),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .dec_valid  (dec_valid),
    .dec_ready  (1'b1),
    .dec_kind   (),
    .dec_op     (),
    .dec_slot   (),
    .dec_scale  (),
    .dec_count  (),
    .dec_beat   (),
    .dec_data   (),
    .enc_valid  (1'b0),
    .enc_kind   (2'bxx),
    .enc_slot   (8'bx),
    .enc_scale  (8'bx),
    .enc_beat   (2'bxx),
    .enc_data   ({PAYLOAD_BITS{1'bx}}),
    .enc_credit (enc_credit),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (5'b0),
    .scan_out   (scan_out)
  );

  function automatic string core_unknown();
    string names = "";
    if ($isunknown(in_ready)) names = {names, " in_ready"};
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(dec_valid)) names = {names, " dec_valid"};
    if ($isunknown(enc_credit)) names = {names, " enc_credit"};
    return names;
  endfunction

`else
  localparam string LEVEL = "sgc_top";
  logic in_ready;
  logic out_valid;
  logic [27:0] scan_out;

  sgc_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    ({BEAT_BITS{1'bx}}),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .out_data   (),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (28'b0),
    .scan_out   (scan_out)
  );

  // the buses between the partitions are read at the partitions' ports, which the netlists keep
  logic [LANES-1:0] li_ready;
  logic [LANES-1:0] lo_valid;

  assign li_ready = {dut.u_lane3.li_ready, dut.u_lane2.li_ready, dut.u_lane1.li_ready, dut.u_lane0.li_ready};
  assign lo_valid = {dut.u_lane3.lo_valid, dut.u_lane2.lo_valid, dut.u_lane1.lo_valid, dut.u_lane0.lo_valid};

  function automatic string core_unknown();
    string names = "";
    if ($isunknown(in_ready)) names = {names, " in_ready"};
    if ($isunknown(out_valid)) names = {names, " out_valid"};
    if ($isunknown(dut.u_codec.dec_valid)) names = {names, " dec_valid"};
    if ($isunknown(dut.u_codec.dec_ready)) names = {names, " dec_ready"};
    if ($isunknown(dut.u_codec.enc_valid)) names = {names, " enc_valid"};
    if ($isunknown(dut.u_codec.enc_credit)) names = {names, " enc_credit"};
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown(li_ready[lane])) names = {names, $sformatf(" u_lane%0d.li_ready", lane)};
      if ($isunknown(lo_valid[lane])) names = {names, $sformatf(" u_lane%0d.lo_valid", lane)};
    end
    return names;
  endfunction
`endif

  // the synchronized reset starts four edges after the pin and clears the flops at the next
  localparam int RESET_EDGES = 5;

  int core_checked = 0;
  int ring_checked = 0;
  int failures = 0;
  bit core_watched = 1'b0;
  bit ring_watched = 1'b0;

  // both resets asserted together at their minimum lengths, and each domain watched from the later of the pin's release
  // and the edge at which its synchronized reset has acted
  initial begin
    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge clk);
        wait (rst_n);
        @(negedge clk);
        core_watched = 1'b1;
      end
      begin
        repeat (RESET_EDGES) @(posedge ring_clk);
        wait (ring_rst_n);
        @(negedge ring_clk);
        ring_watched = 1'b1;
      end
    join
  end

  // every falling edge from then on
  always @(negedge clk) begin
    if (core_watched && core_checked < CORE_WATCH_CYCLES) begin
      automatic string names = core_unknown();
      core_checked++;
      if (names != "") begin
        failures++;
        if (failures <= 10) $error("reset_x: %s clk cycle %0d of the watch, unknown:%s", LEVEL, core_checked, names);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watched && ring_checked < RING_WATCH_CYCLES) begin
      ring_checked++;
      if ($isunknown(ring_out[RING_BITS-1])) begin
        failures++;
        if (failures <= 10) $error("reset_x: %s ring_clk cycle %0d of the watch, unknown: ring_out[15]", LEVEL, ring_checked);
      end
    end
  end

  initial begin
    wait (core_checked == CORE_WATCH_CYCLES && ring_checked == RING_WATCH_CYCLES);
    if (failures != 0) begin
      $fatal(1, "reset_x: %s failed, %0d unknown samples", LEVEL, failures);
    end
    $display("reset_x: %s pass, %0d clk and %0d ring_clk cycles without an unknown control output", LEVEL,
      core_checked, ring_checked);
    $finish;
  end

  initial begin
    #5000;
    $fatal(1, "reset_x: %s timed out", LEVEL);
  end

endmodule
