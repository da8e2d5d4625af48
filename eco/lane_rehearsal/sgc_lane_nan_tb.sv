`timescale 1ns/1ps

module sgc_lane_nan_tb;

  localparam int PAYLOAD_BITS = 128;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 5;
  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd3;
  localparam logic OP_OPEN = 1'b0;
  localparam real RING_PERIOD_NS = 5.0;
  localparam logic [7:0] REG_ACC_SAT = 8'h10;
  localparam logic [7:0] REG_BLOCKS = 8'h12;
  localparam logic [7:0] NAN = 8'hff;

  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.3);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic li_valid = 1'b0;
  logic li_ready;
  logic [1:0] li_kind = '0;
  logic li_op = 1'b0;
  logic [5:0] li_slot = '0;
  logic [7:0] li_scale = '0;
  logic [7:0] li_exp = '0;
  logic li_first = 1'b0;
  logic li_last = 1'b0;
  logic [1:0] li_beat = '0;
  logic [PAYLOAD_BITS-1:0] li_data = '0;
  logic lo_valid;
  logic [1:0] lo_kind;
  logic [5:0] lo_slot;
  logic [7:0] lo_scale;
  logic [1:0] lo_beat;
  logic [PAYLOAD_BITS-1:0] lo_data;
  logic [RING_BITS-1:0] ring_in = '0;
  logic [RING_BITS-1:0] ring_out;
  logic [CHAINS-1:0] scan_out;

  sgc_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .li_valid(li_valid),
    .li_ready(li_ready),
    .li_kind(li_kind),
    .li_op(li_op),
    .li_slot(li_slot),
    .li_scale(li_scale),
    .li_exp(li_exp),
    .li_first(li_first),
    .li_last(li_last),
    .li_beat(li_beat),
    .li_data(li_data),
    .lo_valid(lo_valid),
    .lo_kind(lo_kind),
    .lo_slot(lo_slot),
    .lo_scale(lo_scale),
    .lo_beat(lo_beat),
    .lo_data(lo_data),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int cycles = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d checks failed", errors);
    end
  endtask

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (cycles == 20000) begin
      fail("watchdog: the test did not end within 20000 cycles");
      finish_run();
    end
  end

  // blocks of 32 INT4 values, coordinate i at bits [4i+3:4i]
  typedef logic signed [3:0] values_t [32];

  function automatic logic [PAYLOAD_BITS-1:0] pack(input values_t values);
    logic [PAYLOAD_BITS-1:0] data;
    for (int i = 0; i < 32; i++) data[4*i +: 4] = values[i];
    return data;
  endfunction

  // li driver: fields change and li_ready is read at the falling edge, away from the edge that takes a transfer
  task automatic offer(input logic [1:0] kind, input logic op, input logic [5:0] slot, input logic [7:0] scale,
                       input logic [7:0] exponent, input bit first, input bit last, input values_t values);
    @(negedge clk);
    li_valid = 1'b1;
    li_kind = kind;
    li_op = op;
    li_slot = slot;
    li_scale = scale;
    li_exp = exponent;
    li_first = first;
    li_last = last;
    li_beat = 2'd0;
    li_data = pack(values);
    while (li_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    li_valid = 1'b0;
  endtask

  task automatic open_slot(input logic [5:0] slot);
    values_t zero;
    for (int i = 0; i < 32; i++) zero[i] = 4'sd0;
    offer(KIND_COMMAND, OP_OPEN, slot, 8'd0, 8'd0, 1'b0, 1'b0, zero);
  endtask

  // lo monitor
  logic [143:0] received [$];

  always @(negedge clk) begin
    if (rst_n === 1'b1 && lo_valid === 1'b1) received.push_back({lo_kind, lo_slot, lo_scale, lo_data});
    else if (rst_n === 1'b1 && lo_valid !== 1'b0) fail("lo_valid is unknown");
  end

  task automatic expect_block(input int index, input logic [5:0] slot, input logic [7:0] scale, input values_t values);
    logic [143:0] expected;
    expected = {KIND_DATA, slot, scale, pack(values)};
    if (index >= received.size()) fail($sformatf("requantized block of slot %0d did not leave the lane", slot));
    else if (received[index] !== expected)
      fail($sformatf("slot %0d: got kind %0d scale %0d data %032h, expected scale %0d data %032h", slot,
                     received[index][143:142], received[index][135:128], received[index][127:0], scale,
                     expected[127:0]));
  endtask

  // one read over the ring, the lane's node being the only one; words change and are read at the falling edge
  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [15:0] header;
    int waited;
    @(negedge ring_clk);
    ring_in = {1'b1, 3'd0, 1'b0, 3'b000, address};
    @(negedge ring_clk);
    ring_in = '0;
    waited = 0;
    while (ring_out[15] !== 1'b1 && waited < 8) begin
      @(negedge ring_clk);
      waited++;
    end
    header = ring_out;
    if (header !== {1'b1, 3'd0, 1'b0, 3'b100, address}) fail($sformatf("ring reply header %04h", header));
    @(negedge ring_clk);
    value[15:0] = ring_out;
    @(negedge ring_clk);
    value[31:16] = ring_out;
  endtask

  values_t first_peer;
  values_t nan_peer;
  values_t last_peer;
  values_t zero_peer;
  values_t expected;
  logic [31:0] count;

  initial begin
    $timeformat(-9, 3, " ns", 12);

    // both resets longer than their minimum lengths
    #(40.0 * clk_period_ns);
    rst_n = 1'b1;
    #(8.0 * RING_PERIOD_NS);
    ring_rst_n = 1'b1;

    // a NaN middle peer adds 0 for a value of 0 or above and -1 below it, so the sums stay in INT4 range, the new
    // shift is 0 and the block leaves without rounding
    for (int i = 0; i < 32; i++) begin
      first_peer[i] = 4'(i % 7 - 3);
      nan_peer[i] = 4'((i * 5) % 16 - 8);
      last_peer[i] = 4'(3 - i % 5);
      expected[i] = 4'(int'(first_peer[i]) + int'(last_peer[i]) - (nan_peer[i] < 0 ? 1 : 0));
    end
    open_slot(6'd5);
    offer(KIND_DATA, 1'b0, 6'd5, 8'd100, 8'd100, 1'b1, 1'b0, first_peer);
    offer(KIND_DATA, 1'b0, 6'd5, NAN, 8'd100, 1'b0, 1'b0, nan_peer);
    offer(KIND_DATA, 1'b0, 6'd5, 8'd100, 8'd100, 1'b0, 1'b1, last_peer);

    // NaN first and last peers of zeros leave the sums as they are but still count
    for (int i = 0; i < 32; i++) begin
      first_peer[i] = 4'(i % 3 - 1);
      zero_peer[i] = 4'sd0;
    end
    open_slot(6'd9);
    offer(KIND_DATA, 1'b0, 6'd9, NAN, 8'd100, 1'b1, 1'b0, zero_peer);
    offer(KIND_DATA, 1'b0, 6'd9, 8'd100, 8'd100, 1'b0, 1'b0, first_peer);
    offer(KIND_DATA, 1'b0, 6'd9, NAN, 8'd100, 1'b0, 1'b1, zero_peer);

    // the largest scale that is a number adds as usual
    open_slot(6'd12);
    for (int i = 0; i < 32; i++) begin
      nan_peer[i] = 4'(i % 4 - 2);
      last_peer[i] = 4'(1 - i % 3);
    end
    offer(KIND_DATA, 1'b0, 6'd12, 8'd254, 8'd254, 1'b1, 1'b0, nan_peer);
    offer(KIND_DATA, 1'b0, 6'd12, 8'd254, 8'd254, 1'b0, 1'b1, last_peer);

    repeat (40) @(posedge clk);
    expect_block(0, 6'd5, 8'd100, expected);
    expect_block(1, 6'd9, 8'd100, first_peer);
    for (int i = 0; i < 32; i++) expected[i] = 4'(int'(nan_peer[i]) + int'(last_peer[i]));
    expect_block(2, 6'd12, 8'd254, expected);
    if (received.size() != 3) fail($sformatf("%0d lo transfers, expected 3", received.size()));

    // the counters reach the ring through their handshake
    repeat (40) @(posedge ring_clk);
    ring_read(REG_ACC_SAT, count);
    if (count !== 32'd3) fail($sformatf("ACC_SAT reads %0d, expected 3 for the three NaN peers", count));
    ring_read(REG_BLOCKS, count);
    if (count !== 32'd8) fail($sformatf("BLOCKS reads %0d, expected 8", count));
    finish_run();
  end

endmodule
