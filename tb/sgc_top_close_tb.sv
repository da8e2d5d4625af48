`timescale 1ns/1ps

module sgc_top_close_tb;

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
  localparam logic [7:0] REG_TRACK_SLOT = 8'h04;
  localparam logic [7:0] REG_TRACK_DATA = 8'h05;
  localparam logic [7:0] REG_COUNTERS = 8'h10;

  localparam logic [1:0] KIND_DATA = 2'd1;
  localparam logic [1:0] KIND_RESIDUAL = 2'd2;
  localparam logic [1:0] KIND_COMMAND = 2'd3;
  localparam logic [1:0] OP_OPEN = 2'd0;
  localparam logic [1:0] OP_SAVE = 2'd1;
  localparam logic [1:0] OP_CLOSE = 2'd2;
  localparam logic [1:0] OP_SAVE_BIT3 = 2'd3;

  localparam logic [7:0] EXPONENT = 8'd100;
  localparam real RING_PERIOD_NS = 5.016;
  localparam real CORE_RESET_NS = 15.99;

  real clk_period_ns = 1.0;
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

  initial begin
    #(1.37);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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
    .test_mode(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  string test_name = "closed";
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
    #(400000.0);
    fail("watchdog: run too long");
    finish_run();
  end

  // bench random numbers, the same in every simulator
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

  // gaps and stalls draw from their own sequence, so that the stimulus does not depend on timing
  logic [31:0] timing_state = 32'h1234_5678;

  function automatic int timing_pick(input int range);
    timing_state ^= timing_state << 13;
    timing_state ^= timing_state >> 17;
    timing_state ^= timing_state << 5;
    return int'(timing_state % range);
  endfunction

  // frames, bit 0 first
  typedef struct packed {
    logic [15:0] length;
    logic [INGRESS_BITS-1:0] bits;
  } frame_t;

  // a block puts coordinate i at bits [4i+3:4i]
  function automatic logic [127:0] block_of(input int index0, input int value0, input int index1 = -1,
                                            input int value1 = 0, input int index2 = -1, input int value2 = 0);
    logic [127:0] block;
    block = '0;
    if (index0 >= 0) block[4*index0 +: 4] = 4'(value0);
    if (index1 >= 0) block[4*index1 +: 4] = 4'(value1);
    if (index2 >= 0) block[4*index2 +: 4] = 4'(value2);
    return block;
  endfunction

  function automatic int value_at(input logic [127:0] block, input int index);
    logic signed [3:0] value;
    value = block[4*index +: 4];
    return int'(value);
  endfunction

  // sparse data frame at the smallest delta width
  function automatic frame_t data_frame(input logic [7:0] slot, input logic [7:0] scale, input logic [127:0] block);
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

  // dense data frame, n = 32 and w = 0
  function automatic frame_t dense_frame(input logic [7:0] slot, input logic [7:0] scale, input logic [127:0] block);
    frame_t frame;
    frame.bits = '0;
    frame.bits[31:0] = {5'b0, 3'd0, scale, slot, 6'd32, KIND_DATA};
    frame.bits[159:32] = block;
    frame.length = 16'd160;
    return frame;
  endfunction

  function automatic frame_t residual_frame(input logic [7:0] slot, input logic [3:0] exponent,
                                            input logic [511:0] residuals);
    frame_t frame;
    frame.bits = '0;
    frame.bits[31:0] = {12'b0, exponent, slot, 6'b0, KIND_RESIDUAL};
    frame.bits[543:32] = residuals;
    frame.length = 16'd544;
    return frame;
  endfunction

  function automatic frame_t command_frame(input logic [31:0] header);
    frame_t frame;
    frame.bits = '0;
    frame.bits[31:0] = header;
    frame.length = 16'd32;
    return frame;
  endfunction

  function automatic logic [31:0] command_header(input logic [1:0] op, input logic [7:0] slot,
                                                 input logic [7:0] expected, input logic [7:0] exponent,
                                                 input logic [3:0] reserved = 4'd0);
    return {exponent, expected, slot, reserved, op, KIND_COMMAND};
  endfunction

  // ingress stream: frames packed back to back, no header in the last 31 bits of a beat
  logic [BEAT_BITS-1:0] beat_queue [$];
  logic [BEAT_BITS-1:0] building = '0;
  int position = 0;
  int beats_taken = 0;
  int gap_percent = 0;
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
    end else if (gap_percent > 0 && timing_pick(100) < gap_percent) begin
      in_valid = 1'b0;
      in_data = {8{timing_state}};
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

  task automatic send_all();
    end_beat();
    while (beat_queue.size() > 0) @(posedge clk);
  endtask

  // egress back-pressure: 0 ready, 1 ready 70% of cycles, 2 long stalls and short bursts, 3 held low
  int ready_mode = 0;
  int ready_hold = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= timing_pick(100) < 70;
      2: begin
        if (ready_hold > 0) ready_hold--;
        else if (out_ready) begin
          out_ready <= 1'b0;
          ready_hold = timing_pick(120);
        end else begin
          out_ready <= 1'b1;
          ready_hold = timing_pick(30);
        end
      end
      default: out_ready <= 1'b0;
    endcase
  end

  // an offered egress beat holds until it is taken
  logic offered = 1'b0;
  logic [BEAT_BITS-1:0] offered_data;
  bit egress_free = 1'b0;

  always @(posedge clk) begin
    if (offered && rst_n === 1'b1 && !egress_free && (out_valid !== 1'b1 || out_data !== offered_data))
      fail("an egress beat changed or left before it was taken");
    offered = out_valid === 1'b1 && out_ready !== 1'b1;
    offered_data = out_data;
  end

  // egress frames of each slot in order; the order across slots is free
  frame_t expected_frames [SLOTS][$];
  int frames_pending = 0;
  int frames_received = 0;
  bit in_frame = 1'b0;
  logic [FRAME_BITS-1:0] frame_bits;
  int frame_length = 0;
  int frame_got = 0;

  task automatic expect_frame(input frame_t frame);
    expected_frames[frame.bits[15:8]].push_back(frame);
    frames_pending++;
  endtask

  task automatic check_frame();
    int slot;
    frame_t expected;
    logic [FRAME_BITS-1:0] mask;
    slot = int'(frame_bits[15:8]);
    frames_received++;
    if (egress_free) return;
    if (expected_frames[slot].size() == 0) begin
      fail($sformatf("egress frame for slot %0d that no frame asked for: header %08h, %0d bits", slot,
                     frame_bits[31:0], frame_length));
      return;
    end
    expected = expected_frames[slot].pop_front();
    frames_pending--;
    mask = '1;
    mask = mask >> (FRAME_BITS - frame_length);
    if (frame_length != int'(expected.length) || (frame_bits & mask) !== expected.bits[FRAME_BITS-1:0])
      fail($sformatf("egress frame of slot %0d: header %08h, %0d bits, %h; expected header %08h, %0d bits, %h", slot,
                     frame_bits[31:0], frame_length, frame_bits & mask, expected.bits[31:0], expected.length,
                     expected.bits[FRAME_BITS-1:0]));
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
          if (beat[b] !== 1'b0 && !egress_free) fail("egress bits after the last header position are not zero");
        bit_index = BEAT_BITS;
      end else begin
        header = beat[bit_index +: 32];
        case (header[1:0])
          2'd0: begin
            for (int b = bit_index; b < BEAT_BITS; b++)
              if (beat[b] !== 1'b0 && !egress_free) fail("egress bits after a pad are not zero");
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
            if (!egress_free) fail($sformatf("egress frame of kind 3, header %08h", header));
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

  always @(posedge clk) begin
    if (rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if ((^out_data) === 1'bx) fail("egress beat holds unknown bits");
      else parse_beat(out_data);
    end
  end

  // every expected frame arrives, then a quiet tail shows that nothing more does
  task automatic wait_egress(input int limit_cycles = 20000);
    longint start;
    start = cycle;
    send_all();
    while (frames_pending > 0 && cycle - start < limit_cycles) @(posedge clk);
    if (frames_pending > 0) begin
      fail($sformatf("%0d expected egress frames did not arrive", frames_pending));
      for (int s = 0; s < SLOTS; s++)
        if (expected_frames[s].size() > 0)
          $display("  slot %0d waits for %0d frames, the first with header %08h", s, expected_frames[s].size(),
                   expected_frames[s][0].bits[31:0]);
    end
    repeat (300) @(posedge clk);
    if (in_frame) fail("egress stream ends inside a frame");
  endtask

  // the slot table of the specification and the counters, advanced as each frame is sent
  bit slot_open [SLOTS];
  bit slot_known [SLOTS];
  logic [7:0] slot_expected [SLOTS];
  logic [7:0] slot_arrived [SLOTS];
  logic [7:0] slot_exponent [SLOTS];
  int slot_sum [SLOTS][32];
  logic [511:0] slot_residual [SLOTS];
  logic [3:0] slot_r [SLOTS];

  int closed_drop = 0;
  int residual_reject = 0;
  int open_abort = 0;
  int completions = 0;
  int malformed = 0;
  int frames_in = 0;
  int frames_out = 0;
  int blocks [LANES];

  task automatic clear_core_state();
    for (int s = 0; s < SLOTS; s++) slot_open[s] = 1'b0;
    closed_drop = 0;
    residual_reject = 0;
    open_abort = 0;
    completions = 0;
    malformed = 0;
    frames_in = 0;
    frames_out = 0;
    for (int lane = 0; lane < LANES; lane++) blocks[lane] = 0;
  endtask

  initial begin
    for (int s = 0; s < SLOTS; s++) slot_known[s] = 1'b0;
    clear_core_state();
  end

  task automatic send_open(input logic [7:0] slot, input logic [7:0] expected, input logic [7:0] exponent = EXPONENT);
    send_command(command_header(OP_OPEN, slot, expected, exponent));
  endtask

  task automatic send_close(input logic [7:0] slot, input logic [7:0] exponent = 8'd0, input logic [7:0] count = 8'd0,
                            input logic [3:0] reserved = 4'd0);
    send_command(command_header(OP_CLOSE, slot, count, exponent, reserved));
  endtask

  task automatic send_save(input logic [7:0] slot, input bit bit3 = 1'b0, input logic [15:0] ignored = 16'h0);
    send_command(command_header(bit3 ? OP_SAVE_BIT3 : OP_SAVE, slot, ignored[7:0], ignored[15:8]));
  endtask

  // a command takes the op from header bits [3:2]: 0 open, 1 and 3 save, 2 close
  task automatic send_command(input logic [31:0] header);
    logic [7:0] slot;
    slot = header[15:8];
    put(command_frame(header));
    case (header[3:2])
      OP_OPEN: begin
        if (header[23:16] == 8'd0 || header[31:24] == 8'hff) malformed++;
        else begin
          frames_in++;
          if (slot_open[slot] && slot_arrived[slot] != 8'd0) open_abort++;
          slot_open[slot] = 1'b1;
          slot_known[slot] = 1'b1;
          slot_expected[slot] = header[23:16];
          slot_exponent[slot] = header[31:24];
          slot_arrived[slot] = 8'd0;
          slot_residual[slot] = '0;
          slot_r[slot] = 4'd0;
        end
      end
      OP_CLOSE: begin
        frames_in++;
        if (slot_open[slot] && slot_arrived[slot] != 8'd0) open_abort++;
        slot_open[slot] = 1'b0;
        slot_known[slot] = 1'b1;
        slot_expected[slot] = 8'd0;
        slot_exponent[slot] = header[31:24];
        slot_arrived[slot] = 8'd0;
      end
      default: begin
        frames_in++;
        if (slot_open[slot] && slot_arrived[slot] == 8'd0) begin
          expect_frame(residual_frame(slot, slot_r[slot], slot_residual[slot]));
          frames_out++;
        end else residual_reject++;
      end
    endcase
  endtask

  task automatic send_load(input logic [7:0] slot, input logic [3:0] exponent, input logic [511:0] residuals);
    put(residual_frame(slot, exponent, residuals));
    frames_in++;
    if (slot_open[slot] && slot_arrived[slot] == 8'd0) begin
      slot_residual[slot] = residuals;
      slot_r[slot] = exponent;
    end else residual_reject++;
  endtask

  // the bench keeps every sum within INT4 so that k is 0, the new scale is the bucket exponent and no random byte
  // is used; a block is sent at the bucket exponent unless its slot is closed
  task automatic send_data(input logic [7:0] slot, input logic [127:0] block, input bit dense = 1'b0,
                           input logic [7:0] scale = EXPONENT);
    int contribution;
    logic signed [15:0] residual;
    logic [127:0] result;
    put(dense ? dense_frame(slot, scale, block) : data_frame(slot, scale, block));
    frames_in++;
    if (!slot_open[slot]) begin
      closed_drop++;
      return;
    end
    if (scale != slot_exponent[slot]) fail("bench: a data frame for an open slot must carry the bucket exponent");
    blocks[slot % LANES]++;
    for (int i = 0; i < 32; i++) begin
      contribution = value_at(block, i);
      if (slot_arrived[slot] == 8'd0) begin
        if (slot_residual[slot][16*i +: 16] != 16'd0 && slot_r[slot] != 4'd0)
          fail("bench: a residual with r above 0 leaves the bench's arithmetic");
        residual = slot_residual[slot][16*i +: 16];
        slot_sum[slot][i] = contribution + int'(residual);
      end else slot_sum[slot][i] += contribution;
    end
    if (slot_arrived[slot] + 8'd1 == slot_expected[slot]) begin
      result = '0;
      for (int i = 0; i < 32; i++) begin
        if (slot_sum[slot][i] < -8 || slot_sum[slot][i] > 7)
          fail($sformatf("bench: the sum of slot %0d coordinate %0d leaves INT4", slot, i));
        result[4*i +: 4] = 4'(slot_sum[slot][i]);
      end
      expect_frame(data_frame(slot, slot_exponent[slot], result));
      frames_out++;
      completions++;
      slot_arrived[slot] = 8'd0;
      slot_residual[slot] = '0;
      slot_r[slot] = 4'd0;
    end else slot_arrived[slot]++;
  endtask

  // malformed data: NaN scale, n above 32, w above 5, or an index above 31; skipped by its encoded length
  task automatic send_malformed_data(input logic [7:0] slot, input logic [5:0] count, input logic [2:0] width,
                                     input logic [7:0] scale);
    frame_t frame;
    frame.bits = '0;
    for (int b = 32; b < INGRESS_BITS; b++) frame.bits[b] = next_random() % 2;
    frame.bits[31:0] = {5'b0, width, scale, slot, count, KIND_DATA};
    frame.length = 16'(32 + int'(count) * (int'(width) + 4));
    for (int b = int'(frame.length); b < INGRESS_BITS; b++) frame.bits[b] = 1'b0;
    put(frame);
    malformed++;
  endtask

  // two deltas of 20 give indices 20 and 41
  task automatic send_index_overflow(input logic [7:0] slot);
    frame_t frame;
    frame.bits = '0;
    frame.bits[31:0] = {5'b0, 3'd5, EXPONENT, slot, 6'd2, KIND_DATA};
    frame.bits[36:32] = 5'd20;
    frame.bits[41:37] = 5'd20;
    frame.bits[49:42] = 8'h37;
    frame.length = 16'd50;
    put(frame);
    malformed++;
  endtask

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

  logic [31:0] reply_data;

  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [31:0] value,
                             input string what);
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
    expected = {1'b1, 3'd0, write, 1'b1, 2'b00, address};
    if (returned.size() == 0) begin
      fail($sformatf("%s of %s: ring packet did not return", what, node_name(hop)));
      reply = '0;
    end else reply = returned.pop_front();
    reply_data = reply[31:0];
    if (reply[47:32] !== expected)
      fail($sformatf("%s of %s: reply header %04h, expected %04h", what, node_name(hop), reply[47:32], expected));
  endtask

  task automatic ring_expect(input int hop, input logic [7:0] address, input logic [31:0] expected, input string what);
    ring_access(hop, 1'b0, address, 32'h0, what);
    if (reply_data !== expected)
      fail($sformatf("%s of %s reads %08h, expected %08h", what, node_name(hop), reply_data, expected));
  endtask

  task automatic ring_settle(input int hop);
    int tries;
    tries = 0;
    do begin
      repeat (4) @(posedge ring_clk);
      ring_access(hop, 1'b0, REG_STATUS, 32'h0, "STATUS");
      tries++;
    end while (reply_data[1] !== 1'b0 && tries < 20);
    if (reply_data[1] !== 1'b0) fail($sformatf("the handshake of %s stays busy", node_name(hop)));
  endtask

  // counters of the top, the codec and each lane's BLOCKS, read once the copies hold the final counts
  task automatic check_counters(input string what);
    repeat (30) @(posedge ring_clk);
    ring_expect(0, REG_COUNTERS + 8'd0, 32'(closed_drop), {what, ": CLOSED_DROP"});
    ring_expect(0, REG_COUNTERS + 8'd1, 32'(residual_reject), {what, ": RESIDUAL_REJECT"});
    ring_expect(0, REG_COUNTERS + 8'd2, 32'(open_abort), {what, ": OPEN_ABORT"});
    ring_expect(0, REG_COUNTERS + 8'd3, 32'(completions), {what, ": COMPLETIONS"});
    ring_expect(1, REG_COUNTERS + 8'd0, 32'(malformed), {what, ": MALFORMED"});
    ring_expect(1, REG_COUNTERS + 8'd1, 32'(frames_in), {what, ": FRAMES_IN"});
    ring_expect(1, REG_COUNTERS + 8'd2, 32'(frames_out), {what, ": FRAMES_OUT"});
    for (int lane = 0; lane < LANES; lane++)
      ring_expect(2 + lane, REG_COUNTERS + 8'd2, 32'(blocks[lane]), {what, ": BLOCKS"});
  endtask

  // the tracker entry of a slot; a slot never opened or closed has only its open flag defined
  task automatic check_slot(input logic [7:0] slot, input string what);
    ring_access(0, 1'b1, REG_TRACK_SLOT, 32'(slot), "TRACK_SLOT write");
    ring_settle(0);
    ring_access(0, 1'b0, REG_TRACK_DATA, 32'h0, "TRACK_DATA");
    if (slot_known[slot]) begin
      if (reply_data !== {7'b0, slot_open[slot], slot_exponent[slot], slot_arrived[slot], slot_expected[slot]})
        fail($sformatf("%s: TRACK_DATA of slot %0d reads %08h, expected %08h", what, slot, reply_data,
                       {7'b0, slot_open[slot], slot_exponent[slot], slot_arrived[slot], slot_expected[slot]}));
    end else if (reply_data[31:24] !== {7'b0, slot_open[slot]})
      fail($sformatf("%s: TRACK_DATA of slot %0d reads %08h, open %0d expected", what, slot, reply_data,
                     slot_open[slot]));
  endtask

  // what the specification gives for a step, written out in the test
  task automatic expect_count(input int got, input int expected, input string what);
    if (got != expected) fail($sformatf("bench: %s is %0d in the slot table, the test expects %0d", what, got, expected));
  endtask

  task automatic wait_still(input int cycles);
    int taken;
    int still;
    still = 0;
    while (still < cycles) begin
      taken = beats_taken;
      @(posedge clk);
      if (beats_taken == taken) still++;
      else still = 0;
    end
  endtask

  task automatic settle_and_check(input string what);
    wait_egress();
    check_counters(what);
  endtask

  // resets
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
    for (int hop = 0; hop < RING_NODES; hop++) ring_settle(hop);
  endtask

  // a close of a slot that is already closed counts nothing and leaves only its exponent field
  task automatic test_closed();
    send_close(8'd5);
    send_close(8'd6, 8'h5A, 8'h33, 4'hA);
    send_open(8'd7, 8'd2);
    send_close(8'd7);
    send_close(8'd7, 8'h11);
    send_open(8'd8, 8'd1);
    send_data(8'd8, block_of(3, 2, 4, -1));
    send_close(8'd8);
    send_close(8'd8);
    settle_and_check("closes of closed slots");
    expect_count(open_abort + closed_drop + residual_reject + malformed, 0, "the count of closes");
    expect_count(frames_in, 9, "FRAMES_IN");
    for (int slot = 5; slot <= 8; slot++) check_slot(8'(slot), "closed slot");

    send_close(8'd5, 8'hFE);
    send_close(8'd5);
    for (int slot = 5; slot <= 8; slot++) send_data(8'(slot), block_of(0, 1));
    settle_and_check("data after closes");
    expect_count(closed_drop, 4, "CLOSED_DROP");
    expect_count(open_abort, 0, "OPEN_ABORT");
    check_slot(8'd5, "closed twice");
  endtask

  // a close of a slot in a round discards it once, as an open would
  task automatic test_abort();
    send_open(8'd9, 8'd3);
    send_data(8'd9, block_of(1, 3, 2, -2));
    send_data(8'd9, block_of(1, 2, 30, 1));
    end_beat();
    send_close(8'd9, 8'd100);
    end_beat();
    send_close(8'd9, 8'd100);
    send_data(8'd9, block_of(1, 1));
    settle_and_check("a close of a round");
    expect_count(open_abort, 1, "OPEN_ABORT");
    expect_count(closed_drop, 1, "CLOSED_DROP");
    check_slot(8'd9, "aborted by a close");

    // the next round holds none of the discarded peers
    send_open(8'd9, 8'd2);
    send_data(8'd9, block_of(1, -1, 5, 3));
    send_data(8'd9, block_of(1, -1, 31, -8));
    settle_and_check("a round after the abort");
    expect_count(completions, 1, "COMPLETIONS");

    // arrived at its limit of 254 with 255 expected, and a round of 255 peers after it
    send_open(8'd11, 8'd255);
    for (int peer = 0; peer < 254; peer++) send_data(8'd11, '0);
    settle_and_check("254 of 255 peers");
    check_slot(8'd11, "254 of 255 peers");
    send_close(8'd11);
    settle_and_check("a close at 254 of 255 peers");
    expect_count(open_abort, 2, "OPEN_ABORT");
    send_open(8'd11, 8'd255);
    for (int peer = 0; peer < 255; peer++) send_data(8'd11, peer == 7 ? block_of(12, 5) : '0);
    send_close(8'd11);
    settle_and_check("255 peers and a close");
    expect_count(open_abort, 2, "OPEN_ABORT");
    expect_count(completions, 2, "COMPLETIONS");
    check_slot(8'd11, "closed after a round of 255");
  endtask

  // data, loads and saves of a closed slot are dropped until an open
  task automatic test_after();
    logic [511:0] residuals;
    residuals = '0;
    residuals[16*3 +: 16] = 16'd2;
    residuals[16*20 +: 16] = -16'sd3;
    send_open(8'd12, 8'd1);
    send_close(8'd12);
    send_data(8'd12, block_of(0, 1));
    send_data(8'd12, block_of(0, 7, 1, 7, 2, 7), 1'b1);
    send_load(8'd12, 4'd0, residuals);
    send_save(8'd12);
    send_save(8'd12, 1'b1);
    settle_and_check("after a close");
    expect_count(closed_drop, 2, "CLOSED_DROP");
    expect_count(residual_reject, 3, "RESIDUAL_REJECT");
    expect_count(frames_out, 0, "FRAMES_OUT");

    // a load is counted once, not once for each of its four beats, on the lane of every slot
    for (int slot = 13; slot < 17; slot++) send_load(8'(slot), 4'd7, residuals);
    settle_and_check("loads of slots never opened");
    expect_count(residual_reject, 7, "RESIDUAL_REJECT");

    // an open takes the slot back
    send_open(8'd12, 8'd2);
    send_load(8'd12, 4'd0, residuals);
    send_save(8'd12);
    send_data(8'd12, block_of(3, 1, 20, 1));
    send_data(8'd12, block_of(3, 1, 21, -1));
    settle_and_check("an open after a close");
    expect_count(completions, 1, "COMPLETIONS");
    check_slot(8'd12, "open again");
  endtask

  // a last peer taken before the close still sends its block, and a save its residual frame
  task automatic test_last_peer();
    logic [511:0] residuals;
    for (int slot = 16; slot < 20; slot++) send_open(8'(slot), 8'd2);
    for (int slot = 16; slot < 20; slot++) send_data(8'(slot), block_of(slot - 16, 1));
    end_beat();
    for (int slot = 16; slot < 20; slot++) begin
      send_data(8'(slot), block_of(slot - 16, 2, 31, -3));
      send_close(8'(slot));
      send_data(8'(slot), block_of(4, 1));
    end
    end_beat();
    for (int slot = 16; slot < 20; slot++) send_save(8'(slot));
    settle_and_check("closes right behind last peers");
    expect_count(completions, 4, "COMPLETIONS");
    expect_count(closed_drop, 4, "CLOSED_DROP");

    // a dense last peer and a close in one beat, for each lane
    for (int slot = 20; slot < 24; slot++) send_open(8'(slot), 8'd1);
    end_beat();
    for (int slot = 20; slot < 24; slot++) begin
      send_data(8'(slot), {32{4'(slot - 19)}}, 1'b1);
      send_close(8'(slot));
    end
    settle_and_check("closes behind dense last peers");

    // a save right ahead of a close
    residuals = '0;
    for (int i = 0; i < 32; i++) residuals[16*i +: 16] = 16'(i * 1000 - 9000);
    send_open(8'd24, 8'd2);
    send_load(8'd24, 4'd9, residuals);
    end_beat();
    send_save(8'd24);
    send_close(8'd24);
    send_save(8'd24);
    settle_and_check("a save and a close");
    expect_count(residual_reject, 5, "RESIDUAL_REJECT");
    for (int slot = 16; slot < 25; slot++) check_slot(8'(slot), "closed behind a last peer");
  endtask

  // close and open back to back, both ways
  task automatic test_close_open();
    send_open(8'd32, 8'd2);
    send_data(8'd32, block_of(0, 3));
    send_close(8'd32);
    send_open(8'd32, 8'd2);
    send_data(8'd32, block_of(0, 1, 9, 1));
    settle_and_check("close and open in a round");
    expect_count(open_abort, 1, "OPEN_ABORT");
    check_slot(8'd32, "opened right behind a close");
    send_data(8'd32, block_of(9, 1));
    send_open(8'd33, 8'd3);
    send_close(8'd33, 8'd7);
    send_data(8'd33, block_of(0, 1));
    send_open(8'd34, 8'd1);
    send_close(8'd34);
    send_open(8'd34, 8'd1, 8'd90);
    send_data(8'd34, block_of(5, -4), 1'b0, 8'd90);
    send_close(8'd35);
    send_open(8'd35, 8'd1);
    send_data(8'd35, block_of(6, 6));
    send_close(8'd35);
    send_open(8'd35, 8'd2, 8'd200);
    settle_and_check("close and open back to back");
    expect_count(open_abort, 1, "OPEN_ABORT");
    expect_count(closed_drop, 1, "CLOSED_DROP");
    expect_count(completions, 3, "COMPLETIONS");
    for (int slot = 32; slot < 36; slot++) check_slot(8'(slot), "close and open");
  endtask

  // every slot of every lane: a round started, closed, its data dropped, then rounds of one peer and closes
  task automatic test_lanes();
    logic [7:0] samples [10] = '{8'd0, 8'd1, 8'd2, 8'd3, 8'd126, 8'd127, 8'd252, 8'd253, 8'd254, 8'd255};
    for (int slot = 0; slot < SLOTS; slot++) send_open(8'(slot), 8'd2);
    for (int slot = 0; slot < SLOTS; slot++) send_data(8'(slot), block_of(slot % 32, 1));
    for (int slot = 0; slot < SLOTS; slot++) send_close(8'(slot), 8'(slot));
    for (int slot = 0; slot < SLOTS; slot++) send_data(8'(slot), block_of(slot % 32, -1));
    settle_and_check("closes of every slot in a round");
    expect_count(open_abort, 256, "OPEN_ABORT");
    expect_count(closed_drop, 256, "CLOSED_DROP");
    foreach (samples[i]) check_slot(samples[i], "every slot closed");
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_open(8'(slot), 8'd1);
      send_data(8'(slot), block_of((slot + 5) % 32, 2, (slot + 9) % 32, -3));
      send_close(8'(slot), 8'(255 - slot));
    end
    settle_and_check("rounds of one peer and closes of every slot");
    expect_count(open_abort, 256, "OPEN_ABORT");
    expect_count(completions, 256, "COMPLETIONS");
    foreach (samples[i]) check_slot(samples[i], "every slot closed after a round");
  endtask

  // one step of a mix of 40 slots: rounds of one to three peers with closes, opens, loads, saves and malformed
  // frames at random places
  task automatic mixed_step(input int slot_base);
    logic [7:0] slot;
    logic [511:0] residuals;
    int action;
    slot = 8'(slot_base + pick(40));
    action = pick(100);
    if (action < 50) begin
      if (slot_open[slot] || pick(4) == 0)
        send_data(slot, block_of(pick(32), pick(2) == 0 ? 1 : -1, pick(32), 0), pick(8) == 0);
      else send_open(slot, 8'(1 + pick(3)));
    end else if (action < 62) send_close(slot, 8'(pick(256)));
    else if (action < 72) send_open(slot, 8'(1 + pick(3)));
    else if (action < 80) send_save(slot, pick(2) == 1, 16'(next_random()));
    else if (action < 84) begin
      residuals = '0;
      residuals[16*pick(32) +: 16] = pick(2) == 0 ? 16'd1 : 16'hFFFF;
      send_load(slot, 4'd0, residuals);
    end else if (action < 88) send_close(slot, EXPONENT, 8'(1 + pick(255)), 4'(pick(16)));
    else if (action < 92) send_malformed_data(slot, 6'(33 + pick(31)), 3'(pick(8)), EXPONENT);
    else if (action < 94) begin
      if (pick(2) == 0) send_open(slot, 8'd0);
      else send_open(slot, 8'(1 + pick(3)), 8'hFF);
    end
    else if (action < 96) send_index_overflow(slot);
    else end_beat();
  endtask

  // the mix under ingress gaps and egress stalls
  task automatic test_backpressure();
    gap_percent = 30;
    ready_mode = 2;
    for (int step = 0; step < 700; step++) mixed_step(64);
    settle_and_check("closes under back-pressure");
    $display("backpressure: %0d closes counted as aborts, %0d data dropped, %0d completions", open_abort,
             closed_drop, completions);
    ready_mode = 1;
    gap_percent = 10;
    for (int step = 0; step < 700; step++) mixed_step(64);
    settle_and_check("closes under random back-pressure");
    for (int slot = 64; slot < 104; slot += 3) check_slot(8'(slot), "mix");
  endtask

  // a close before a core reset, closes in flight when it starts, and a close in the first beat after it
  task automatic test_reset_core();
    logic [7:0] slot;
    for (int s = 40; s < 44; s++) begin
      send_open(8'(s), 8'd2);
      send_data(8'(s), block_of(s % 32, 1));
    end
    send_close(8'd40, 8'd77);
    send_close(8'd41);
    settle_and_check("before the core reset");
    expect_count(open_abort, 2, "OPEN_ABORT");

    // traffic in flight when the reset starts
    egress_free = 1'b1;
    gap_percent = 0;
    for (int round = 0; round < 40; round++) begin
      slot = 8'(48 + round % 8);
      send_open(slot, 8'd2);
      send_data(slot, block_of(round % 32, 1));
      send_close(slot);
      send_data(slot, block_of(round % 32, 1));
    end
    end_beat();
    wait (beats_taken > 0 && beat_queue.size() < 6);
    @(negedge clk);
    rst_n = 1'b0;
    drive_hold = 1'b1;
    repeat (core_reset_cycles) @(negedge clk);
    beat_queue.delete();
    in_frame = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      frames_pending -= expected_frames[s].size();
      expected_frames[s].delete();
    end
    for (int s = 48; s < 56; s++) slot_known[s] = 1'b0;
    clear_core_state();

    // the first beat after the reset holds closes of slots that the reset closed
    rst_n = 1'b1;
    egress_free = 1'b0;
    send_close(8'd42);
    send_close(8'd40, 8'd78);
    send_data(8'd42, block_of(0, 1));
    send_close(8'd48);
    drive_hold = 1'b0;
    settle_and_check("closes after the core reset");
    expect_count(open_abort, 0, "OPEN_ABORT");
    expect_count(closed_drop, 1, "CLOSED_DROP");
    for (int s = 40; s < 56; s++) check_slot(8'(s), "after the core reset");

    send_open(8'd43, 8'd1);
    send_data(8'd43, block_of(2, -2));
    send_close(8'd43);
    settle_and_check("a round after the core reset");
    expect_count(completions, 1, "COMPLETIONS");
    check_slot(8'd43, "after the core reset");
  endtask

  // closes in the stream while ring_rst_n pulses: the core loses nothing, the ring side starts again
  task automatic test_reset_ring();
    ready_mode = 1;
    gap_percent = 5;
    for (int step = 0; step < 500; step++) mixed_step(120);
    end_beat();
    wait (beats_taken > 20);
    start_resets(1'b0, 1'b1, 0.61 * clk_period_ns);
    wait (!ring_pulse_busy);
    wait (ring_release_edges >= RING_FIRST_EDGE);
    ring_expect(0, REG_TRACK_SLOT, 32'h0, "TRACK_SLOT after the ring reset");
    ring_expect(0, REG_TRACK_DATA, 32'h0, "TRACK_DATA after the ring reset");
    for (int hop = 0; hop < RING_NODES; hop++) ring_settle(hop);
    settle_and_check("closes across a ring reset");
    for (int slot = 120; slot < 160; slot += 4) check_slot(8'(slot), "after the ring reset");
  endtask

  // op 3 is a save, whatever bits [31:16] hold
  task automatic test_op3();
    logic [511:0] residuals;
    residuals = '0;
    residuals[16*0 +: 16] = 16'h7FFF;
    residuals[16*17 +: 16] = 16'h8000;
    residuals[16*31 +: 16] = 16'h1234;
    send_open(8'd60, 8'd2);
    send_load(8'd60, 4'd15, residuals);
    send_save(8'd60, 1'b1, 16'hFF00);
    send_save(8'd60, 1'b1, 16'hFF00);
    send_save(8'd60, 1'b1, 16'h0000);
    send_command({8'hFF, 8'h00, 8'd60, 4'hF, OP_SAVE_BIT3, KIND_COMMAND});
    send_save(8'd60);
    settle_and_check("op 3 on an open slot");
    expect_count(frames_out, 5, "FRAMES_OUT");
    expect_count(malformed, 0, "MALFORMED");

    send_open(8'd60, 8'd2);
    send_data(8'd60, block_of(1, 1));
    send_save(8'd60, 1'b1);
    send_close(8'd60);
    send_save(8'd60, 1'b1, 16'hABCD);
    send_open(8'd60, 8'd1);
    send_save(8'd60, 1'b1);
    settle_and_check("op 3 in a round, after a close and after an open");
    expect_count(residual_reject, 2, "RESIDUAL_REJECT");
    expect_count(open_abort, 1, "OPEN_ABORT");
    expect_count(frames_out, 6, "FRAMES_OUT");
    check_slot(8'd60, "op 3");
  endtask

  // an open that sets bit 3 is a close, whatever its expected and exponent fields hold
  task automatic test_bit3();
    send_command({8'd100, 8'd2, 8'd44, 4'h0, OP_CLOSE, KIND_COMMAND});
    send_open(8'd45, 8'd2);
    send_data(8'd45, block_of(7, 1));
    send_command({8'd100, 8'd2, 8'd45, 4'h0, OP_CLOSE, KIND_COMMAND});
    send_open(8'd46, 8'd3);
    send_command({8'd100, 8'd3, 8'd46, 4'h0, OP_CLOSE, KIND_COMMAND});
    send_command({8'hFF, 8'hFF, 8'd47, 4'hF, OP_CLOSE, KIND_COMMAND});
    send_command({8'hFF, 8'h00, 8'd47, 4'h0, OP_CLOSE, KIND_COMMAND});
    for (int slot = 44; slot < 48; slot++) send_data(8'(slot), block_of(0, 1, 2, 1));
    settle_and_check("opens with bit 3 set");
    expect_count(open_abort, 1, "OPEN_ABORT");
    expect_count(closed_drop, 4, "CLOSED_DROP");
    expect_count(malformed, 0, "MALFORMED");
    for (int slot = 44; slot < 48; slot++) check_slot(8'(slot), "open with bit 3 set");
  endtask

  // malformed frames right ahead of and behind closes, each skipped by its encoded length
  task automatic test_malformed();
    for (int slot = 80; slot < 88; slot++) send_open(8'(slot), 8'd2);
    for (int slot = 80; slot < 88; slot++) send_data(8'(slot), block_of(1, 1));
    end_beat();
    send_malformed_data(8'd80, 6'd3, 3'd2, 8'hFF);
    send_close(8'd80);
    send_open(8'd81, 8'd0);
    send_close(8'd81);
    send_open(8'd81, 8'd1, 8'hFF);
    send_malformed_data(8'd82, 6'd40, 3'd7, EXPONENT);
    send_close(8'd82, 8'hFF, 8'hFF, 4'hF);
    send_malformed_data(8'd83, 6'd4, 3'd6, EXPONENT);
    send_index_overflow(8'd83);
    send_close(8'd83);
    send_malformed_data(8'd84, 6'd63, 3'd7, EXPONENT);
    send_close(8'd84);
    send_index_overflow(8'd84);
    send_data(8'd85, block_of(2, 1));
    send_close(8'd85);
    send_malformed_data(8'd85, 6'd33, 3'd0, EXPONENT);
    send_data(8'd85, block_of(2, 1));
    settle_and_check("malformed frames around closes");
    expect_count(malformed, 9, "MALFORMED");
    expect_count(open_abort, 5, "OPEN_ABORT");

    // a close at the last header position of a beat and one skipped into the next beat
    send_open(8'd86, 8'd1);
    end_beat();
    send_malformed_data(8'd86, 6'd48, 3'd0, EXPONENT);
    send_close(8'd86, 8'd5);
    send_data(8'd86, block_of(3, 3));
    end_beat();
    send_malformed_data(8'd87, 6'd49, 3'd0, EXPONENT);
    send_close(8'd87, 8'd6);
    send_data(8'd87, block_of(3, 3));
    settle_and_check("closes at beat ends");
    expect_count(malformed, 11, "MALFORMED");
    expect_count(open_abort, 7, "OPEN_ABORT");
    for (int slot = 80; slot < 88; slot++) check_slot(8'(slot), "malformed around a close");
  endtask

  // a close meets a frame of its slot on dec zero to three transfers apart, in both orders, and behind a last peer
  // whose block is still in the lane
  task automatic fill(input int count, input int base);
    for (int j = 0; j < count; j++) send_open(8'(base + j), 8'd1);
  endtask

  task automatic dec_patterns(input logic [7:0] base, input int apart);
    logic [7:0] slot;
    int fillers;
    fillers = 200 + 8 * apart;

    slot = base;
    send_open(slot, 8'd2);
    send_data(slot, block_of(0, 1));
    fill(apart, fillers);
    send_close(slot);
    fill(apart, fillers);
    send_data(slot, block_of(0, 1));

    slot = base + 8'd1;
    send_open(slot, 8'd1);
    fill(apart, fillers);
    send_close(slot);
    fill(apart, fillers);
    send_open(slot, 8'd1);
    fill(apart, fillers);
    send_data(slot, block_of(1, -1));

    slot = base + 8'd2;
    send_open(slot, 8'd2);
    send_data(slot, block_of(2, 1));
    fill(apart, fillers);
    send_data(slot, block_of(2, 1, 3, 1));
    fill(apart, fillers);
    send_close(slot);
    fill(apart, fillers);
    send_data(slot, block_of(2, 1));

    slot = base + 8'd3;
    send_open(slot, 8'd2);
    send_data(slot, block_of(3, 1));
    fill(apart, fillers);
    send_close(slot);
    fill(apart, fillers);
    send_open(slot, 8'd2);
    fill(apart, fillers);
    send_data(slot, block_of(3, 2));
    fill(apart, fillers);
    send_close(slot);

    slot = base + 8'd4;
    send_close(slot);
    fill(apart, fillers);
    send_open(slot, 8'd1);
    send_close(slot);
    send_data(slot, block_of(4, 1));

    slot = base + 8'd5;
    send_open(slot, 8'd1);
    send_load(slot, 4'd0, {16'd5, 496'd0, 16'hFFFE});
    fill(apart, fillers);
    send_close(slot);
    fill(apart, fillers);
    send_load(slot, 4'd0, {16'd7, 496'd0});
    send_save(slot);
    send_open(slot, 8'd1);
    send_load(slot, 4'd1, {16'd3, 496'd0});
    send_save(slot);
    send_close(slot);
    send_save(slot, 1'b1);
  endtask

  task automatic test_dec_adjacent();
    for (int apart = 0; apart < 4; apart++) dec_patterns(8'(8 * apart), apart);
    settle_and_check("closes next to frames of their slot");
    for (int slot = 0; slot < 32; slot++) if (slot % 8 < 6) check_slot(8'(slot), "close next to a frame");

    // the same behind egress stalls, so that the frames wait in the queues and leave back to back
    for (int slot = 0; slot < 12; slot++) send_open(8'(32 + 4 * slot + 3), 8'd1);
    ready_mode = 2;
    for (int apart = 0; apart < 4; apart++) begin
      for (int slot = 0; slot < 12; slot++) send_data(8'(32 + 4 * slot + 3), {32{4'd7}}, 1'b1);
      dec_patterns(8'(128 + 8 * apart), apart);
    end
    settle_and_check("closes next to frames of their slot, behind stalls");
    for (int slot = 128; slot < 160; slot++) if (slot % 8 < 6) check_slot(8'(slot), "close next to a frame");
  endtask

  // out_ready held low: last peers of lane 3 and lane 1 wait behind a full egress buffer while their slots are closed
  // and opened again
  task automatic test_lane_busy();
    for (int slot = 0; slot < 64; slot++) send_open(8'(4 * slot + 3), 8'd1);
    for (int slot = 0; slot < 8; slot++) send_open(8'(4 * slot + 1), 8'd2);
    for (int slot = 0; slot < 8; slot++) send_data(8'(4 * slot + 1), block_of(slot, 1));
    settle_and_check("rounds started");
    ready_mode = 3;
    for (int round = 0; round < 3; round++) begin
      for (int slot = 0; slot < 40; slot++) send_data(8'(4 * slot + 3), {32{4'((slot + round) % 15 - 7)}}, 1'b1);
      if (round == 1) begin
        for (int slot = 0; slot < 8; slot++) begin
          send_data(8'(4 * slot + 1), block_of(slot, 1, 31, -1));
          send_close(8'(4 * slot + 1));
          send_data(8'(4 * slot + 1), block_of(0, 1));
          send_data(8'(4 * (slot + 40) + 3), {32{4'(slot - 4)}}, 1'b1);
          send_close(8'(4 * (slot + 40) + 3));
          send_save(8'(4 * (slot + 40) + 3));
        end
      end
    end
    end_beat();
    wait_still(300);
    if (frames_received != 0) fail("egress frames left while out_ready was low");
    if (beat_queue.size() == 0) fail("the ingress took every beat while out_ready was low, so no block waited");
    $display("lane_busy: ingress still with %0d of its beats waiting", beat_queue.size());
    ready_mode = 0;
    settle_and_check("blocks held in the lanes' queues");
    expect_count(completions, 136, "COMPLETIONS");
    expect_count(closed_drop, 8, "CLOSED_DROP");
    for (int slot = 0; slot < 8; slot++) begin
      send_open(8'(4 * slot + 1), 8'd1);
      send_data(8'(4 * slot + 1), block_of(slot, -5));
    end
    settle_and_check("rounds after the held blocks");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    read_timing();
    void'($value$plusargs("test=%s", test_name));
    $display("close test %s, core period %0.3f ns", test_name, clk_period_ns);
    power_on();
    case (test_name)
      "closed": test_closed();
      "abort": test_abort();
      "after": test_after();
      "last_peer": test_last_peer();
      "close_open": test_close_open();
      "lanes": test_lanes();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "op3": test_op3();
      "bit3": test_bit3();
      "malformed": test_malformed();
      "dec_adjacent": test_dec_adjacent();
      "lane_busy": test_lane_busy();
      default: fail({"unknown test ", test_name});
    endcase
    $display("close test %s: %0d frames in, %0d malformed, %0d egress frames, %0d completions, %0d aborts, %0d dropped, %0d rejected",
             test_name, frames_in, malformed, frames_received, completions, open_abort, closed_drop, residual_reject);
    finish_run();
  end

endmodule
