`timescale 1ns/1ps

module sgc_top_repairs_tb;

  localparam int BEAT_BITS = 256;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 28;
  localparam int RING_NODES = 6;
  localparam int RING_FIRST_EDGE = 6;
  localparam int FRAME_BITS = 544;
  localparam int INGRESS_BITS = 768;
  localparam int SLOTS = 256;
  localparam int LANES = 4;

  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SEED = 8'h02;
  localparam logic [7:0] REG_TRACK_SLOT = 8'h04;
  localparam logic [7:0] REG_TRACK_DATA = 8'h05;
  localparam logic [7:0] REG_CLOSED_DROP = 8'h10;
  localparam logic [7:0] REG_COMPLETIONS = 8'h13;
  localparam logic [7:0] REG_FRAMES_IN = 8'h11;
  localparam logic [7:0] REG_BLOCKS = 8'h12;

  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_COMMAND = 2'd3;
  localparam logic [1:0] OP_OPEN = 2'd0;
  localparam logic [1:0] OP_CLOSE = 2'd2;

  localparam logic [7:0] EXPONENT = 8'd100;
  localparam logic [31:0] GOLDEN = 32'h9E37_79B9;

  // ring clock at 199.4 MHz, and at 188 MHz, the slowest that the minimum reset lengths allow
  localparam real RING_FAST_NS = 5.016;
  localparam real RING_SLOW_NS = 5.319;
  localparam real CORE_RESET_NS = 15.99;

  // bench random numbers, seeded by +start=N in the power-up runs
  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % range);
  endfunction

  real clk_period_ns = 1.0;
  real ring_period_ns = RING_FAST_NS;
  int core_reset_cycles;
  int ring_reset_cycles = 4;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  function automatic void read_timing();
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    core_reset_cycles = int'($ceil(CORE_RESET_NS / clk_period_ns)) + 1;
  endfunction

  initial begin
    read_timing();
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // the power-up runs draw the ring clock's phase and period, the pins' fall times and the ring reset's length
  bit power_up_run;
  bit drawn = 1'b0;
  real ring_phase_ns = 1.37;
  real core_fall_ns;
  real ring_fall_ns;
  int ring_held_cycles;
  int start_seed = 1;

  function automatic void draw_power_up();
    string name;
    if (drawn) return;
    drawn = 1'b1;
    name = "seed_reset";
    void'($value$plusargs("test=%s", name));
    power_up_run = name == "power_up" || name == "power_up_ring_held";
    if (!power_up_run) return;
    read_timing();
    void'($value$plusargs("start=%d", start_seed));
    random_state ^= 32'(start_seed) * 32'h9E37_79B9;
    repeat (3) void'(next_random());
    ring_phase_ns = 0.01 * pick(500);
    ring_period_ns = RING_FAST_NS + 0.001 * pick(int'((RING_SLOW_NS - RING_FAST_NS) * 1000.0) + 1);
    core_fall_ns = 0.1 * pick(40) * clk_period_ns;
    ring_fall_ns = core_fall_ns + 0.1 * (pick(21) - 10) * clk_period_ns;
    if (ring_fall_ns < 0.0) ring_fall_ns = 0.0;
    ring_held_cycles = name == "power_up_ring_held" ? 5 + pick(40) : ring_reset_cycles;
  endfunction

  initial begin
    draw_power_up();
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  string test_name = "seed_reset";

  logic rst_n;
  logic ring_rst_n;
  logic [BEAT_BITS-1:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [BEAT_BITS-1:0] out_data;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [RING_BITS-1:0] ring_in = '0;
  logic [RING_BITS-1:0] ring_out;
  logic [CHAINS-1:0] scan_out;

  // the power-up runs start with both pins high
  initial begin
    draw_power_up();
    rst_n = power_up_run;
    ring_rst_n = power_up_run;
  end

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
    .test_mode(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= 30) finish_run();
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

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    #(2000000.0);
    fail("watchdog: run too long");
    finish_run();
  end

  // frames, bit 0 first
  typedef struct packed {
    logic [15:0] length;
    logic [INGRESS_BITS-1:0] bits;
  } frame_t;

  // sparse data frame at the smallest delta width; coordinate i of a block at bits [4i+3:4i]
  function automatic frame_t data_frame(input logic [7:0] slot, input logic [7:0] scale, input logic [127:0] block);
    /*verilator no_inline_task*/
    frame_t frame;
    int indices [$];
    int width;
    int previous;
    int delta;
    int position;
    for (int i = 0; i < 32; i++) if (block[4*i +: 4] != 4'd0) indices.push_back(i);
    width = 0;
    previous = -1;
    foreach (indices[j]) begin
      delta = indices[j] - previous - 1;
      while (delta >= (1 << width)) width++;
      previous = indices[j];
    end
    frame.bits = '0;
    frame.bits[31:0] = {5'b0, 3'(width), scale, slot, 6'(indices.size()), KIND_DATA};
    position = 32;
    previous = -1;
    foreach (indices[j]) begin
      delta = indices[j] - previous - 1;
      for (int b = 0; b < width; b++) frame.bits[position + b] = delta[b];
      position += width;
      previous = indices[j];
    end
    foreach (indices[j]) begin
      for (int b = 0; b < 4; b++) frame.bits[position + b] = block[4*indices[j] + b];
      position += 4;
    end
    frame.length = 16'(position);
    return frame;
  endfunction

  function automatic frame_t command_frame(input logic [1:0] op, input logic [7:0] slot, input logic [7:0] expected,
                                           input logic [7:0] exponent);
    /*verilator no_inline_task*/
    frame_t frame;
    frame.bits = '0;
    frame.bits[31:0] = {exponent, expected, slot, 4'd0, op, KIND_COMMAND};
    frame.length = 16'd32;
    return frame;
  endfunction

  // ingress stream: frames packed back to back, no header in the last 31 bits of a beat
  logic [BEAT_BITS-1:0] beat_queue [$];
  logic [BEAT_BITS-1:0] building = '0;
  int position = 0;
  int beats_taken = 0;
  bit drive_hold = 1'b0;

  task automatic end_beat();
    if (position > 0) begin
      beat_queue.push_back(building);
      building = '0;
      position = 0;
    end
  endtask

  task automatic put(input frame_t frame);
    if (position > BEAT_BITS - 32) end_beat();
    for (int b = 0; b < int'(frame.length); b++) begin
      building[position] = frame.bits[b];
      position++;
      if (position == BEAT_BITS) begin
        beat_queue.push_back(building);
        building = '0;
        position = 0;
      end
    end
  endtask

  // inputs change at the falling edge, away from the edge that samples them
  always @(negedge clk) begin
    if (drive_hold || beat_queue.size() == 0) begin
      in_valid = 1'b0;
      in_data = '0;
    end else begin
      in_valid = 1'b1;
      in_data = beat_queue[0];
    end
  end

  always @(posedge clk) begin
    if (in_valid === 1'b1 && in_ready === 1'b1 && beat_queue.size() > 0) begin
      void'(beat_queue.pop_front());
      beats_taken++;
    end
  end

  // egress frames of each slot in order; the order across slots is free
  frame_t expected_frames [SLOTS][$];
  int frames_pending = 0;
  int frames_received = 0;
  bit in_frame = 1'b0;
  logic [FRAME_BITS-1:0] frame_bits;
  int frame_length = 0;
  int frame_got = 0;
  string round_note [SLOTS][$];
  frame_t other_frames [SLOTS][$];

  task automatic expect_frame(input frame_t frame, input string note);
    expected_frames[frame.bits[15:8]].push_back(frame);
    round_note[frame.bits[15:8]].push_back(note);
    frames_pending++;
  endtask

  task automatic check_frame();
    int slot;
    frame_t expected;
    frame_t other;
    string note;
    logic [FRAME_BITS-1:0] mask;
    slot = int'(frame_bits[15:8]);
    frames_received++;
    if (expected_frames[slot].size() == 0) begin
      fail($sformatf("egress frame for slot %0d that no frame asked for: header %08h, %0d bits", slot,
                     frame_bits[31:0], frame_length));
      return;
    end
    expected = expected_frames[slot].pop_front();
    note = round_note[slot].pop_front();
    other = other_frames[slot].size() > 0 ? other_frames[slot].pop_front() : '0;
    frames_pending--;
    mask = '1;
    mask = mask >> (FRAME_BITS - frame_length);
    if (frame_length != int'(expected.length) || (frame_bits & mask) !== expected.bits[FRAME_BITS-1:0]) begin
      if (frame_length == int'(other.length) && (frame_bits & mask) === other.bits[FRAME_BITS-1:0])
        note = {note, ", rounded from the other seed"};
      fail($sformatf("egress frame of slot %0d (%s): header %08h, %0d bits, %h; expected header %08h, %0d bits, %h",
                     slot, note, frame_bits[31:0], frame_length, frame_bits & mask, expected.bits[31:0],
                     expected.length, expected.bits[FRAME_BITS-1:0]));
    end
  endtask

  task automatic parse_beat(input logic [BEAT_BITS-1:0] beat);
    int bit_index;
    logic [31:0] header;
    bit_index = 0;
    while (bit_index < BEAT_BITS) begin
      if (in_frame) begin
        while (frame_got < frame_length && bit_index < BEAT_BITS) begin
          frame_bits[frame_got] = beat[bit_index];
          frame_got++;
          bit_index++;
        end
        if (frame_got == frame_length) begin
          in_frame = 1'b0;
          check_frame();
        end
      end else if (bit_index > BEAT_BITS - 32) begin
        for (int b = bit_index; b < BEAT_BITS; b++)
          if (beat[b] !== 1'b0) fail("egress bits after the last header position are not zero");
        bit_index = BEAT_BITS;
      end else begin
        header = beat[bit_index +: 32];
        case (header[1:0])
          2'd0: begin
            for (int b = bit_index; b < BEAT_BITS; b++)
              if (beat[b] !== 1'b0) fail("egress bits after a pad are not zero");
            bit_index = BEAT_BITS;
          end
          2'd1: begin
            frame_length = 32 + int'(header[7:2]) * (int'(header[26:24]) + 4);
            in_frame = 1'b1;
          end
          2'd2: begin
            frame_length = FRAME_BITS;
            in_frame = 1'b1;
          end
          default: begin
            fail($sformatf("egress frame of kind 3, header %08h", header));
            bit_index = BEAT_BITS;
          end
        endcase
        if (in_frame) begin
          frame_bits = '0;
          frame_got = 0;
        end
      end
    end
  endtask

  // from a power-up state the egress holds arbitrary beats until the core reset has acted
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;

  always @(posedge clk) if (rst_n === 1'b0) core_reset_seen = 1'b1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_reset_seen = 1'b1;

  always @(posedge clk) begin
    if (core_reset_seen && rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if ((^out_data) === 1'bx) fail("egress beat holds unknown bits");
      else parse_beat(out_data);
    end
  end

  // no unknown port from a few cycles after the core reset ends
  longint core_release_cycle = -1;
  bit x_checks = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) core_release_cycle = -1;
    else if (core_release_cycle < 0) core_release_cycle = cycle;
    if (x_checks && core_release_cycle >= 0 && cycle > core_release_cycle + 8)
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("in_ready %b or out_valid %b is unknown after the core reset", in_ready, out_valid));
  end

  task automatic wait_egress(input int limit_cycles = 20000);
    longint start;
    start = cycle;
    end_beat();
    while ((beat_queue.size() > 0 || frames_pending > 0) && cycle - start < limit_cycles) @(posedge clk);
    if (frames_pending > 0) begin
      fail($sformatf("%0d expected egress frames did not arrive", frames_pending));
      for (int s = 0; s < SLOTS; s++)
        if (expected_frames[s].size() > 0)
          $display("  slot %0d waits for %0d frames, the first with header %08h", s, expected_frames[s].size(),
                   expected_frames[s][0].bits[31:0]);
    end
    repeat (100) @(posedge clk);
    if (in_frame) fail("egress stream ends inside a frame");
  endtask

  // each lane's generator as the specification gives it, and one from the seed that a failure could have left, which
  // only names the cause of a mismatch
  logic [63:0] generator [LANES];
  logic [63:0] other_generator [LANES];

  // the pure helpers stay out of line in Verilator, which sign-off runs: inlined at every call, the rounding loops
  // made one 32 MB C++ function that took over half an hour to compile in each mutant build
  function automatic logic [63:0] step(input logic [63:0] x);
    /*verilator no_inline_task*/
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  task automatic load_seed(input int lane, input logic [31:0] seed, input logic [31:0] other = 32'h0);
    generator[lane] = {GOLDEN, seed};
    other_generator[lane] = {GOLDEN, other};
  endtask

  function automatic int clamp4(input int value);
    /*verilator no_inline_task*/
    if (value < -8) return -8;
    if (value > 7) return 7;
    return value;
  endfunction

  // the new scale and INT4 block of a completing block, with four outputs of its lane's generator
  task automatic requantize(inout logic [63:0] state, input int sums [32], input logic [7:0] exponent,
                            output logic [127:0] block, output logic [7:0] scale);
    /*verilator no_inline_task*/
    logic [63:0] outputs [4];
    logic [30:0] maximum;
    logic [31:0] fraction;
    logic [7:0] top_bits;
    logic [7:0] random_byte;
    int length;
    int k;
    int q;
    maximum = '0;
    for (int i = 0; i < 32; i++) maximum |= 31'(sums[i] ^ (sums[i] >>> 31));
    length = 0;
    while (length < 31 && (maximum >> length) != 0) length++;
    k = length + 1 - 4;
    if (k < 0) k = 0;
    if (int'(exponent) + k > 254) k = 254 - int'(exponent);
    scale = 8'(int'(exponent) + k);
    for (int o = 0; o < 4; o++) begin
      state = step(state);
      outputs[o] = state;
    end
    for (int i = 0; i < 32; i++) begin
      random_byte = outputs[i / 8][8 * (i % 8) +: 8];
      if (k == 0) q = clamp4(sums[i]);
      else begin
        fraction = 32'(sums[i]) & ((32'd1 << k) - 32'd1);
        top_bits = k >= 8 ? 8'(fraction >> (k - 8)) : 8'(fraction << (8 - k));
        q = clamp4((sums[i] >>> k) + ((int'(top_bits) + int'(random_byte) >= 256) ? 1 : 0));
      end
      block[4*i +: 4] = 4'(q);
    end
  endtask

  // a round of two peers at shifts 12 and 8 on a freshly opened slot, whose fractions use the generator's bytes.
  // the peers are sparse, so that a slot's open and both peers fit in one beat and the first completions come
  // as early as the ingress allows.
  int completions = 0;

  task automatic send_round(input logic [7:0] slot, input string note);
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] result;
    logic [7:0] scale;
    int sums [32];
    int value;
    int index;
    first = '0;
    second = '0;
    first[3:0] = 4'd7;
    for (int j = 0; j < 3; j++) first[4 * (1 + pick(31)) +: 4] = 4'(pick(15) - 7);
    for (int j = 0; j < 8; j++) begin
      index = pick(32);
      value = pick(15) - 8;
      if (value >= 0) value++;
      second[4*index +: 4] = 4'(value);
    end
    for (int i = 0; i < 32; i++) begin
      value = int'($signed(first[4*i +: 4]));
      sums[i] = value * 4096;
      value = int'($signed(second[4*i +: 4]));
      sums[i] += value * 256;
    end
    put(command_frame(OP_OPEN, slot, 8'd2, EXPONENT));
    put(data_frame(slot, EXPONENT + 8'd12, first));
    put(data_frame(slot, EXPONENT + 8'd8, second));
    requantize(generator[int'(slot) % LANES], sums, EXPONENT, result, scale);
    expect_frame(data_frame(slot, scale, result), note);
    requantize(other_generator[int'(slot) % LANES], sums, EXPONENT, result, scale);
    other_frames[slot].push_back(data_frame(slot, scale, result));
    completions++;
  endtask

  // ring driver and monitor, packets of a header and two data words
  logic [47:0] send_queue [$];
  logic [47:0] returned [$];
  logic [47:0] sending;
  logic [47:0] receiving;
  int send_word = 0;
  int monitor_word = 0;
  int ring_release_edges = 0;
  longint ring_edges = 0;
  longint header_edge [$];

  always @(posedge ring_clk) begin
    ring_edges++;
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
            header_edge.push_back(ring_edges);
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
    if (!ring_reset_seen || ring_rst_n !== 1'b1 || ring_release_edges < RING_FIRST_EDGE) monitor_word = 0;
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
      default: return $sformatf("lane %0d", hop - 2);
    endcase
  endfunction

  // packets sent back to back, and their replies in order
  logic [47:0] replies [$];

  task automatic ring_batch(input logic [47:0] packets [$], input string what);
    int waited;
    returned.delete();
    replies.delete();
    foreach (packets[i]) send_queue.push_back(packets[i]);
    waited = 0;
    while (returned.size() < packets.size() && waited < 60 + 3 * packets.size()) begin
      @(posedge ring_clk);
      waited++;
    end
    if (returned.size() < packets.size()) fail($sformatf("%s: %0d of %0d ring packets returned", what,
                                                         returned.size(), packets.size()));
    foreach (packets[i]) replies.push_back(i < returned.size() ? returned[i] : 48'h0);
    foreach (packets[i])
      if ((replies[i][47:32] & 16'hFCFF) !== {1'b1, 3'd0, packets[i][43], 1'b1, 2'b00, packets[i][39:32]})
        fail($sformatf("%s: reply header %04h to %04h", what, replies[i][47:32], packets[i][47:32]));
  endtask

  function automatic logic [47:0] packet(input int hop, input bit write, input logic [7:0] address,
                                          input logic [31:0] value = 32'h0);
    return {1'b1, 3'(hop), write, 3'b000, address, value};
  endfunction

  // one access that must be answered without busy or error
  logic [31:0] reply_data;

  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [31:0] value,
                             input string what);
    logic [47:0] packets [$];
    packets.push_back(packet(hop, write, address, value));
    ring_batch(packets, {what, " of ", node_name(hop)});
    reply_data = replies[0][31:0];
    if (replies[0][41:40] !== 2'b00)
      fail($sformatf("%s of %s: reply header %04h has busy or error", what, node_name(hop), replies[0][47:32]));
  endtask

  task automatic ring_expect(input int hop, input logic [7:0] address, input logic [31:0] expected, input string what);
    ring_access(hop, 1'b0, address, 32'h0, what);
    if (reply_data !== expected)
      fail($sformatf("%s of %s reads %08h, expected %08h", what, node_name(hop), reply_data, expected));
  endtask

  // STATUS of the given nodes until each reads core out of reset and handshake idle, without error
  task automatic ring_settle(input int first_hop, input int last_hop);
    logic [47:0] packets [$];
    int tries;
    bit settled;
    for (int hop = first_hop; hop <= last_hop; hop++) packets.push_back(packet(hop, 1'b0, REG_STATUS));
    tries = 0;
    do begin
      repeat (2) @(posedge ring_clk);
      ring_batch(packets, "STATUS");
      settled = 1'b1;
      foreach (replies[i]) if (replies[i][41:40] !== 2'b00 || replies[i][1:0] !== 2'b00) settled = 1'b0;
      tries++;
    end while (!settled && tries < 40);
    if (!settled) fail($sformatf("nodes %0d to %0d do not settle: STATUS reply %012h", first_hop, last_hop,
                                 replies[0]));
  endtask

  task automatic ring_settle_all();
    ring_settle(0, RING_NODES - 1);
  endtask

  // resets
  task automatic core_pulse();
    rst_n = 1'b0;
    #(core_reset_cycles * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      #(core_reset_cycles * clk_period_ns) rst_n = 1'b1;
      #(ring_reset_cycles * ring_period_ns) ring_rst_n = 1'b1;
    join
    wait (ring_release_edges >= RING_FIRST_EDGE);
    ring_settle_all();
    for (int lane = 0; lane < LANES; lane++) load_seed(lane, 32'h0);
  endtask

  // SEED writes of every lane whose headers pass the lane's node in every ring cycle from the start of a core
  // reset to 40 cycles after it; a taken write is in force for every later block, a refused one leaves the old seed
  int outcome_count [3];

  task automatic seed_sweep(input real ring_ns);
    logic [47:0] packets [$];
    logic [31:0] old_seed [LANES];
    logic [31:0] new_seed [LANES];
    logic [31:0] in_force [LANES];
    logic [1:0] flags [LANES];
    longint reset_edge;
    longint pass_edge;
    int lead;
    string outcome;
    ring_period_ns = ring_ns;
    repeat (4) @(posedge ring_clk);
    for (int offset = -16; offset <= 44; offset++) begin
      packets.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        old_seed[lane] = 32'h5EED_0000 ^ 32'(offset * 16 + lane) ^ 32'(int'(ring_ns * 1000.0) << 12);
        new_seed[lane] = ~old_seed[lane];
        packets.push_back(packet(2 + lane, 1'b1, REG_SEED, old_seed[lane]));
      end
      ring_batch(packets, "SEED writes ahead of the core reset");
      foreach (replies[i])
        if (replies[i][41:40] !== 2'b00) fail($sformatf("SEED write of lane %0d while idle: reply %04h", i,
                                                      replies[i][47:32]));
      ring_settle(2, RING_NODES - 1);

      // lane L's header passes its node 3 + L edges after the driver puts it on ring_in, and the packets go
      // to lanes 0 to 3 three edges apart
      packets.delete();
      for (int lane = 0; lane < LANES; lane++) packets.push_back(packet(2 + lane, 1'b1, REG_SEED, new_seed[lane]));
      @(posedge ring_clk);
      header_edge.delete();
      returned.delete();
      lead = offset < 0 ? -offset : 0;
      fork
        begin
          repeat (lead) @(posedge ring_clk);
          #(0.2 + 0.13 * (offset & 7));
          reset_edge = ring_edges;
          core_pulse();
        end
        begin
          repeat (offset > 0 ? offset : 0) @(posedge ring_clk);
          foreach (packets[i]) send_queue.push_back(packets[i]);
        end
      join
      for (int waited = 0; waited < 200 && returned.size() < LANES; waited++) @(posedge ring_clk);
      if (returned.size() < LANES) begin
        fail($sformatf("%0d of %0d SEED writes returned", returned.size(), LANES));
        finish_run();
      end
      for (int lane = 0; lane < LANES; lane++) begin
        pass_edge = header_edge[lane] + 3 + lane;
        flags[lane] = returned[lane][41:40];
        case (flags[lane])
          2'b00: begin
            in_force[lane] = new_seed[lane];
            outcome = "taken";
            outcome_count[0]++;
          end
          2'b10: begin
            in_force[lane] = old_seed[lane];
            outcome = "busy";
            outcome_count[1]++;
          end
          2'b01: begin
            in_force[lane] = old_seed[lane];
            outcome = "error";
            outcome_count[2]++;
          end
          default: begin
            in_force[lane] = old_seed[lane];
            outcome = "busy and error";
            fail($sformatf("SEED write of lane %0d answered with both busy and error", lane));
          end
        endcase
        if (returned[lane][42] !== 1'b1) fail($sformatf("SEED write of lane %0d returned without done", lane));
        $display("ring %0.3f ns, offset %0d: SEED write passes lane %0d at edge %0d of the core reset: %s", ring_ns,
                 offset, lane, pass_edge - reset_edge, outcome);
      end
      ring_settle_all();
      for (int lane = 0; lane < LANES; lane++) begin
        ring_expect(2 + lane, REG_SEED, in_force[lane], $sformatf("SEED after a write at offset %0d", offset));
        load_seed(lane, in_force[lane], in_force[lane] == new_seed[lane] ? old_seed[lane] : new_seed[lane]);
      end
      for (int round = 0; round < 2; round++)
        for (int lane = 0; lane < LANES; lane++)
          send_round(8'(4 * ((2 * (offset + 16) + round) % 64) + lane),
                     $sformatf("lane %0d at ring %0.3f ns, write at offset %0d answered %02b, seed %08h", lane,
                               ring_ns, offset, flags[lane], in_force[lane]));
      wait_egress();
    end
  endtask

  task automatic test_seed_reset();
    power_on();
    seed_sweep(RING_FAST_NS);
    seed_sweep(RING_SLOW_NS);
    $display("seed_reset: %0d writes taken, %0d refused as busy, %0d in error", outcome_count[0], outcome_count[1],
             outcome_count[2]);
    if (outcome_count[0] == 0 || outcome_count[2] == 0) fail("the sweep did not meet both a taken and an error write");
  endtask

  // both resets together from the power-up state, no SEED written, rounds from the first cycle that in_ready
  // is high, every one from seed 0
  task automatic test_power_up();
    draw_power_up();
    $display("power_up: start %0d, ring_clk %0.3f ns from %0.2f ns, rst_n falls at %0.3f ns for %0d cycles, ring_rst_n at %0.3f ns for %0d cycles",
             start_seed, ring_period_ns, ring_phase_ns, core_fall_ns, core_reset_cycles, ring_fall_ns,
             ring_held_cycles);
    for (int lane = 0; lane < LANES; lane++) load_seed(lane, 32'h0);
    for (int round = 0; round < 3; round++)
      for (int slot = 0; slot < 8; slot++)
        send_round(8'(32 * round + slot), $sformatf("round %0d after both resets, seed 0", round));
    end_beat();
    drive_hold = 1'b1;
    x_checks = 1'b1;
    fork
      begin
        #(core_fall_ns);
        rst_n = 1'b0;
        #(core_reset_cycles * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        #(ring_fall_ns);
        ring_rst_n = 1'b0;
        #(ring_held_cycles * ring_period_ns);
        ring_rst_n = 1'b1;
      end
    join_none

    // beats are offered from the release of rst_n on, and taken from the first cycle with in_ready high
    #(core_fall_ns + core_reset_cycles * clk_period_ns);
    @(negedge clk);
    drive_hold = 1'b0;
    wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
    wait_egress();
    wait (ring_release_edges >= RING_FIRST_EDGE);
    ring_settle_all();
    for (int lane = 0; lane < LANES; lane++) ring_expect(2 + lane, REG_SEED, 32'h0, "SEED after both resets");
  endtask

  // both resets together while SEED writes to every lane are on their way to the cores: the pins fall in each
  // ring cycle of the batch, so that each lane's request is raised before its ring reset has acted and is still
  // raised when its core reset ends. the ring reset clears SEED and no request from before it is taken, so every
  // block after the resets rounds from seed 0, with ring_rst_n at its minimum and held longer.
  // the ring runs at its slowest, ring_rst_n falls just after a ring edge and rst_n a core cycle before it. a seed
  // taken when the core sees the pin rise is then replaced by the ring's push about 26 ns later, and only a first
  // block that is rounded within that time shows it.
  localparam int RESET_WRITE_HELD [2] = '{4, 12};

  task automatic test_reset_write();
    logic [47:0] packets [$];
    logic [31:0] written;
    int trials;
    int held;
    int lead;
    int step;
    ring_period_ns = RING_SLOW_NS;
    power_on();

    // one trial for each ring reset length, lead of 2 to 17 ring cycles and place in the cycle. the count is a
    // variable so that the simulator keeps the loop instead of copying its body for every trial.
    trials = 2 * 16 * 2;
    for (int trial = 0; trial < trials; trial++) begin
      held = RESET_WRITE_HELD[trial / 32];
      lead = 2 + (trial / 2) % 16;
      step = trial % 2;
      packets.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        written = 32'hABA8_DF67 ^ 32'(256 * lane + trial);
        packets.push_back(packet(2 + lane, 1'b1, REG_SEED, written));
      end
      @(negedge ring_clk);
      returned.delete();
      foreach (packets[i]) send_queue.push_back(packets[i]);
      repeat (lead - 1) @(posedge ring_clk);
      #(ring_period_ns + 0.1 + 2.5 * step - 0.9 * clk_period_ns);
      fork
        core_pulse();
        begin
          #(0.9 * clk_period_ns);
          ring_rst_n = 1'b0;
          #(held * ring_period_ns);
          ring_rst_n = 1'b1;
        end
      join_none
      for (int lane = 0; lane < LANES; lane++) load_seed(lane, 32'h0, packets[lane][31:0]);
      for (int lane = 0; lane < LANES; lane++)
        send_round(8'(4 * (trial % 64) + lane), $sformatf("lane %0d, both resets %0d ring cycles long from %0d ring cycles and %0.1f ns after the SEED writes, seed 0",
                                                        lane, held, lead, 0.1 + 2.5 * step));
      end_beat();
      drive_hold = 1'b1;
      #(core_reset_cycles * clk_period_ns);
      @(negedge clk);
      drive_hold = 1'b0;
      wait (rst_n === 1'b1 && ring_rst_n === 1'b1);
      wait_egress();
      wait (ring_release_edges >= RING_FIRST_EDGE);
      ring_settle_all();
      for (int lane = 0; lane < LANES; lane++)
        ring_expect(2 + lane, REG_SEED, 32'h0, "SEED after both resets cut a SEED write");
    end
  endtask

  // core resets started in each clk cycle of the counter copies of the lanes, the codec and the hub, after a
  // round on every lane; a read after the reset returns the count before it or zero, and later zero
  task automatic test_copy_reset();
    int span;
    logic [31:0] count;
    power_on();
    span = int'($ceil(10.0 * ring_period_ns / clk_period_ns));
    for (int offset = 0; offset < span; offset++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        put(command_frame(OP_OPEN, 8'(4 * (offset % 16) + lane), 8'd1, EXPONENT));
        put(data_frame(8'(4 * (offset % 16) + lane), EXPONENT, {32{4'(lane + 1)}}));
        expect_frame(data_frame(8'(4 * (offset % 16) + lane), EXPONENT, {32{4'(lane + 1)}}), "a round ahead of a reset");
      end
      put(data_frame(8'd200, EXPONENT, {32{4'd1}}));
      wait_egress();
      repeat (24) @(posedge ring_clk);
      @(posedge ring_clk);
      repeat (offset) @(posedge clk);
      #(0.3);
      core_pulse();
      ring_settle_all();
      for (int hop = 0; hop < RING_NODES; hop++) begin
        count = hop == 0 ? 32'd4 : hop == 1 ? 32'd9 : 32'd1;
        ring_access(hop, 1'b0, hop == 0 ? REG_COMPLETIONS : hop == 1 ? REG_FRAMES_IN : REG_BLOCKS, 32'h0,
                    "counter after the core reset");
        if (reply_data !== count && reply_data !== 32'h0)
          fail($sformatf("counter of %s after a core reset at offset %0d reads %08h, expected %08h or 0",
                         node_name(hop), offset, reply_data, count));
      end
      repeat (24) @(posedge ring_clk);
      ring_expect(0, REG_COMPLETIONS, 32'h0, "COMPLETIONS after the core reset");
      ring_expect(0, REG_CLOSED_DROP, 32'h0, "CLOSED_DROP after the core reset");
      ring_expect(1, REG_FRAMES_IN, 32'h0, "FRAMES_IN after the core reset");
      for (int lane = 0; lane < LANES; lane++) ring_expect(2 + lane, REG_BLOCKS, 32'h0, "BLOCKS after the core reset");
    end
  endtask

  // TRACK_SLOT = 77 written while a data frame of the closed slot 77 passes the tracker, the frame swept over
  // every cycle around the read's lookup; the dropped frame changes nothing that the read shows
  localparam logic [7:0] TRACK_SLOT = 8'd77;

  task automatic track_sweep(input logic [31:0] expected, input string what);
    logic [47:0] packets [$];
    int lead;
    int drops;
    drops = 0;
    packets.push_back(packet(0, 1'b1, REG_TRACK_SLOT, 32'(TRACK_SLOT)));
    for (int gap = -16; gap < 48; gap++) begin
      @(posedge ring_clk);
      #(0.1);
      lead = gap < 0 ? -gap : 0;
      fork
        begin
          repeat (lead) @(posedge clk);
          ring_batch(packets, "TRACK_SLOT write");
          if (replies[0][41:40] !== 2'b00) fail($sformatf("TRACK_SLOT write answered %04h", replies[0][47:32]));
        end
        begin
          repeat (gap > 0 ? gap : 0) @(posedge clk);
          put(data_frame(TRACK_SLOT, 8'd90, {32{4'd3}}));
          end_beat();
        end
      join
      drops++;
      ring_settle(0, 0);
      ring_expect(0, REG_TRACK_DATA, expected, $sformatf("TRACK_DATA %s, frame at gap %0d", what, gap));
    end
    wait_egress();
    repeat (24) @(posedge ring_clk);
    ring_expect(0, REG_CLOSED_DROP, 32'(drops), {"CLOSED_DROP ", what});
  endtask

  task automatic test_track_closed();
    power_on();
    put(command_frame(OP_OPEN, TRACK_SLOT, 8'd3, 8'd90));
    put(command_frame(OP_CLOSE, TRACK_SLOT, 8'd0, 8'h5A));
    wait_egress();
    track_sweep(32'h005A_0000, "of a closed slot");
  endtask

  task automatic test_track_reset();
    power_on();
    put(command_frame(OP_OPEN, TRACK_SLOT, 8'd3, 8'd90));
    wait_egress();
    @(negedge clk);
    core_pulse();
    ring_settle_all();
    track_sweep(32'h005A_0003, "of a slot closed by a core reset");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    read_timing();
    void'($value$plusargs("test=%s", test_name));
    $display("repairs test %s, core period %0.3f ns, core reset %0d cycles", test_name, clk_period_ns,
             core_reset_cycles);
    case (test_name)
      "seed_reset": test_seed_reset();
      "power_up": test_power_up();
      "power_up_ring_held": test_power_up();
      "copy_reset": test_copy_reset();
      "reset_write": test_reset_write();
      "track_closed": test_track_closed();
      "track_reset": test_track_reset();
      default: fail({"unknown test ", test_name});
    endcase
    $display("repairs test %s: %0d completions, %0d egress frames", test_name, completions, frames_received);
    finish_run();
  end

endmodule
