`timescale 1ns/1ps

module sgc_top_tb;

  localparam int BEAT_BITS = 256;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 28;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_FRAMES = 2048;
  localparam int META_WORDS = 128;
  localparam int COUNTER_WORDS = 32;
  localparam int FRAME_BITS = 544;
  localparam int RECORD_BITS = 576;
  localparam logic [31:0] FILE_MAGIC = 32'h5347_4331;
  localparam logic [31:0] END_MARK = 32'h454E_4421;

  // meta words written by the case generator
  localparam int META_BEATS = 1;
  localparam int META_FRAMES = 2;
  localparam int META_SEGMENTS = 3;
  localparam int META_SEEDS = 4;
  localparam int META_WINDOW = 8;
  localparam int META_PARAMS = 10;
  localparam int META_SEGMENT_TABLE = 16;
  localparam int META_TRACK_SLOTS = 40;

  // reset lengths and ring timing of the specification
  localparam int CORE_RESET_CYCLES = 17;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FIRST_EDGE = 6;
  localparam int RING_NODES = 6;

  // register map
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SEED = 8'h02;
  localparam logic [7:0] REG_TRACK_SLOT = 8'h04;
  localparam logic [7:0] REG_TRACK_DATA = 8'h05;
  localparam logic [7:0] REG_COUNTERS = 8'h10;

  // ring_clk runs 0.3% slow so that its edges walk across the clk cycle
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
  logic [BEAT_BITS-1:0] in_data = '0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [BEAT_BITS-1:0] out_data;
  logic out_valid;
  logic out_ready = 1'b0;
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

  // case data
  string test_name = "workload";
  string case_dir;
  logic [31:0] meta [0:META_WORDS];
  logic [BEAT_BITS-1:0] stream [0:MAX_BEATS];
  logic [31:0] beat_frames [0:MAX_BEATS];
  logic [RECORD_BITS-1:0] frames [0:MAX_FRAMES];
  logic [31:0] counters [0:4*COUNTER_WORDS];
  logic [31:0] tracker [0:4*256];

  int errors = 0;
  longint cycle = 0;
  longint last_progress = 0;
  longint watchdog_cycles = 300000;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= 20) finish_run();
  endtask

  // a failing run also ends with an error status, for simulators that report only that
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

  always @(posedge clk) begin
    if (cycle - last_progress > 5000) begin
      fail("watchdog: no stream or ring progress for 5000 cycles");
      finish_run();
    end
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // bench random numbers, the same in every simulator
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int percent();
    return int'(next_random() % 100);
  endfunction

  // file loading
  task automatic check_file(input string name);
    int fd;
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0) begin
      fail({"missing case file ", case_dir, name});
      finish_run();
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    check_file("meta.hex");
    check_file("stream.hex");
    check_file("beats.hex");
    check_file("frames.hex");
    check_file("counters.hex");
    check_file("tracker.hex");
    for (int i = 0; i <= META_WORDS; i++) meta[i] = '0;
    $readmemh({case_dir, "meta.hex"}, meta);
    if (meta[0] !== FILE_MAGIC || meta[META_WORDS] !== END_MARK) begin
      fail("meta.hex is not a case file of this bench");
      finish_run();
    end
    if (meta[META_BEATS] > MAX_BEATS || meta[META_FRAMES] > MAX_FRAMES || meta[META_SEGMENTS] > 4) begin
      fail("case is larger than the bench's memories");
      finish_run();
    end
    $readmemh({case_dir, "stream.hex"}, stream);
    $readmemh({case_dir, "beats.hex"}, beat_frames);
    $readmemh({case_dir, "frames.hex"}, frames);
    $readmemh({case_dir, "counters.hex"}, counters);
    $readmemh({case_dir, "tracker.hex"}, tracker);
    if (stream[meta[META_BEATS]] !== {8{END_MARK}})
      fail("stream.hex does not end where meta.hex says");
    if (beat_frames[meta[META_BEATS]] !== END_MARK)
      fail("beats.hex does not end where meta.hex says");
    if (frames[meta[META_FRAMES]] !== {18{END_MARK}})
      fail("frames.hex does not end where meta.hex says");
    if (counters[COUNTER_WORDS * meta[META_SEGMENTS]] !== END_MARK)
      fail("counters.hex does not end where meta.hex says");
    if (tracker[256 * meta[META_SEGMENTS]] !== END_MARK)
      fail("tracker.hex does not end where meta.hex says");
    if (errors != 0) finish_run();
  endtask

  function automatic int segment_first_beat(input int segment);
    return int'(meta[META_SEGMENT_TABLE + 4 * segment]);
  endfunction

  function automatic int segment_beats(input int segment);
    return int'(meta[META_SEGMENT_TABLE + 4 * segment + 1]);
  endfunction

  function automatic int segment_first_frame(input int segment);
    return int'(meta[META_SEGMENT_TABLE + 4 * segment + 2]);
  endfunction

  function automatic int segment_frames(input int segment);
    return int'(meta[META_SEGMENT_TABLE + 4 * segment + 3]);
  endfunction

  // port rules: in_ready and out_valid move only at clk edges, and stay low in a core reset
  realtime last_clk_edge = 0.0;
  int core_reset_edges = 0;
  bit port_checks = 1'b0;

  // the internal reset starts four or five edges after the pin, and the port flops fall with it
  always @(posedge clk) begin
    last_clk_edge = $realtime;
    if (rst_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;
    if (port_checks && core_reset_edges >= 6 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail("in_ready or out_valid is not low during a core reset");
    if (port_checks && rst_n === 1'b1 && (in_ready === 1'bx || out_valid === 1'bx))
      fail("in_ready or out_valid is unknown out of reset");
  end

  // an offered egress beat holds until it is taken, unless a core reset drops it
  logic offered = 1'b0;
  logic [BEAT_BITS-1:0] offered_data;

  always @(posedge clk) begin
    if (port_checks && offered && rst_n === 1'b1 && core_reset_edges == 0
        && (out_valid !== 1'b1 || out_data !== offered_data))
      fail("an egress beat changed or left before it was taken");
    offered = out_valid === 1'b1 && out_ready !== 1'b1;
    offered_data = out_data;
  end

  always @(in_ready or out_valid) begin
    if (port_checks && $realtime != last_clk_edge)
      fail("in_ready or out_valid changed between clk edges");
  end

  // ingress driver
  int gap_percent = 0;
  int accepted_beats = 0;
  longint accept_cycle [0:MAX_BEATS];
  bit ingress_stop = 1'b0;
  longint last_accept = 0;

  // inputs change at the falling edge, away from the edge that samples them
  task automatic drive_beats(input int first, input int count, input bit record_times);
    bit taken;
    @(negedge clk);
    for (int i = 0; i < count && !ingress_stop; i++) begin
      while (gap_percent > 0 && percent() < gap_percent) begin
        in_valid = 1'b0;
        in_data = {8{next_random()}};
        @(negedge clk);
      end
      in_valid = 1'b1;
      in_data = stream[first + i];
      do begin
        @(posedge clk);
        taken = in_ready === 1'b1;
        if (taken) begin
          accepted_beats++;
          last_progress = cycle;
          last_accept = cycle;
          if (record_times) accept_cycle[first + i] = cycle;
        end
        @(negedge clk);
      end while (!taken && !ingress_stop);
    end
    in_valid = 1'b0;
  endtask

  // egress back-pressure
  int ready_mode = 0;
  int ready_hold = 0;
  bit ready_released = 1'b0;

  always @(posedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= percent() < 70;

      // held low until the ingress has stood still for 300 cycles, then high
      3: begin
        if (!ready_released && accepted_beats > 0 && cycle - last_accept > 300) begin
          ready_released = 1'b1;
          $display("egress released at cycle %0d, after %0d ingress beats", cycle, accepted_beats);
        end
        out_ready <= ready_released;
      end
      // long stalls and short bursts
      default: begin
        if (ready_hold > 0) ready_hold--;
        else if (out_ready) begin
          out_ready <= 1'b0;
          ready_hold = int'(next_random() % 160);
        end else begin
          out_ready <= 1'b1;
          ready_hold = int'(next_random() % 40);
        end
      end
    endcase
  end

  // egress parser and checker
  int slot_queue [256][$];
  bit frame_seen [0:MAX_FRAMES];
  int pending_saves [$];
  int segment_base = 0;
  int frames_received = 0;
  int frames_expected = 0;
  bit in_frame = 1'b0;
  logic [FRAME_BITS-1:0] frame_bits;
  int frame_length = 0;
  int frame_got = 0;
  int ending_gaps [32];
  int tail_bits = 0;

  task automatic clear_expected();
    for (int s = 0; s < 256; s++) slot_queue[s].delete();
    for (int f = 0; f <= MAX_FRAMES; f++) frame_seen[f] = 1'b0;
    pending_saves.delete();
    frames_received = 0;
  endtask

  task automatic expect_frames(input int segment);
    clear_expected();
    segment_base = segment_first_frame(segment);
    for (int f = segment_base; f < segment_base + segment_frames(segment); f++) begin
      slot_queue[frames[f][15:8]].push_back(f);
      if (frames[f][1:0] == 2'd2) pending_saves.push_back(f);
    end
    frames_expected = segment_frames(segment);
  endtask

  // a save's frame leaves after the data frames of completions ahead of it and before those behind it
  task automatic check_save_order(input int index);
    if (frames[index][1:0] == 2'd1) begin
      if (pending_saves.size() > 0 && pending_saves[0] < index)
        fail($sformatf("data frame %0d left before the save frame %0d ahead of it", index, pending_saves[0]));
    end else begin
      if (pending_saves.size() > 0 && pending_saves[0] == index) void'(pending_saves.pop_front());
      else fail($sformatf("save frame %0d left out of order", index));
      for (int f = segment_base; f < index; f++)
        if (frames[f][1:0] == 2'd1 && !frame_seen[f]) begin
          fail($sformatf("save frame %0d left before the data frame %0d ahead of it", index, f));
          break;
        end
    end
    frame_seen[index] = 1'b1;
  endtask

  task automatic check_frame();
    int slot;
    int index;
    logic [FRAME_BITS-1:0] expected;
    logic [FRAME_BITS-1:0] mask;
    int first_difference;
    slot = int'(frame_bits[15:8]);
    frames_received++;
    if (slot_queue[slot].size() == 0) begin
      fail($sformatf("egress frame for slot %0d that the model does not send, header %08h, %0d bits",
                     slot, frame_bits[31:0], frame_length));
      return;
    end
    index = slot_queue[slot].pop_front();
    check_save_order(index);
    expected = frames[index][FRAME_BITS-1:0];
    mask = '1;
    mask = mask >> (FRAME_BITS - frame_length);
    if (frame_length != int'(frames[index][559:544]) || (frame_bits & mask) !== expected) begin
      first_difference = 0;
      while (first_difference < FRAME_BITS - 1 && (frame_bits[first_difference] & mask[first_difference]) === expected[first_difference])
        first_difference++;
      fail($sformatf("egress frame %0d (slot %0d) differs from frame bit %0d: got header %08h length %0d, expected header %08h length %0d",
                     index, slot, first_difference, frame_bits[31:0], frame_length, expected[31:0], frames[index][559:544]));
    end
  endtask

  task automatic parse_beat(input logic [BEAT_BITS-1:0] beat);
    int position;
    logic [31:0] header;
    position = 0;
    while (position < BEAT_BITS) begin
      if (in_frame) begin
        while (frame_got < frame_length && position < BEAT_BITS) begin
          frame_bits[frame_got] = beat[position];
          frame_got++;
          position++;
        end
        if (frame_got == frame_length) begin
          in_frame = 1'b0;
          if (position > BEAT_BITS - 32 && position < BEAT_BITS) ending_gaps[BEAT_BITS - position]++;
          check_frame();
        end
      end else if (position > BEAT_BITS - 32) begin
        for (int b = position; b < BEAT_BITS; b++)
          if (beat[b] !== 1'b0) tail_bits++;
        position = BEAT_BITS;
      end else begin
        header = beat[position +: 32];
        case (header[1:0])
          2'd0: begin
            for (int b = position; b < BEAT_BITS; b++)
              if (beat[b] !== 1'b0) tail_bits++;
            position = BEAT_BITS;
          end
          2'd1: begin
            if (header[7:2] > 32 || header[26:24] > 5 || header[31:27] != 0)
              fail($sformatf("egress data header %08h is not well formed", header));
            frame_length = 32 + int'(header[7:2]) * (int'(header[26:24]) + 4);
            in_frame = 1'b1;
          end
          2'd2: begin
            if (header[7:2] != 0 || header[31:20] != 0)
              fail($sformatf("egress residual header %08h has reserved bits set", header));
            frame_length = 544;
            in_frame = 1'b1;
          end
          default: begin
            fail($sformatf("egress frame of kind %0d, header %08h", header[1:0], header));
            position = BEAT_BITS;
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
    if (port_checks && out_valid === 1'b1 && out_ready === 1'b1) begin
      last_progress = cycle;
      if ((^out_data) === 1'bx) fail("egress beat holds unknown bits");
      else parse_beat(out_data);
    end
  end

  task automatic drop_partial_frame();
    in_frame = 1'b0;
    frame_got = 0;
  endtask

  // after the last expected frame, a quiet tail shows that nothing more arrives
  task automatic wait_frames(input int limit_cycles, input int tail_cycles = 200);
    longint start;
    start = cycle;
    while (frames_received < frames_expected && cycle - start < limit_cycles) @(posedge clk);
    if (frames_received < frames_expected)
      fail($sformatf("%0d of %0d egress frames arrived", frames_received, frames_expected));
    repeat (tail_cycles) @(posedge clk);
    if (in_frame) fail("egress stream ends inside a frame");
    if (tail_bits != 0) fail($sformatf("%0d egress bits after a frame end or a pad are not zero", tail_bits));
    if (frames_received != frames_expected)
      fail($sformatf("%0d egress frames arrived, the model sends %0d", frames_received, frames_expected));
  endtask

  // ring driver and monitor
  typedef struct packed {
    logic [15:0] header;
    logic [31:0] data;
  } packet_t;

  packet_t send_queue [$];
  packet_t returned [$];
  int send_word = 0;
  packet_t sending;
  int monitor_word = 0;
  packet_t receiving;
  bit ring_quiet = 1'b1;
  int ring_release_edges = 0;

  // the top's node takes words from the sixth edge after ring_rst_n rises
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
            ring_in <= sending.header;
            send_word = 1;
          end else ring_in <= '0;
        end
        1: begin
          ring_in <= sending.data[15:0];
          send_word = 2;
        end
        default: begin
          ring_in <= sending.data[31:16];
          send_word = 0;
        end
      endcase
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1 || ring_quiet) monitor_word = 0;
    else begin
      case (monitor_word)
        0: begin
          if (ring_out[15] === 1'b1) begin
            receiving.header = ring_out;
            monitor_word = 1;
          end else if (ring_out !== '0) fail($sformatf("ring word %04h outside a packet", ring_out));
        end
        1: begin
          receiving.data[15:0] = ring_out;
          monitor_word = 2;
        end
        default: begin
          receiving.data[31:16] = ring_out;
          returned.push_back(receiving);
          last_progress = cycle;
          monitor_word = 0;
        end
      endcase
    end
  end

  function automatic logic [15:0] ring_header(input int hop, input bit write, input logic [7:0] address);
    return {1'b1, 3'(hop), write, 3'b000, address};
  endfunction

  // one access, returned packet in reply; lost is set when the packet does not come back
  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [31:0] value,
                             output packet_t reply, output bit lost);
    packet_t request;
    int waited;
    request.header = ring_header(hop, write, address);
    request.data = value;
    returned.delete();
    send_queue.push_back(request);
    waited = 0;
    while (returned.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    lost = returned.size() == 0;
    reply = lost ? '0 : returned.pop_front();
  endtask

  function automatic string node_name(input int hop);
    case (hop)
      0: return "top";
      1: return "codec";
      default: return $sformatf("lane%0d", hop - 2);
    endcase
  endfunction

  task automatic check_reply(input packet_t reply, input bit lost, input int hop, input bit write,
                             input logic [7:0] address, input bit busy, input bit error);
    logic [15:0] expected;
    expected = ring_header(0, write, address) | 16'h0400 | (busy ? 16'h0200 : 16'h0) | (error ? 16'h0100 : 16'h0);
    if (lost) fail($sformatf("ring packet to %s address %02h did not return", node_name(hop), address));
    else if (reply.header !== expected)
      fail($sformatf("ring reply from %s address %02h: header %04h, expected %04h",
                     node_name(hop), address, reply.header, expected));
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [31:0] value);
    packet_t reply;
    bit lost;
    ring_access(hop, 1'b0, address, 32'h0, reply, lost);
    check_reply(reply, lost, hop, 1'b0, address, 1'b0, 1'b0);
    value = reply.data;
  endtask

  task automatic ring_expect(input int hop, input logic [7:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value !== expected)
      fail($sformatf("%s of %s reads %08h, expected %08h", what, node_name(hop), value, expected));
  endtask

  task automatic ring_write(input int hop, input logic [7:0] address, input logic [31:0] value);
    packet_t reply;
    bit lost;
    ring_access(hop, 1'b1, address, value, reply, lost);
    check_reply(reply, lost, hop, 1'b1, address, 1'b0, 1'b0);
  endtask

  // refused access: error set, nothing taken
  task automatic ring_refused(input int hop, input bit write, input logic [7:0] address);
    packet_t reply;
    bit lost;
    ring_access(hop, write, address, 32'hA5A5_5A5A, reply, lost);
    check_reply(reply, lost, hop, write, address, 1'b0, 1'b1);
    if (!lost && !write && address != REG_ID && address != REG_STATUS && reply.data !== 32'h0)
      fail($sformatf("read of unmapped address %02h of %s returns %08h", address, node_name(hop), reply.data));
  endtask

  function automatic logic [31:0] identity(input int hop);
    case (hop)
      0: return 32'h5347_0100;
      1: return 32'h5347_0200;
      default: return 32'h5347_0308;
    endcase
  endfunction

  // waits until the node's handshake is idle
  task automatic ring_settle(input int hop);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      repeat (4) @(posedge ring_clk);
      ring_read(hop, REG_STATUS, status);
      tries++;
    end while (status[1] !== 1'b0 && tries < 20);
    if (status[1] !== 1'b0) fail($sformatf("handshake of %s stays busy", node_name(hop)));
  endtask

  task automatic write_seeds(input logic [31:0] seed0, input logic [31:0] seed1, input logic [31:0] seed2,
                             input logic [31:0] seed3);
    logic [31:0] seeds [4];
    seeds = '{seed0, seed1, seed2, seed3};
    for (int lane = 0; lane < 4; lane++) begin
      ring_write(2 + lane, REG_SEED, seeds[lane]);
      ring_settle(2 + lane);
      ring_expect(2 + lane, REG_SEED, seeds[lane], "SEED");
    end
  endtask

  function automatic string counter_name(input int hop, input int index);
    string top_names [4] = '{"CLOSED_DROP", "RESIDUAL_REJECT", "OPEN_ABORT", "COMPLETIONS"};
    string codec_names [3] = '{"MALFORMED", "FRAMES_IN", "FRAMES_OUT"};
    string lane_names [3] = '{"ACC_SAT", "SCALE_SAT", "BLOCKS"};
    case (hop)
      0: return top_names[index];
      1: return codec_names[index];
      default: return lane_names[index];
    endcase
  endfunction

  // counters are copied to the ring continuously, so wait out one copy period before reading
  task automatic check_counters(input int segment);
    int base;
    repeat (100) @(posedge ring_clk);
    base = COUNTER_WORDS * segment;
    for (int j = 0; j < 4; j++)
      ring_expect(0, REG_COUNTERS + 8'(j), counters[base + j], counter_name(0, j));
    for (int j = 0; j < 3; j++)
      ring_expect(1, REG_COUNTERS + 8'(j), counters[base + 4 + j], counter_name(1, j));
    for (int lane = 0; lane < 4; lane++)
      for (int j = 0; j < 3; j++)
        ring_expect(2 + lane, REG_COUNTERS + 8'(j), counters[base + 8 + 4 * lane + j], counter_name(2 + lane, j));
  endtask

  // a slot never opened has only its open flag defined
  task automatic check_tracker(input int segment);
    int count;
    int slot;
    logic [31:0] value;
    count = int'(meta[META_TRACK_SLOTS]);
    for (int i = 0; i < count; i++) begin
      slot = int'(meta[META_TRACK_SLOTS + 1 + i][7:0]);
      ring_write(0, REG_TRACK_SLOT, 32'(slot));
      ring_settle(0);
      ring_expect(0, REG_TRACK_SLOT, 32'(slot), "TRACK_SLOT");
      if (meta[META_TRACK_SLOTS + 1 + i][8])
        ring_expect(0, REG_TRACK_DATA, tracker[256 * segment + slot], $sformatf("TRACK_DATA of slot %0d", slot));
      else begin
        ring_read(0, REG_TRACK_DATA, value);
        if (value[31:24] !== 8'h0)
          fail($sformatf("TRACK_DATA of slot %0d, never opened, reads %08h", slot, value));
      end
    end
  endtask

  // reset pulses of minimum length, each started by its own process after a delay
  bit core_pulse_busy = 1'b0;
  bit ring_pulse_busy = 1'b0;
  real core_pulse_delay = 0.0;
  real ring_pulse_delay = 0.0;

  always begin
    wait (core_pulse_busy);
    #(core_pulse_delay);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period_ns);
    rst_n = 1'b1;
    core_pulse_busy = 1'b0;
  end

  always begin
    wait (ring_pulse_busy);
    #(ring_pulse_delay);
    ring_quiet = 1'b1;
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    ring_pulse_busy = 1'b0;
  end

  task automatic start_resets(input bit core, input bit ring, input real delay_ns);
    core_pulse_delay = delay_ns;
    ring_pulse_delay = delay_ns;
    core_pulse_busy = core;
    ring_pulse_busy = ring;
  endtask

  // the ingress driver runs in its own process too
  bit drive_busy = 1'b0;
  int drive_first = 0;
  int drive_count = 0;
  bit drive_record = 1'b0;

  always begin
    wait (drive_busy);
    drive_beats(drive_first, drive_count, drive_record);
    drive_busy = 1'b0;
  end

  task automatic start_drive(input int first, input int count, input bit record_times);
    drive_first = first;
    drive_count = count;
    drive_record = record_times;
    drive_busy = 1'b1;
  endtask

  task automatic power_on();
    start_resets(1'b1, 1'b1, 0.0);
    wait (!core_pulse_busy && !ring_pulse_busy);
    port_checks = 1'b1;
    wait (ring_release_edges >= RING_FIRST_EDGE);
    ring_quiet = 1'b0;
    for (int hop = 0; hop < RING_NODES; hop++) ring_expect(hop, REG_ID, identity(hop), "ID");
    write_seeds(meta[META_SEEDS], meta[META_SEEDS + 1], meta[META_SEEDS + 2], meta[META_SEEDS + 3]);
  endtask

  // one segment of traffic, checked in full
  task automatic run_segment(input int segment, input bit record_times);
    expect_frames(segment);
    start_drive(segment_first_beat(segment), segment_beats(segment), record_times);
    wait (!drive_busy);
    wait_frames(100000);
    check_counters(segment);
  endtask

  // tests
  task automatic test_workload();
    int first;
    int last;
    longint frames_in_window;
    real rate;
    logic [31:0] lane_id;
    gap_percent = 0;
    ready_mode = 0;
    run_segment(0, 1'b1);
    first = int'(meta[META_WINDOW]);
    last = int'(meta[META_WINDOW + 1]);
    frames_in_window = 0;
    for (int i = first; i < last; i++) frames_in_window += beat_frames[i];
    rate = 32.0 * frames_in_window / real'(accept_cycle[last] - accept_cycle[first]);
    ring_read(2, REG_ID, lane_id);
    $display("FIGURE merged_coords_per_cycle %0.3f", rate);
    $display("FIGURE lane_coords_per_cycle %0d", lane_id[7:0]);
  endtask

  task automatic test_traffic(input int gaps, input int mode);
    gap_percent = gaps;
    ready_mode = mode;
    run_segment(0, 1'b0);
  endtask

  task automatic test_boundary();
    int covered;
    gap_percent = 10;
    ready_mode = 1;
    run_segment(0, 1'b0);
    covered = 0;
    for (int gap = 1; gap < 32; gap++) if (ending_gaps[gap] > 0) covered++;
    $display("egress frames ended 1 to 31 bits before a beat end at %0d of 31 distances", covered);
  endtask

  task automatic test_reset_core();
    int reset_beat;
    packet_t reply;
    bit lost;
    gap_percent = 5;
    ready_mode = 1;
    reset_beat = int'(meta[META_PARAMS]);

    expect_frames(0);
    start_drive(segment_first_beat(0), segment_beats(0), 1'b0);
    wait (accepted_beats >= reset_beat);
    #(0.37 * clk_period_ns);
    ingress_stop = 1'b1;
    rst_n = 1'b0;
    wait (!drive_busy);
    if (frames_received == 0) fail("no egress frame before the core reset");

    // ring accesses see the core in reset
    in_valid = 1'b1;
    in_data = stream[segment_first_beat(1)];
    repeat (4) @(posedge ring_clk);
    for (int hop = 0; hop < RING_NODES; hop++) begin
      ring_access(hop, 1'b0, REG_STATUS, 32'h0, reply, lost);
      check_reply(reply, lost, hop, 1'b0, REG_STATUS, 1'b0, 1'b1);
      if (!lost && reply.data[0] !== 1'b1) fail($sformatf("STATUS of %s does not show the core reset", node_name(hop)));
    end
    ring_refused(3, 1'b1, REG_SEED);
    ring_refused(0, 1'b1, REG_TRACK_SLOT);
    @(negedge clk);
    while (core_reset_edges < CORE_RESET_CYCLES) @(negedge clk);

    // first cycle after the reset: a beat is offered and a ring access starts
    ingress_stop = 1'b0;
    drop_partial_frame();
    $display("core reset after %0d beats, %0d egress frames before it", accepted_beats, frames_received);
    expect_frames(1);
    rst_n = 1'b1;
    start_drive(segment_first_beat(1), segment_beats(1), 1'b0);
    ring_access(4, 1'b1, REG_SEED, meta[META_SEEDS + 2], reply, lost);
    if (lost || reply.header[10] !== 1'b1)
      fail("ring write in the first ring cycle after the core reset did not complete");
    ring_access(1, 1'b0, REG_ID, 32'h0, reply, lost);
    if (lost || (reply.header[8] === 1'b0 && reply.data !== identity(1)))
      fail("ring read in the first ring cycles after the core reset is wrong");
    wait (!drive_busy);
    wait_frames(100000);
    check_counters(1);
    ring_expect(4, REG_SEED, meta[META_SEEDS + 2], "SEED");
  endtask

  task automatic test_reset_ring();
    int reset_beat;
    packet_t reply;
    bit lost;
    gap_percent = 5;
    ready_mode = 1;
    reset_beat = int'(meta[META_PARAMS]);
    expect_frames(0);
    start_drive(segment_first_beat(0), segment_beats(0), 1'b0);

    // ring traffic in flight when the reset hits
    for (int hop = 0; hop < RING_NODES; hop++) send_queue.push_back({ring_header(hop, 1'b0, REG_ID), 32'h0});
    wait (accepted_beats >= reset_beat);
    start_resets(1'b0, 1'b1, 0.61 * clk_period_ns);
    wait (!ring_pulse_busy);
    returned.delete();
    ring_quiet = 1'b0;

    // the first word that the top's node may take after the reset
    ring_access(5, 1'b0, REG_SEED, 32'h0, reply, lost);
    check_reply(reply, lost, 5, 1'b0, REG_SEED, 1'b0, 1'b0);
    if (!lost && reply.data !== 32'h0) fail("SEED is not cleared by the ring reset");
    ring_expect(0, REG_TRACK_SLOT, 32'h0, "TRACK_SLOT");
    ring_expect(0, REG_TRACK_DATA, 32'h0, "TRACK_DATA");
    for (int hop = 0; hop < RING_NODES; hop++) begin
      ring_expect(hop, REG_ID, identity(hop), "ID");
      ring_settle(hop);
      ring_expect(hop, REG_STATUS, 32'h0, "STATUS");
    end
    wait (!drive_busy);
    wait_frames(100000);
    check_counters(0);
  endtask

  // a reset of each kind at every offset into a SEED transfer, then one completion shows the generator seed
  task automatic reset_during_transfer(input int kind, input int offset_ns, input int lane);
    logic [31:0] seed_before;
    logic [31:0] seed_new;
    logic [31:0] seed_now;
    logic [31:0] seed_expected;
    packet_t reply;
    bit lost;
    bit taken;
    int option;
    int hop;
    hop = 2 + lane;
    seed_before = meta[META_PARAMS];
    seed_new = meta[META_PARAMS + 1];

    ring_write(hop, REG_SEED, seed_before);
    ring_settle(hop);

    // the resets fall at a different point of the clk cycle in each step
    @(posedge ring_clk);
    start_resets(kind != 1, kind != 0, offset_ns + 0.05 + 0.1 * (offset_ns % 9));
    ring_access(hop, 1'b1, REG_SEED, seed_new, reply, lost);
    wait (!core_pulse_busy && !ring_pulse_busy);
    if (kind != 0) begin
      wait (ring_release_edges >= RING_FIRST_EDGE);
      returned.delete();
      ring_quiet = 1'b0;
    end

    // the ring sees the end of a core reset through a synchronizer
    repeat (4) @(posedge ring_clk);
    taken = !lost && reply.header[10] === 1'b1 && reply.header[9:8] === 2'b00;

    ring_read(hop, REG_SEED, seed_now);
    if (kind != 0) seed_expected = 32'h0;
    else seed_expected = taken ? seed_new : seed_before;
    if (seed_now !== seed_expected)
      fail($sformatf("reset kind %0d at %0d ns: SEED reads %08h, expected %08h", kind, offset_ns, seed_now,
                     seed_expected));
    ring_settle(hop);

    option = seed_now == seed_before ? 0 : (seed_now == seed_new ? 1 : 2);
    clear_expected();
    slot_queue[frames[3 * lane + option][15:8]].push_back(3 * lane + option);
    frames_expected = 1;
    start_drive(lane, 1, 1'b0);
    wait (!drive_busy);
    wait_frames(2000, 20);
    count_resets(kind);
    blocks_since_reset[lane]++;
    slot_open[lane] = 1'b1;
    if (offset_ns % 8 == 7) check_reset_counters();
  endtask

  // what the core counted since its last reset, seen through the counter copies
  int blocks_since_reset [4] = '{0, 0, 0, 0};
  bit slot_open [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  task automatic count_resets(input int kind);
    if (kind != 1) begin
      blocks_since_reset = '{0, 0, 0, 0};
      slot_open = '{1'b0, 1'b0, 1'b0, 1'b0};
    end
  endtask

  task automatic check_reset_counters();
    int completions;
    repeat (100) @(posedge ring_clk);
    completions = 0;
    for (int lane = 0; lane < 4; lane++) begin
      ring_expect(2 + lane, REG_COUNTERS + 8'd2, 32'(blocks_since_reset[lane]), "BLOCKS");
      completions += blocks_since_reset[lane];
    end
    ring_expect(0, REG_COUNTERS + 8'd3, 32'(completions), "COMPLETIONS");
  endtask

  // a reset of each kind at every offset into a TRACK_SLOT transfer, then a fresh debug read
  task automatic reset_during_track(input int kind, input int offset_ns, input int lane);
    logic [7:0] slot;
    logic [31:0] value;
    logic [31:0] previous_slot;
    packet_t reply;
    bit lost;
    slot = 8'(4 * (lane + 10) + lane);
    ring_read(0, REG_TRACK_SLOT, previous_slot);

    @(posedge ring_clk);
    start_resets(kind != 1, kind != 0, offset_ns + 0.05 + 0.1 * (offset_ns % 9));
    ring_access(0, 1'b1, REG_TRACK_SLOT, 32'(slot), reply, lost);
    wait (!core_pulse_busy && !ring_pulse_busy);
    if (kind != 0) begin
      wait (ring_release_edges >= RING_FIRST_EDGE);
      returned.delete();
      ring_quiet = 1'b0;
    end
    repeat (4) @(posedge ring_clk);
    count_resets(kind);

    ring_read(0, REG_TRACK_SLOT, value);
    if (kind != 0 && value !== 32'h0)
      fail($sformatf("TRACK_SLOT reads %08h after a ring reset at %0d ns", value, offset_ns));
    if (kind != 0) begin
      ring_read(0, REG_TRACK_DATA, value);
      if (value !== 32'h0) fail($sformatf("TRACK_DATA reads %08h after a ring reset at %0d ns", value, offset_ns));
    end
    if (kind == 0 && value !== 32'(slot) && value !== previous_slot)
      fail($sformatf("TRACK_SLOT reads %08h after a core reset at %0d ns", value, offset_ns));
    ring_settle(0);
    ring_write(0, REG_TRACK_SLOT, 32'(slot));
    ring_settle(0);
    ring_expect(0, REG_TRACK_DATA, {7'b0, slot_open[lane], 8'd100, 8'd0, 8'd1},
                $sformatf("TRACK_DATA of slot %0d after a reset at %0d ns", slot, offset_ns));
    if (offset_ns % 8 == 7) check_reset_counters();
  endtask

  task automatic test_reset_both();
    gap_percent = 0;
    ready_mode = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 48; offset++)
        reset_during_transfer(kind, offset, (kind + offset) % 4);
      for (int offset = 0; offset < 24; offset++)
        reset_during_track(kind, offset, (kind + offset) % 4);
    end
  endtask

  task automatic test_ring();
    packet_t reply;
    bit lost;
    logic [31:0] value;
    gap_percent = 0;
    ready_mode = 0;

    // identity, status and cleared counters
    for (int hop = 0; hop < RING_NODES; hop++) begin
      ring_expect(hop, REG_ID, identity(hop), "ID");
      ring_expect(hop, REG_STATUS, 32'h0, "STATUS");
    end
    repeat (100) @(posedge ring_clk);
    for (int j = 0; j < 4; j++) ring_expect(0, REG_COUNTERS + 8'(j), 32'h0, "counter");
    for (int hop = 1; hop < RING_NODES; hop++)
      for (int j = 0; j < 3; j++) ring_expect(hop, REG_COUNTERS + 8'(j), 32'h0, "counter");

    // unmapped and read-only registers
    for (int hop = 0; hop < RING_NODES; hop++) begin
      ring_refused(hop, 1'b1, REG_ID);
      ring_refused(hop, 1'b1, REG_STATUS);
      ring_refused(hop, 1'b1, REG_COUNTERS);
      ring_refused(hop, 1'b0, 8'h03);
      ring_refused(hop, 1'b1, 8'h03);
      ring_refused(hop, 1'b0, 8'hFF);
      ring_refused(hop, 1'b0, hop < 2 ? REG_COUNTERS + 8'd4 : REG_COUNTERS + 8'd3);
      ring_refused(hop, 1'b0, hop == 0 ? REG_SEED : REG_TRACK_SLOT);
      ring_refused(hop, 1'b1, REG_TRACK_DATA);
    end
    ring_refused(1, 1'b1, REG_SEED);
    ring_refused(0, 1'b1, REG_SEED);

    // packets that outrun the ring come back with the hop count left
    for (int hop = 6; hop < 8; hop++) begin
      ring_access(hop, 1'b0, REG_ID, 32'h1234_5678, reply, lost);
      if (lost || reply.header !== ring_header(hop - RING_NODES, 1'b0, REG_ID) || reply.data !== 32'h1234_5678)
        fail($sformatf("packet with hop %0d returns as %04h %08h", hop, reply.header, reply.data));
    end

    // back-to-back packets
    returned.delete();
    for (int hop = 0; hop < RING_NODES; hop++) send_queue.push_back({ring_header(hop, 1'b0, REG_ID), 32'h0});
    repeat (3 * RING_NODES + RING_NODES + 4) @(posedge ring_clk);
    if (returned.size() != RING_NODES) fail($sformatf("%0d of 6 back-to-back packets returned", returned.size()));
    for (int hop = 0; hop < RING_NODES && returned.size() > 0; hop++) begin
      reply = returned.pop_front();
      if (reply.header !== (ring_header(0, 1'b0, REG_ID) | 16'h0400) || reply.data !== identity(hop))
        fail($sformatf("back-to-back read of %s returns %04h %08h", node_name(hop), reply.header, reply.data));
    end

    // a write that finds the handshake busy is refused
    for (int lane = 0; lane < 4; lane++) begin
      returned.delete();
      send_queue.push_back({ring_header(2 + lane, 1'b1, REG_SEED), 32'hC0DE_0000 + 32'(lane)});
      send_queue.push_back({ring_header(2 + lane, 1'b1, REG_SEED), 32'hDEAD_0000 + 32'(lane)});
      repeat (3 * 2 + RING_NODES + 4) @(posedge ring_clk);
      if (returned.size() != 2) fail("back-to-back SEED writes did not both return");
      else begin
        reply = returned.pop_front();
        if (reply.header !== (ring_header(0, 1'b1, REG_SEED) | 16'h0400))
          fail($sformatf("first SEED write of lane %0d returns %04h", lane, reply.header));
        reply = returned.pop_front();
        if (reply.header !== (ring_header(0, 1'b1, REG_SEED) | 16'h0600))
          fail($sformatf("second SEED write of lane %0d returns %04h, expected busy", lane, reply.header));
      end
      ring_settle(2 + lane);
      ring_expect(2 + lane, REG_SEED, 32'hC0DE_0000 + 32'(lane), "SEED after a busy write");
    end
    returned.delete();
    send_queue.push_back({ring_header(0, 1'b1, REG_TRACK_SLOT), 32'h11});
    send_queue.push_back({ring_header(0, 1'b1, REG_TRACK_SLOT), 32'h22});
    repeat (3 * 2 + RING_NODES + 4) @(posedge ring_clk);
    if (returned.size() != 2 || returned[1].header !== (ring_header(0, 1'b1, REG_TRACK_SLOT) | 16'h0600))
      fail("second TRACK_SLOT write is not refused as busy");
    ring_settle(0);
    ring_expect(0, REG_TRACK_SLOT, 32'h11, "TRACK_SLOT after a busy write");
    write_seeds(meta[META_SEEDS], meta[META_SEEDS + 1], meta[META_SEEDS + 2], meta[META_SEEDS + 3]);

    // traffic, then counters and tracker entries
    run_segment(0, 1'b0);
    check_tracker(0);

    // accesses during a core reset, and what the reset clears
    rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    for (int hop = 0; hop < RING_NODES; hop++) begin
      ring_access(hop, 1'b0, REG_COUNTERS, 32'h0, reply, lost);
      check_reply(reply, lost, hop, 1'b0, REG_COUNTERS, 1'b0, 1'b1);
      value = counters[hop == 0 ? 0 : (hop == 1 ? 4 : 8 + 4 * (hop - 2))];
      if (!lost && reply.data !== value && reply.data !== 32'h0)
        fail($sformatf("counter of %s during a core reset reads %08h, neither its last copy %08h nor zero",
                       node_name(hop), reply.data, value));
      ring_access(hop, 1'b0, REG_STATUS, 32'h0, reply, lost);
      check_reply(reply, lost, hop, 1'b0, REG_STATUS, 1'b0, 1'b1);
      if (!lost && reply.data[0] !== 1'b1) fail($sformatf("STATUS of %s does not show the core reset", node_name(hop)));
    end
    for (int lane = 0; lane < 4; lane++) ring_refused(2 + lane, 1'b1, REG_SEED);
    ring_refused(0, 1'b1, REG_TRACK_SLOT);
    rst_n = 1'b1;
    repeat (100) @(posedge ring_clk);
    for (int lane = 0; lane < 4; lane++) ring_expect(2 + lane, REG_SEED, meta[META_SEEDS + lane], "SEED after a core reset");
    for (int hop = 0; hop < RING_NODES; hop++) ring_expect(hop, REG_STATUS, 32'h0, "STATUS after a core reset");
    ring_expect(0, REG_COUNTERS + 8'd3, 32'h0, "COMPLETIONS after a core reset");
    ring_expect(1, REG_COUNTERS + 8'd1, 32'h0, "FRAMES_IN after a core reset");
    ring_expect(5, REG_COUNTERS + 8'd2, 32'h0, "BLOCKS after a core reset");
    ring_write(0, REG_TRACK_SLOT, 32'd3);
    ring_settle(0);
    ring_read(0, REG_TRACK_DATA, value);
    if (value[24] !== 1'b0) fail("slot 3 is still open after a core reset");
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/", test_name, "/"};
    for (int gap = 0; gap < 32; gap++) ending_gaps[gap] = 0;
    load_case();
    power_on();
    case (test_name)
      "workload": test_workload();
      "backpressure": test_traffic(10, 2);
      "errors": test_traffic(15, 1);
      "residual": test_traffic(10, 1);
      "hazards": test_traffic(0, 0);
      "lockstep": test_traffic(0, 1);
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "boundary": test_boundary();
      "credits": test_traffic(0, 3);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
