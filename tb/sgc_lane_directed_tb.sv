`timescale 1ns/1ps

module sgc_lane_directed_tb;

  localparam int PAYLOAD_BITS = 128;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 5;
  localparam int MAX_TRANSFERS = 4096;
  localparam int MAX_OUTPUTS = 4096;
  localparam int META_WORDS = 32;
  localparam logic [31:0] FILE_MAGIC = 32'h5347_4331;
  localparam logic [31:0] END_MARK = 32'h454E_4421;
  localparam int RING_FIRST_EDGE = 6;
  localparam int SYNC_EDGES = 6;

  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SEED = 8'h02;
  localparam logic [7:0] REG_SCALE_SAT = 8'h11;
  localparam logic [7:0] REG_BLOCKS = 8'h12;

  // counters run, two-peer rounds on two slots in turn, whose sum needs a shift of 15 against a limit of 14
  localparam int COUNTER_ROUNDS = 65537;
  localparam logic [5:0] COUNTER_SLOT = 6'd20;
  localparam logic [7:0] COUNTER_EXP = 8'd240;
  localparam logic [7:0] COUNTER_SCALE = 8'd254;
  localparam logic [31:0] COUNTER_SEED = 32'h600D_F00D;
  localparam logic [31:0] TEST_MODE_SEED = 32'h7E57_0DE5;

  // seed run, where a probe block after a burst of completions shows how far the generator ran from seed B
  localparam int BURST = 16;
  localparam int TRIALS = 16;
  localparam logic [5:0] BURST_SLOT = 6'd40;
  localparam logic [5:0] PROBE_SLOT = 6'd48;
  localparam logic [31:0] SEED_B = 32'hB0B0_5EED;
  localparam logic [31:0] SEED_OTHER = 32'h0DD0_0000;

  localparam real RING_PERIOD_NS = 5.016;
  localparam real RING_SLOW_NS = 5.319;
  localparam logic [31:0] GOLDEN = 32'h9E37_79B9;
  localparam logic [7:0] ROUND_EXP = 8'd100;

  // the internal core reset must cover three ring_clk periods at 188 MHz and the setup time, and the pin can lose a
  // cycle, so the minimum follows the core period: 17 cycles at 1.0 ns and 19 at 0.909 ns
  localparam real CORE_RESET_NS = 15.99;

  // ring reset lengths of the reset_write run, in ring_clk cycles
  localparam int RESET_WRITE_HELD [2] = '{4, 12};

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

  // the power-up runs draw the ring clock's phase and period, the pins' fall times and the ring reset's length
  real ring_period_ns = RING_PERIOD_NS;
  real ring_phase_ns = 2.11;
  bit power_up_run;
  bit drawn = 1'b0;
  real core_fall_ns;
  real ring_fall_ns;
  int ring_held_cycles;
  int start_seed = 1;

  function automatic void draw_power_up();
    string name;
    if (drawn) return;
    drawn = 1'b1;
    name = "pending";
    void'($value$plusargs("test=%s", name));
    power_up_run = name == "power_up" || name == "power_up_ring_held";
    if (!power_up_run) return;
    read_timing();
    void'($value$plusargs("start=%d", start_seed));
    random_state ^= 32'(start_seed) * 32'h9E37_79B9;
    repeat (3) void'(next_random());
    ring_phase_ns = 0.01 * pick(500);
    ring_period_ns = RING_PERIOD_NS + 0.001 * pick(int'((RING_SLOW_NS - RING_PERIOD_NS) * 1000.0) + 1);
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

  // the power-up runs start with both pins high
  logic rst_n;
  logic ring_rst_n;

  initial begin
    draw_power_up();
    rst_n = power_up_run;
    ring_rst_n = power_up_run;
  end
  logic test_mode = 1'b0;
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
    .test_mode(test_mode),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  string test_name = "pending";
  string case_dir;
  logic [31:0] meta [0:META_WORDS];
  logic [191:0] transfers [0:MAX_TRANSFERS];
  logic [159:0] outputs [0:MAX_OUTPUTS];

  int errors = 0;
  longint cycle = 0;
  longint last_progress = 0;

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - last_progress > 5000) begin
      fail("watchdog: no lane transfer or ring reply for 5000 cycles");
      finish_run();
    end
  end

  // case files, in the format of the lane vectors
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
    check_file("li.hex");
    check_file("lo.hex");
    for (int i = 0; i <= META_WORDS; i++) meta[i] = '0;
    $readmemh({case_dir, "meta.hex"}, meta);
    if (meta[0] !== FILE_MAGIC || meta[META_WORDS] !== END_MARK) begin
      fail("meta.hex is not a lane case file");
      finish_run();
    end
    if (meta[1] > MAX_TRANSFERS || meta[2] > MAX_OUTPUTS || meta[3] != 1) begin
      fail("case does not fit this bench: too large, or more than one segment");
      finish_run();
    end
    $readmemh({case_dir, "li.hex"}, transfers);
    $readmemh({case_dir, "lo.hex"}, outputs);
    if (transfers[meta[1]] !== {6{END_MARK}}) fail("li.hex does not end where meta.hex says");
    if (outputs[meta[2]] !== {5{END_MARK}}) fail("lo.hex does not end where meta.hex says");
    if (errors != 0) finish_run();
  endtask

  // li driver, holding each transfer until li_ready, inputs changed at the falling edge
  task automatic offer(input logic [191:0] record);
    bit taken;
    repeat (int'(record[167:160])) begin
      li_valid = 1'b0;
      @(negedge clk);
    end
    li_valid = 1'b1;
    li_kind = record[156:155];
    li_op = record[154];
    li_slot = record[153:148];
    li_scale = record[147:140];
    li_exp = record[139:132];
    li_first = record[131];
    li_last = record[130];
    li_beat = record[129:128];
    li_data = record[127:0];
    do begin
      @(posedge clk);
      taken = li_ready === 1'b1;
      if (taken) last_progress = cycle;
      @(negedge clk);
    end while (!taken);
    li_valid = 1'b0;
  endtask

  function automatic logic [191:0] data_record(input logic [5:0] slot, input bit first, input bit last);
    logic [191:0] record;
    record = '0;
    record[156:155] = 2'd1;
    record[153:148] = slot;
    record[147:140] = COUNTER_SCALE;
    record[139:132] = COUNTER_EXP;
    record[131] = first;
    record[130] = last;
    record[127:0] = {32{4'd7}};
    return record;
  endfunction

  function automatic logic [191:0] block_record(input logic [5:0] slot, input logic [7:0] scale, input bit first,
                                                input bit last, input logic [3:0] value);
    logic [191:0] record;
    record = '0;
    record[156:155] = 2'd1;
    record[153:148] = slot;
    record[147:140] = scale;
    record[139:132] = 8'd100;
    record[131] = first;
    record[130] = last;
    record[127:0] = {32{value}};
    return record;
  endfunction

  function automatic logic [191:0] open_record(input logic [5:0] slot);
    logic [191:0] record;
    record = '0;
    record[156:155] = 2'd3;
    record[153:148] = slot;
    return record;
  endfunction

  // lo checker, per slot in order for a case; the counters run checks kind, slot and scale, the seed run keeps probes
  int slot_queue [64][$];
  int outputs_received = 0;
  int outputs_expected = 0;
  bit output_checks = 1'b0;
  bit count_only = 1'b0;
  bit probe_only = 1'b0;
  logic [PAYLOAD_BITS-1:0] probe_data;
  int probes_seen = 0;

  // requantized blocks that the bench's model expects, per slot: scale and block
  logic [135:0] model_queue [64][$];
  string model_note [64][$];
  bit model_checks = 1'b0;
  bit core_reset_seen = 1'b0;

  always @(posedge clk) if (rst_n === 1'b0) core_reset_seen = 1'b1;

  always @(posedge clk) begin
    int index;
    logic [135:0] expected;
    string note;
    if (model_checks) begin
      if (core_reset_seen && rst_n === 1'b1 && lo_valid === 1'b1) begin
        outputs_received++;
        last_progress = cycle;
        if (model_queue[lo_slot].size() == 0)
          fail($sformatf("lo transfer of kind %0d for slot %0d that the model does not send", lo_kind, lo_slot));
        else begin
          expected = model_queue[lo_slot].pop_front();
          note = model_note[lo_slot].pop_front();
          if (lo_kind !== 2'd1 || lo_beat !== 2'd0 || {lo_scale, lo_data} !== expected)
            fail($sformatf("lo block of slot %0d (%s): kind %0d beat %0d scale %0d data %032h, expected scale %0d data %032h",
                           lo_slot, note, lo_kind, lo_beat, lo_scale, lo_data, expected[135:128], expected[127:0]));
        end
      end else if (core_reset_seen && rst_n === 1'b1 && lo_valid !== 1'b0) fail("lo_valid is unknown");
    end else if (output_checks && lo_valid === 1'b1) begin
      outputs_received++;
      last_progress = cycle;
      if (probe_only) begin
        if (lo_slot === PROBE_SLOT) begin
          probe_data = lo_data;
          probes_seen++;
        end
      end else if (count_only) begin
        if (lo_kind !== 2'd1 || lo_slot[5:1] !== COUNTER_SLOT[5:1] || lo_scale !== COUNTER_SCALE)
          fail($sformatf("lo transfer %0d: kind %0d slot %0d scale %0d, expected a block of slot %0d or %0d at scale %0d",
                         outputs_received, lo_kind, lo_slot, lo_scale, COUNTER_SLOT, COUNTER_SLOT + 1, COUNTER_SCALE));
      end else if (slot_queue[lo_slot].size() == 0)
        fail($sformatf("lo transfer of kind %0d for slot %0d that the model does not send", lo_kind, lo_slot));
      else begin
        index = slot_queue[lo_slot].pop_front();
        if ({lo_kind, lo_slot, lo_scale, lo_beat, lo_data} !== outputs[index][145:0])
          fail($sformatf("lo output %0d for slot %0d differs: got kind %0d scale %0d beat %0d data %032h, expected kind %0d scale %0d beat %0d data %032h",
                         index, lo_slot, lo_kind, lo_scale, lo_beat, lo_data, outputs[index][145:144],
                         outputs[index][137:130], outputs[index][129:128], outputs[index][127:0]));
      end
    end else if (output_checks && lo_valid !== 1'b0)
      fail("lo_valid is unknown");
  end

  task automatic wait_outputs();
    longint start;
    start = cycle;
    while (outputs_received < outputs_expected && cycle - start < 20000) @(posedge clk);
    repeat (40) @(posedge clk);
    if (outputs_received != outputs_expected)
      fail($sformatf("%0d lo transfers arrived, %0d expected", outputs_received, outputs_expected));
  endtask

  // ring: the lane's node is the only one
  logic [15:0] reply_header;
  logic [31:0] reply_data;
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

  bit ring_reset_seen = 1'b0;

  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_reset_seen = 1'b1;

  always @(posedge ring_clk) begin
    if (!ring_reset_seen || ring_rst_n !== 1'b1) monitor_word = 0;
    else begin
      case (monitor_word)
        0: begin
          if (ring_out[15] === 1'b1) begin
            receiving[47:32] = ring_out;
            monitor_word = 1;
          end else if (ring_out !== '0 && ring_release_edges > RING_FIRST_EDGE)
            fail($sformatf("ring word %04h outside a packet", ring_out));
        end
        1: begin
          receiving[15:0] = ring_out;
          monitor_word = 2;
        end
        default: begin
          receiving[31:16] = ring_out;
          returned.push_back(receiving);
          last_progress = cycle;
          monitor_word = 0;
        end
      endcase
    end
  end

  // one access, with flags answered, busy and error
  task automatic ring_check(input bit write, input logic [7:0] address, input logic [31:0] value,
                            input logic [2:0] flags, input string what);
    logic [47:0] reply;
    int waited;
    returned.delete();
    send_queue.push_back({1'b1, 3'd0, write, 3'b000, address, value});
    waited = 0;
    while (returned.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    if (returned.size() == 0) begin
      fail({what, ": ring packet did not return"});
      reply = '0;
    end else reply = returned.pop_front();
    reply_header = reply[47:32];
    reply_data = reply[31:0];
    if (reply_header !== {1'b1, 3'd0, write, flags, address})
      fail($sformatf("%s: ring reply header %04h, expected %04h", what, reply_header,
                     {1'b1, 3'd0, write, flags, address}));
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    ring_check(1'b0, address, 32'h0, 3'b100, what);
    if (reply_data !== expected) fail($sformatf("%s reads %08h, expected %08h", what, reply_data, expected));
  endtask

  task automatic ring_settle();
    int tries;
    tries = 0;
    do begin
      repeat (4) @(posedge ring_clk);
      ring_check(1'b0, REG_STATUS, 32'h0, 3'b100, "STATUS");
      tries++;
    end while (reply_data[1] !== 1'b0 && tries < 20);
    if (reply_data[1] !== 1'b0) fail("the lane's handshake stays busy");
  endtask

  task automatic power_on(input logic [31:0] seed);
    fork
      begin
        #(core_reset_cycles * clk_period_ns);
        rst_n = 1'b1;
        output_checks = 1'b1;
      end
      begin
        #(ring_reset_cycles * ring_period_ns);
        ring_rst_n = 1'b1;
      end
    join
    wait (ring_release_edges >= RING_FIRST_EDGE - 1);

    // the push of seed 0 after the ring reset comes first
    ring_settle();
    ring_check(1'b1, REG_SEED, seed, 3'b100, "SEED write");
    ring_settle();
    ring_expect(REG_SEED, seed, "SEED");
    last_progress = cycle;
  endtask

  // a case of one segment, checked in full, with its counters
  task automatic test_case();
    case_dir = {"tests/cases/lane_", test_name, "/"};
    load_case();
    power_on(meta[4]);
    for (int i = 0; i < int'(meta[2]); i++) slot_queue[outputs[i][143:138]].push_back(i);
    outputs_expected = int'(meta[2]);
    @(negedge clk);
    for (int i = 0; i < int'(meta[1]); i++) offer(transfers[i]);
    wait_outputs();
    repeat (100) @(posedge ring_clk);
    ring_expect(8'h10, meta[17], "ACC_SAT");
    ring_expect(REG_SCALE_SAT, meta[18], "SCALE_SAT");
    ring_expect(REG_BLOCKS, meta[19], "BLOCKS");
  endtask

  // both counters past their low halves
  task automatic test_counters();
    count_only = 1'b1;
    power_on(COUNTER_SEED);
    outputs_expected = COUNTER_ROUNDS;
    @(negedge clk);
    offer(open_record(COUNTER_SLOT));
    offer(open_record(COUNTER_SLOT + 6'd1));
    for (int round = 0; round < COUNTER_ROUNDS; round += 2) begin
      offer(data_record(COUNTER_SLOT, 1'b1, 1'b0));
      if (round + 1 < COUNTER_ROUNDS) offer(data_record(COUNTER_SLOT + 6'd1, 1'b1, 1'b0));
      offer(data_record(COUNTER_SLOT, 1'b0, 1'b1));
      if (round + 1 < COUNTER_ROUNDS) offer(data_record(COUNTER_SLOT + 6'd1, 1'b0, 1'b1));
    end
    wait_outputs();
    repeat (100) @(posedge ring_clk);
    ring_expect(REG_SCALE_SAT, 32'(COUNTER_ROUNDS), "SCALE_SAT");
    ring_expect(REG_BLOCKS, 32'(2 * COUNTER_ROUNDS), "BLOCKS");
  endtask

  // a SEED write during a burst of completions reloads the generator between two of them, never in one
  task automatic burst();
    for (int i = 0; i < BURST; i++) offer(block_record(BURST_SLOT + 6'(i % 4), 8'd100, 1'b1, 1'b1, 4'd5));
  endtask

  task automatic probe(output logic [PAYLOAD_BITS-1:0] data);
    int seen;
    seen = probes_seen;
    offer(open_record(PROBE_SLOT));
    offer(block_record(PROBE_SLOT, 8'd104, 1'b1, 1'b0, 4'd3));
    offer(block_record(PROBE_SLOT, 8'd100, 1'b0, 1'b1, 4'd7));
    while (probes_seen == seen) @(posedge clk);
    data = probe_data;
  endtask

  task automatic seed_write(input logic [31:0] seed);
    ring_check(1'b1, REG_SEED, seed, 3'b100, "SEED write");
    ring_settle();
  endtask

  task automatic test_seed();
    logic [PAYLOAD_BITS-1:0] reference [BURST + 1];
    logic [PAYLOAD_BITS-1:0] data;
    int found;
    probe_only = 1'b1;
    power_on(SEED_OTHER);
    for (int slot = 0; slot < 4; slot++) offer(open_record(BURST_SLOT + 6'(slot)));

    // references: seed B loaded while idle, then k completions
    for (int k = 0; k <= BURST; k++) begin
      seed_write(SEED_OTHER + 32'(k));
      seed_write(SEED_B);
      @(negedge clk);
      for (int i = 0; i < k; i++) offer(block_record(BURST_SLOT + 6'(i % 4), 8'd100, 1'b1, 1'b1, 4'd5));
      probe(reference[k]);
    end

    // trials: the write of B reaches the core at a different point of the burst each time
    for (int trial = 0; trial < TRIALS; trial++) begin
      seed_write(SEED_OTHER + 32'h100 + 32'(trial));
      @(negedge clk);
      fork
        burst();
        begin
          #((2.5 * trial + 0.1 * (trial % 7)) * clk_period_ns);
          ring_check(1'b1, REG_SEED, SEED_B, 3'b100, "SEED write during a burst");
        end
      join
      ring_settle();
      @(negedge clk);
      probe(data);
      found = -1;
      for (int k = BURST; k >= 0; k--) if (data === reference[k]) found = k;
      if (found < 0) fail($sformatf("trial %0d: the probe after a SEED write during a burst matches no run from seed B", trial));
      else $display("trial %0d: seed B taken %0d completions before the end of the burst", trial, found);
    end
  endtask

  // the lane's generator as the specification gives it
  logic [63:0] generator;

  function automatic logic [63:0] step(input logic [63:0] x);
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    return x;
  endfunction

  function automatic int clamp4(input int value);
    if (value < -8) return -8;
    if (value > 7) return 7;
    return value;
  endfunction

  task automatic requantize(input int sums [32], input logic [7:0] exponent, output logic [127:0] block,
                            output logic [7:0] scale);
    logic [63:0] words [4];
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
      generator = step(generator);
      words[o] = generator;
    end
    for (int i = 0; i < 32; i++) begin
      random_byte = words[i / 8][8 * (i % 8) +: 8];
      if (k == 0) q = clamp4(sums[i]);
      else begin
        fraction = 32'(sums[i]) & ((32'd1 << k) - 32'd1);
        top_bits = k >= 8 ? 8'(fraction >> (k - 8)) : 8'(fraction << (8 - k));
        q = clamp4((sums[i] >>> k) + ((int'(top_bits) + int'(random_byte) >= 256) ? 1 : 0));
      end
      block[4*i +: 4] = 4'(q);
    end
  endtask

  function automatic logic [191:0] peer_record(input logic [5:0] slot, input logic [7:0] scale, input bit first,
                                               input bit last, input logic [127:0] block);
    logic [191:0] record;
    record = '0;
    record[156:155] = 2'd1;
    record[153:148] = slot;
    record[147:140] = scale;
    record[139:132] = ROUND_EXP;
    record[131] = first;
    record[130] = last;
    record[127:0] = block;
    return record;
  endfunction

  // an open and two peers at shifts 12 and 8, whose fractions use the generator's bytes
  task automatic send_round(input logic [5:0] slot, input string note);
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] result;
    logic [7:0] scale;
    int sums [32];
    int value;
    for (int i = 0; i < 32; i++) begin
      value = i == 0 ? 7 : pick(15) - 7;
      first[4*i +: 4] = 4'(value);
      sums[i] = value * 4096;
      value = pick(15) - 8;
      if (value >= 0) value++;
      second[4*i +: 4] = 4'(value);
      sums[i] += value * 256;
    end
    requantize(sums, ROUND_EXP, result, scale);
    model_queue[slot].push_back({scale, result});
    model_note[slot].push_back(note);
    outputs_expected++;
    offer(open_record(slot));
    offer(peer_record(slot, ROUND_EXP + 8'd12, 1'b1, 1'b0, first));
    offer(peer_record(slot, ROUND_EXP + 8'd8, 1'b0, 1'b1, second));
  endtask

  // one access with whatever flags it is answered
  task automatic ring_send(input bit write, input logic [7:0] address, input logic [31:0] value, input string what);
    int waited;
    returned.delete();
    send_queue.push_back({1'b1, 3'd0, write, 3'b000, address, value});
    waited = 0;
    while (returned.size() == 0 && waited < 60) begin
      @(posedge ring_clk);
      waited++;
    end
    if (returned.size() == 0) begin
      fail({what, ": ring packet did not return"});
      finish_run();
    end
    reply_header = returned[0][47:32];
    reply_data = returned[0][31:0];
    if ((reply_header & 16'hFCFF) !== {1'b1, 3'd0, write, 1'b1, 2'b00, address})
      fail($sformatf("%s: ring reply header %04h", what, reply_header));
  endtask

  // STATUS until the core is out of reset and the handshake idle, without error
  task automatic ring_settle_reset();
    int tries;
    tries = 0;
    do begin
      repeat (2) @(posedge ring_clk);
      ring_send(1'b0, REG_STATUS, 32'h0, "STATUS");
      tries++;
    end while ((reply_header[9:8] !== 2'b00 || reply_data[1:0] !== 2'b00) && tries < 40);
    if (reply_header[9:8] !== 2'b00 || reply_data[1:0] !== 2'b00)
      fail($sformatf("the lane does not settle after a core reset: STATUS reply %04h %08h", reply_header, reply_data));
  endtask

  // a SEED write whose header passes the lane's node in every ring cycle from the start of a core reset to 40
  // cycles after it; a taken write is in force for every later block, a refused one leaves the old seed
  int outcome_count [3];

  task automatic seed_sweep(input real ring_ns);
    logic [31:0] old_seed;
    logic [31:0] new_seed;
    logic [31:0] in_force;
    logic [1:0] flags;
    string outcome;
    int lead;
    ring_period_ns = ring_ns;
    repeat (4) @(posedge ring_clk);
    for (int offset = -4; offset <= 44; offset++) begin
      old_seed = 32'h5EED_0000 ^ 32'(offset * 16) ^ 32'(int'(ring_ns * 1000.0) << 12);
      new_seed = ~old_seed;
      ring_check(1'b1, REG_SEED, old_seed, 3'b100, "SEED write ahead of the core reset");
      ring_settle();

      // the header passes the node one edge after the driver puts it on ring_in
      @(posedge ring_clk);
      lead = offset < 0 ? -offset : 0;
      returned.delete();
      fork
        begin
          repeat (lead) @(posedge ring_clk);
          #(0.2 + 0.13 * (offset & 7));
          rst_n = 1'b0;
          #(core_reset_cycles * clk_period_ns);
          rst_n = 1'b1;
        end
        begin
          repeat (offset > 0 ? offset - 1 : 0) @(posedge ring_clk);
          send_queue.push_back({1'b1, 3'd0, 1'b1, 3'b000, REG_SEED, new_seed});
        end
      join
      for (int waited = 0; waited < 100 && returned.size() == 0; waited++) @(posedge ring_clk);
      if (returned.size() == 0) begin
        fail("the SEED write in the sweep did not return");
        finish_run();
      end
      flags = returned[0][41:40];
      case (flags)
        2'b00: begin
          in_force = new_seed;
          outcome = "taken";
          outcome_count[0]++;
        end
        2'b10: begin
          in_force = old_seed;
          outcome = "busy";
          outcome_count[1]++;
        end
        2'b01: begin
          in_force = old_seed;
          outcome = "error";
          outcome_count[2]++;
        end
        default: begin
          in_force = old_seed;
          outcome = "busy and error";
          fail("SEED write answered with both busy and error");
        end
      endcase
      $display("ring %0.3f ns: SEED write at edge %0d of the core reset: %s", ring_ns, offset, outcome);
      ring_settle_reset();
      ring_expect(REG_SEED, in_force, $sformatf("SEED after a write at edge %0d", offset));
      generator = {GOLDEN, in_force};
      @(negedge clk);
      for (int round = 0; round < 2; round++)
        send_round(6'((2 * (offset + 4) + round) % 64), $sformatf("ring %0.3f ns, write at edge %0d answered %s, seed %08h",
                                                               ring_ns, offset, outcome, in_force));
      wait_outputs();
    end
  endtask

  task automatic test_seed_reset();
    model_checks = 1'b1;
    power_on(32'h1234_5678);
    seed_sweep(RING_PERIOD_NS);
    seed_sweep(RING_SLOW_NS);
    $display("seed_reset: %0d writes taken, %0d refused as busy, %0d in error", outcome_count[0], outcome_count[1],
             outcome_count[2]);
    if (outcome_count[0] == 0 || outcome_count[2] == 0) fail("the sweep did not meet both a taken and an error write");
  endtask

  // both resets together from the power-up state, no SEED written, rounds from the first cycle that li_ready
  // is high, every one from seed 0
  task automatic test_power_up();
    draw_power_up();
    $display("power_up: start %0d, ring_clk %0.3f ns from %0.2f ns, rst_n falls at %0.3f ns for %0d cycles, ring_rst_n at %0.3f ns for %0d cycles",
             start_seed, ring_period_ns, ring_phase_ns, core_fall_ns, core_reset_cycles, ring_fall_ns,
             ring_held_cycles);
    model_checks = 1'b1;
    generator = {GOLDEN, 32'h0};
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
    #(core_fall_ns + core_reset_cycles * clk_period_ns);
    @(negedge clk);
    for (int slot = 0; slot < 12; slot++) send_round(6'(slot), "after both resets, seed 0");
    wait_outputs();
    wait (ring_rst_n === 1'b1);
    wait (ring_release_edges >= RING_FIRST_EDGE);
    ring_settle();
    ring_expect(REG_SEED, 32'h0, "SEED after both resets");
  endtask

  // both resets together while a SEED write is on its way to the core: the pins fall in each of the first ring
  // cycles after the write's packet, so that the request is raised before the ring's reset has acted and is still
  // raised when the core's reset ends. the ring reset clears SEED and no request from before it is taken, so every
  // block after the resets rounds from seed 0, with ring_rst_n at its minimum and held longer.
  task automatic test_reset_write();
    logic [31:0] written;
    int held;
    int round_slot;
    model_checks = 1'b1;
    power_on(32'h1234_5678);
    round_slot = 0;
    foreach (RESET_WRITE_HELD[pass]) begin
      held = RESET_WRITE_HELD[pass];
      for (int lead = 0; lead < 4; lead++) begin
        for (int step = 0; step < 5; step++) begin
          written = 32'hABA8_DF67 ^ 32'(16 * pass + 4 * lead + step);
          ring_settle();
          returned.delete();
          @(negedge ring_clk);
          send_queue.push_back({1'b1, 3'd0, 1'b1, 3'b000, REG_SEED, written});
          repeat (3 + lead) @(posedge ring_clk);
          #(0.3 + 0.95 * step);
          fork
            begin
              rst_n = 1'b0;
              #(core_reset_cycles * clk_period_ns);
              rst_n = 1'b1;
            end
            begin
              #(0.4 * clk_period_ns);
              ring_rst_n = 1'b0;
              #(held * ring_period_ns);
              ring_rst_n = 1'b1;
            end
          join_none
          #(core_reset_cycles * clk_period_ns);
          @(negedge clk);
          generator = {GOLDEN, 32'h0};
          for (int round = 0; round < 2; round++) begin
            send_round(6'(round_slot), $sformatf("both resets %0d ring cycles long, pins %0d cycles and %0.2f ns after a SEED write of %08h, seed 0",
                                                  held, lead, 0.3 + 0.95 * step, written));
            round_slot = (round_slot + 1) % 64;
          end
          wait_outputs();
          wait (ring_rst_n === 1'b1);
          wait (ring_release_edges >= RING_FIRST_EDGE);
          ring_settle();
          ring_expect(REG_SEED, 32'h0, "SEED after both resets cut a SEED write");
        end
      end
    end
    $display("reset_write: %0d rounds after both resets, all from seed 0", outputs_expected);
  endtask

  // resets through the test-mode bypass, with test_mode held until the synchronized resets have ended
  task automatic test_test_mode();
    power_on(TEST_MODE_SEED);

    // ring reset: SEED is cleared
    @(negedge ring_clk);
    test_mode = 1'b1;
    ring_rst_n = 1'b0;
    repeat (ring_reset_cycles) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    test_mode = 1'b0;
    ring_expect(REG_SEED, 32'h0, "SEED after a ring reset in test mode");
    ring_settle();

    // core reset: li_ready falls at the next edge and the ring sees the core in reset
    @(negedge clk);
    test_mode = 1'b1;
    li_valid = 1'b1;
    li_kind = 2'd3;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #(0.1 * clk_period_ns);
    if (li_ready !== 1'b0 || lo_valid !== 1'b0) fail("li_ready or lo_valid is not low in a core reset in test mode");
    repeat (4) @(posedge ring_clk);
    ring_check(1'b0, REG_STATUS, 32'h0, 3'b101, "STATUS during a core reset in test mode");
    if (reply_data !== 32'h1) fail($sformatf("STATUS reads %08h during a core reset in test mode", reply_data));
    @(negedge clk);
    li_valid = 1'b0;
    rst_n = 1'b1;
    repeat (SYNC_EDGES) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    ring_settle();
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    read_timing();
    $display("core period %0.3f ns, resets of %0d clk and %0d ring_clk cycles", clk_period_ns, core_reset_cycles,
             ring_reset_cycles);
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "pending": test_case();
      "counters": test_counters();
      "seed": test_seed();
      "test_mode": test_test_mode();
      "seed_reset": test_seed_reset();
      "power_up": test_power_up();
      "power_up_ring_held": test_power_up();
      "reset_write": test_reset_write();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
