`timescale 1ns/1ps

module sgc_top_directed_tb;

  localparam int BEAT_BITS = 256;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 28;
  localparam int RING_NODES = 6;
  localparam int CORE_RESET_CYCLES = 17;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FIRST_EDGE = 6;
  localparam int SYNC_EDGES = 6;

  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SEED = 8'h02;
  localparam logic [7:0] REG_TRACK_SLOT = 8'h04;

  localparam real RING_PERIOD_NS = 5.016;

  real clk_period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [BEAT_BITS-1:0] out_data;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [RING_BITS-1:0] ring_in = '0;
  logic [RING_BITS-1:0] ring_out;
  logic [CHAINS-1:0] scan_out;

  sgc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  string test_name = "status";
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= 20) finish_run();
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

  initial begin
    #(200000.0);
    fail("watchdog: run longer than 200 us");
    finish_run();
  end

  // ring driver and monitor, packets of a header and two data words
  logic [47:0] send_queue [$];
  logic [47:0] returned [$];
  logic [47:0] sending;
  logic [47:0] receiving;
  int send_word = 0;
  int monitor_word = 0;
  int ring_release_edges = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) ring_release_edges = 0;
    else if (ring_release_edges < 1000) ring_release_edges++;
    if (ring_rst_n !== 1'b1) begin
      send_queue.delete();
      send_word = 0;
      ring_in <= '0;
    end else begin
      case (send_word)
        0: begin
          if (send_queue.size() > 0 && ring_release_edges >= RING_FIRST_EDGE - 1) begin
            sending = send_queue.pop_front();
            ring_in <= sending[47:32];
            send_word = 1;
          end else ring_in <= '0;
        end
        1: begin
          ring_in <= sending[15:0];
          send_word = 2;
        end
        default: begin
          ring_in <= sending[31:16];
          send_word = 0;
        end
      endcase
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || ring_release_edges < RING_FIRST_EDGE) monitor_word = 0;
    else begin
      case (monitor_word)
        0: begin
          if (ring_out[15] === 1'b1) begin
            receiving[47:32] = ring_out;
            monitor_word = 1;
          end else if (ring_out !== '0) fail($sformatf("ring word %04h outside a packet", ring_out));
        end
        1: begin
          receiving[15:0] = ring_out;
          monitor_word = 2;
        end
        default: begin
          receiving[31:16] = ring_out;
          returned.push_back(receiving);
          monitor_word = 0;
        end
      endcase
    end
  end

  function automatic string node_name(input int hop);
    case (hop)
      0: return "top";
      1: return "codec";
      default: return $sformatf("lane%0d", hop - 2);
    endcase
  endfunction

  // one access, whose reply must come back answered, with busy and error as given
  logic [31:0] reply_data;

  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [31:0] value,
                             input bit error, input string what);
    logic [47:0] reply;
    logic [15:0] expected;
    int waited;
    returned.delete();
    send_queue.push_back({1'b1, 3'(hop), write, 3'b000, address, value});
    waited = 0;
    while (returned.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    expected = {1'b1, 3'd0, write, 1'b1, 1'b0, error, address};
    if (returned.size() == 0) begin
      fail($sformatf("%s of %s: ring packet did not return", what, node_name(hop)));
      reply = '0;
    end else reply = returned.pop_front();
    reply_data = reply[31:0];
    if (reply[47:32] !== expected)
      fail($sformatf("%s of %s: reply header %04h, expected %04h", what, node_name(hop), reply[47:32], expected));
  endtask

  task automatic ring_expect(input int hop, input logic [7:0] address, input logic [31:0] expected, input bit error,
                             input string what);
    ring_access(hop, 1'b0, address, 32'h0, error, what);
    if (reply_data !== expected)
      fail($sformatf("%s of %s reads %08h, expected %08h", what, node_name(hop), reply_data, expected));
  endtask

  task automatic ring_settle();
    int tries;
    for (int hop = 0; hop < RING_NODES; hop++) begin
      tries = 0;
      do begin
        repeat (4) @(posedge ring_clk);
        ring_access(hop, 1'b0, REG_STATUS, 32'h0, 1'b0, "STATUS");
        tries++;
      end while (reply_data[1] !== 1'b0 && tries < 20);
      if (reply_data[1] !== 1'b0) fail($sformatf("the handshake of %s stays busy", node_name(hop)));
    end
  endtask

  task automatic power_on();
    #(CORE_RESET_CYCLES * clk_period_ns);
    rst_n = 1'b1;
    #(RING_RESET_CYCLES * RING_PERIOD_NS - CORE_RESET_CYCLES * clk_period_ns);
    ring_rst_n = 1'b1;
    wait (ring_release_edges >= RING_FIRST_EDGE);
    ring_settle();
  endtask

  // with nothing in flight, STATUS of every node reads exactly 1 in a core reset
  task automatic test_status();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (SYNC_EDGES) @(posedge ring_clk);
    for (int hop = 0; hop < RING_NODES; hop++) ring_expect(hop, REG_STATUS, 32'h1, 1'b1, "STATUS in a core reset");
    @(negedge clk);
    rst_n = 1'b1;
    ring_settle();
    for (int hop = 0; hop < RING_NODES; hop++) ring_expect(hop, REG_STATUS, 32'h0, 1'b0, "STATUS after a core reset");
  endtask

  // resets through the test-mode bypass, with test_mode held until the synchronized resets have ended
  task automatic test_test_mode();
    for (int lane = 0; lane < 4; lane++) ring_access(2 + lane, 1'b1, REG_SEED, 32'h5EED_0000 + 32'(lane), 1'b0, "SEED write");
    ring_access(0, 1'b1, REG_TRACK_SLOT, 32'h2A, 1'b0, "TRACK_SLOT write");
    ring_settle();

    // core reset: the port flops fall at the next edge
    @(negedge clk);
    test_mode = 1'b1;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.1 * clk_period_ns);
    if (in_ready !== 1'b0 || out_valid !== 1'b0) fail("in_ready or out_valid is not low in a core reset in test mode");
    repeat (SYNC_EDGES) @(posedge ring_clk);
    for (int hop = 0; hop < RING_NODES; hop++) ring_expect(hop, REG_STATUS, 32'h1, 1'b1, "STATUS in a core reset in test mode");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    ring_settle();

    // ring reset: SEED and TRACK_SLOT are cleared
    @(negedge ring_clk);
    test_mode = 1'b1;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    test_mode = 1'b0;
    for (int lane = 0; lane < 4; lane++) ring_expect(2 + lane, REG_SEED, 32'h0, 1'b0, "SEED after a ring reset in test mode");
    ring_expect(0, REG_TRACK_SLOT, 32'h0, 1'b0, "TRACK_SLOT after a ring reset in test mode");
    ring_settle();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    power_on();
    case (test_name)
      "status": test_status();
      "test_mode": test_test_mode();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
