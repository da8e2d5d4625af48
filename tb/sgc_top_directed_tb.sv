`timescale 1ns/1ps

module sgc_top_directed_tb;

  localparam int BEAT_BITS = 256;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 28;
  localparam int RING_NODES = 6;
  localparam int RING_FIRST_EDGE = 6;
  localparam int SYNC_EDGES = 6;

  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SEED = 8'h02;
  localparam logic [7:0] REG_TRACK_SLOT = 8'h04;
  localparam logic [7:0] REG_TRACK_DATA = 8'h05;
  localparam logic [7:0] REG_FRAMES_IN = 8'h11;

  // reset sweeps: the offsets in clk cycles cover a SEED and a TRACK_SLOT transfer from the ring edge of the write
  localparam int SEED_OFFSETS = 56;
  localparam int TRACK_OFFSETS = 28;
  localparam logic [31:0] SEED_BEFORE = 32'h5EED_0001;
  localparam logic [31:0] SEED_NEW = 32'h5EED_0002;
  localparam logic [7:0] OPEN_EXP = 8'd100;

  localparam real RING_PERIOD_NS = 5.016;

  // the internal core reset must cover three ring_clk periods at 188 MHz and the setup time, and the pin can lose a
  // cycle, so the minimum follows the core period: 17 cycles at 1.0 ns and 19 at 0.909 ns
  localparam real CORE_RESET_NS = 15.99;

  real clk_period_ns = 1.0;
  int core_reset_cycles;
  int ring_reset_cycles = 4;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // read by the clocks and by the run itself, whichever starts first
  function automatic void read_timing();
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    core_reset_cycles = int'($ceil(CORE_RESET_NS / clk_period_ns)) + 1;
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("ring_reset_cycles=%d", ring_reset_cycles));
  endfunction

  initial begin
    read_timing();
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
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "resets" || test_name == "frames_out") #(2000000.0);
    else #(200000.0);
    fail("watchdog: run too long");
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

  task automatic ring_settle_node(input int hop);
    int tries;
    tries = 0;
    do begin
      repeat (4) @(posedge ring_clk);
      ring_access(hop, 1'b0, REG_STATUS, 32'h0, 1'b0, "STATUS");
      tries++;
    end while (reply_data[1] !== 1'b0 && tries < 20);
    if (reply_data[1] !== 1'b0) fail($sformatf("the handshake of %s stays busy", node_name(hop)));
  endtask

  task automatic ring_settle();
    for (int hop = 0; hop < RING_NODES; hop++) ring_settle_node(hop);
  endtask

  // one access whose reply is returned as it came, or lost
  task automatic ring_try(input int hop, input bit write, input logic [7:0] address, input logic [31:0] value,
                          output logic [47:0] reply, output bit lost);
    int waited;
    returned.delete();
    send_queue.push_back({1'b1, 3'(hop), write, 3'b000, address, value});
    waited = 0;
    while (returned.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    lost = returned.size() == 0;
    reply = lost ? '0 : returned.pop_front();
  endtask

  // reset pulses of the run's lengths, each started by its own process after a delay
  bit core_pulse_busy = 1'b0;
  bit ring_pulse_busy = 1'b0;
  real pulse_delay = 0.0;

  always begin
    wait (core_pulse_busy);
    #(pulse_delay);
    rst_n = 1'b0;
    #(core_reset_cycles * clk_period_ns);
    rst_n = 1'b1;
    core_pulse_busy = 1'b0;
  end

  always begin
    wait (ring_pulse_busy);
    #(pulse_delay);
    ring_rst_n = 1'b0;
    #(ring_reset_cycles * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    ring_pulse_busy = 1'b0;
  end

  task automatic start_resets(input bit core, input bit ring, input real delay_ns);
    pulse_delay = delay_ns;
    core_pulse_busy = core;
    ring_pulse_busy = ring;
  endtask

  task automatic power_on();
    start_resets(1'b1, 1'b1, 0.0);
    wait (!core_pulse_busy && !ring_pulse_busy);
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
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    test_mode = 1'b0;
    for (int lane = 0; lane < 4; lane++) ring_expect(2 + lane, REG_SEED, 32'h0, 1'b0, "SEED after a ring reset in test mode");
    ring_expect(0, REG_TRACK_SLOT, 32'h0, 1'b0, "TRACK_SLOT after a ring reset in test mode");
    ring_settle();
  endtask

  // ingress: one open command in a beat of its own, offered from the next falling edge until taken
  int frames_since_reset = 0;

  task automatic open_slot(input logic [7:0] slot);
    int waited;
    @(negedge clk);
    in_data = {224'b0, OPEN_EXP, 8'd1, slot, 8'b0000_0011};
    in_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (in_ready !== 1'b1 && waited < 2000);
    if (in_ready !== 1'b1) fail($sformatf("the open of slot %0d is not taken", slot));
    else frames_since_reset++;
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // no beat is taken while the core is in reset
  int core_low_edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) core_low_edges++;
    else core_low_edges = 0;
    if (core_low_edges > 6 && test_mode === 1'b0 && in_ready !== 1'b0) fail("in_ready is not low in a core reset");
  end

  task automatic check_slot(input logic [7:0] slot, input bit open, input string what);
    ring_access(0, 1'b1, REG_TRACK_SLOT, 32'(slot), 1'b0, "TRACK_SLOT write");
    ring_settle_node(0);
    ring_access(0, 1'b0, REG_TRACK_DATA, 32'h0, 1'b0, "TRACK_DATA");
    if (reply_data[31:24] !== {7'b0, open} || (open && reply_data[23:0] !== {OPEN_EXP, 8'd0, 8'd1}))
      fail($sformatf("%s: TRACK_DATA of slot %0d reads %08h, open %0d expected", what, slot, reply_data, open));
  endtask

  // The codec's count of held beats rises only when a beat is taken, so in_ready never falls at an edge that took
  // none. Checked only in the run that sends the traffic, away from resets.
  bit ready_watch = 1'b0;
  logic ready_before = 1'b0;
  logic valid_before = 1'b0;
  int ingress_taken = 0;
  int egress_taken = 0;

  always @(posedge clk) begin
    if (ready_watch && ready_before === 1'b1 && valid_before === 1'b0 && in_ready !== 1'b1)
      fail("in_ready fell at an edge that took no beat");
    if (in_valid === 1'b1 && in_ready === 1'b1) ingress_taken++;
    if (out_valid === 1'b1 && out_ready === 1'b1) egress_taken++;
    ready_before = in_ready;
    valid_before = in_valid;
  end

  // dense data frames, one to a beat with a pad behind it, each offered from a falling edge until taken
  task automatic send_block(input logic [7:0] slot, input logic [7:0] scale, input int gap);
    int waited;
    logic [127:0] values;
    for (int word = 0; word < 4; word++) values[32*word +: 32] = $urandom();
    @(negedge clk);
    in_data = {96'b0, values, 5'b0, 3'd0, scale, slot, 6'd32, 2'd1};
    in_valid = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (in_ready !== 1'b1 && waited < 5000);
    if (in_ready !== 1'b1) fail($sformatf("a data frame of slot %0d is not taken", slot));
    @(negedge clk);
    in_valid = 1'b0;
    in_data = '0;
    repeat (gap) @(negedge clk);
  endtask

  // one-peer rounds on eight slots of every lane, with one or two idle cycles between beats, while out_ready is
  // dropped for long enough that the codec fills its four beats and stops the sender
  task automatic test_ingress_gaps();
    int sent;
    for (int slot = 8; slot < 16; slot++) open_slot(8'(slot));
    ready_watch = 1'b1;
    sent = 0;
    for (int phase = 0; phase < 12; phase++) begin
      fork
        begin
          @(negedge clk);
          out_ready = 1'b0;
          repeat (150 + 23 * phase) @(negedge clk);
          out_ready = 1'b1;
        end
        for (int beat = 0; beat < 40 + phase; beat++) begin
          send_block(8'(8 + sent % 8), 8'(100 + sent % 50), (sent / 7) % 2);
          sent++;
        end
      join
    end
    repeat (400) @(negedge clk);
    ready_watch = 1'b0;
    $display("ingress_gaps: %0d data frames sent, %0d ingress and %0d egress beats", sent, ingress_taken, egress_taken);
    if (egress_taken == 0) fail("no egress beat left the block");
  endtask

  // FRAMES_OUT past bit 18: 32,771 beats of eight empty data frames each, one-peer rounds on slots 8 to 15, so
  // every frame completes and leaves as an egress frame
  localparam logic [7:0] REG_FRAMES_OUT = 8'h12;
  localparam int LONG_BEATS = 32771;

  task automatic test_frames_out();
    logic [BEAT_BITS-1:0] beat;
    int frames;
    for (int slot = 8; slot < 16; slot++) open_slot(8'(slot));
    frames = 0;
    @(negedge clk);
    in_valid = 1'b1;
    for (int count = 0; count < LONG_BEATS; count++) begin
      for (int place = 0; place < 8; place++)
        beat[32*place +: 32] = {5'b0, 3'd0, 8'(frames % 200), 8'(8 + place), 6'd0, 2'd1};
      in_data = beat;
      do @(posedge clk); while (in_ready !== 1'b1);
      frames += 8;
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = '0;
    repeat (200) @(negedge clk);
    repeat (30) @(posedge ring_clk);
    ring_expect(1, REG_FRAMES_IN, 32'(frames + 8), 1'b0, "FRAMES_IN");
    ring_expect(1, REG_FRAMES_OUT, 32'(frames), 1'b0, "FRAMES_OUT");
    $display("frames_out: %0d data frames sent", frames);
  endtask

  // what a step leaves: both handshakes idle, the core out of reset, the counter copies and the slots that the core
  // reset closed
  task automatic check_after_reset(input int kind, input int hop, input logic [7:0] slot_before,
                                   input logic [7:0] slot_after, input string what);
    ring_settle_node(hop);
    ring_settle_node(0);
    ring_expect(hop, REG_STATUS, 32'h0, 1'b0, {what, ": STATUS"});
    repeat (30) @(posedge ring_clk);
    ring_expect(1, REG_FRAMES_IN, 32'(frames_since_reset), 1'b0, {what, ": FRAMES_IN"});
    check_slot(slot_before, kind == 1, what);
    check_slot(slot_after, 1'b1, what);
  endtask

  // the resets start at a different point of the clk cycle in each step, and a beat is offered as soon as they end
  task automatic cut_transfer(input int kind, input int offset, input int hop, input logic [7:0] address,
                              input logic [31:0] value, input logic [7:0] slot_after, output logic [47:0] reply,
                              output bit lost);
    @(posedge ring_clk);
    start_resets(kind != 1, kind != 0, (offset + 0.05 + 0.1 * (offset % 9)) * clk_period_ns);
    fork
      ring_try(hop, 1'b1, address, value, reply, lost);
      begin
        #(0.01);
        wait (!core_pulse_busy && !ring_pulse_busy);
        if (kind != 1) frames_since_reset = 0;
        open_slot(slot_after);
      end
    join
    if (kind != 0) wait (ring_release_edges >= RING_FIRST_EDGE);
    repeat (SYNC_EDGES) @(posedge ring_clk);
  endtask

  task automatic reset_during_seed(input int kind, input int offset, input int lane);
    logic [47:0] reply;
    logic [31:0] expected;
    logic [7:0] slot_before;
    logic [7:0] slot_after;
    bit lost;
    bit taken;
    int hop;
    string what;
    hop = 2 + lane;
    slot_before = 8'(16 * lane + 1);
    slot_after = 8'(16 * lane + 2);
    what = $sformatf("reset kind %0d at cycle %0d of a SEED write to %s", kind, offset, node_name(hop));
    ring_access(hop, 1'b1, REG_SEED, SEED_BEFORE, 1'b0, "SEED write");
    ring_settle_node(hop);
    open_slot(slot_before);

    cut_transfer(kind, offset, hop, REG_SEED, SEED_NEW, slot_after, reply, lost);
    taken = !lost && reply[42] === 1'b1 && reply[41:40] === 2'b00;
    if (kind != 0) expected = 32'h0;
    else expected = taken ? SEED_NEW : SEED_BEFORE;
    ring_expect(hop, REG_SEED, expected, 1'b0, {what, ": SEED"});
    check_after_reset(kind, hop, slot_before, slot_after, what);
  endtask

  task automatic reset_during_track(input int kind, input int offset, input int lane);
    logic [47:0] reply;
    logic [31:0] previous;
    logic [7:0] slot_before;
    logic [7:0] slot_after;
    bit lost;
    string what;
    slot_before = 8'(16 * lane + 1);
    slot_after = 8'(16 * lane + 2);
    what = $sformatf("reset kind %0d at cycle %0d of a TRACK_SLOT write", kind, offset);
    ring_access(0, 1'b0, REG_TRACK_SLOT, 32'h0, 1'b0, "TRACK_SLOT");
    previous = reply_data;
    open_slot(slot_before);

    cut_transfer(kind, offset, 0, REG_TRACK_SLOT, 32'(slot_before), slot_after, reply, lost);
    ring_access(0, 1'b0, REG_TRACK_SLOT, 32'h0, 1'b0, "TRACK_SLOT");
    if (kind != 0 && reply_data !== 32'h0) fail($sformatf("%s: TRACK_SLOT reads %08h", what, reply_data));
    if (kind == 0 && reply_data !== 32'(slot_before) && reply_data !== previous)
      fail($sformatf("%s: TRACK_SLOT reads %08h", what, reply_data));
    if (kind != 0) begin
      ring_access(0, 1'b0, REG_TRACK_DATA, 32'h0, 1'b0, "TRACK_DATA");
      if (reply_data !== 32'h0) fail($sformatf("%s: TRACK_DATA reads %08h", what, reply_data));
    end
    check_after_reset(kind, 0, slot_before, slot_after, what);
  endtask

  // each reset alone and both together, at the run's lengths, in each clk cycle of a transfer between the clocks
  task automatic test_resets();
    int steps;
    steps = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < SEED_OFFSETS; offset++) begin
        reset_during_seed(kind, offset, (kind + offset) % 4);
        steps++;
      end
      for (int offset = 0; offset < TRACK_OFFSETS; offset++) begin
        reset_during_track(kind, offset, (kind + offset) % 4);
        steps++;
      end
    end
    $display("resets: %0d steps", steps);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    read_timing();
    $display("core period %0.3f ns, resets of %0d clk and %0d ring_clk cycles", clk_period_ns, core_reset_cycles,
             ring_reset_cycles);
    void'($value$plusargs("test=%s", test_name));
    power_on();
    case (test_name)
      "status": test_status();
      "test_mode": test_test_mode();
      "resets": test_resets();
      "ingress_gaps": test_ingress_gaps();
      "frames_out": test_frames_out();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
