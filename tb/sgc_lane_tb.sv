`timescale 1ns/1ps

module sgc_lane_tb;

  localparam int PAYLOAD_BITS = 128;
  localparam int RING_BITS = 16;
  localparam int CHAINS = 5;
  localparam int MAX_TRANSFERS = 4096;
  localparam int MAX_OUTPUTS = 4096;
  localparam int META_WORDS = 32;
  localparam logic [31:0] FILE_MAGIC = 32'h5347_4331;
  localparam logic [31:0] END_MARK = 32'h454E_4421;
  localparam int CORE_RESET_CYCLES = 17;
  localparam int RING_RESET_CYCLES = 4;
  localparam int RING_FIRST_EDGE = 6;
  localparam int LATENCY_LIMIT = 12;
  localparam int PEER_INTERVAL = 4;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SEED = 8'h02;
  localparam logic [7:0] REG_COUNTERS = 8'h10;
  localparam logic [7:0] UNMAPPED [4] = '{8'h03, 8'h04, 8'h13, 8'hFF};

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
    #(2.11);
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
    .scan_in({CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  string test_name = "latency";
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle - last_progress > 5000) begin
      fail("watchdog: no lane transfer for 5000 cycles");
      finish_run();
    end
  end

  // files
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
    if (meta[1] > MAX_TRANSFERS || meta[2] > MAX_OUTPUTS || meta[3] > 4) begin
      fail("case is larger than the bench's memories");
      finish_run();
    end
    $readmemh({case_dir, "li.hex"}, transfers);
    $readmemh({case_dir, "lo.hex"}, outputs);
    if (transfers[meta[1]] !== {6{END_MARK}}) fail("li.hex does not end where meta.hex says");
    if (outputs[meta[2]] !== {5{END_MARK}}) fail("lo.hex does not end where meta.hex says");
    if (errors != 0) finish_run();
  endtask

  function automatic int segment_end(input int segment);
    return int'(meta[16 + 4 * segment]);
  endfunction

  // li driver, holding each transfer until li_ready
  int accepted = 0;
  bit driver_stop = 1'b0;
  longint completion_cycles [64][$];
  int stall_cycles = 0;
  int stall_pairs = 0;
  longint previous_accept = -1;

  // inputs change at the falling edge, away from the edge that samples them
  task automatic offer(input int index);
    logic [191:0] record;
    bit taken;
    record = transfers[index];
    repeat (int'(record[167:160])) begin
      li_valid = 1'b0;
      li_data = {4{32'hA5A5_5A5A}};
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
      if (taken) begin
        accepted++;
        last_progress = cycle;
        if (record[156:155] == 2'd1 && record[130]) completion_cycles[record[153:148]].push_back(cycle);
        if (previous_accept >= 0 && cycle - previous_accept < PEER_INTERVAL)
          fail($sformatf("transfer %0d accepted %0d cycles after the one before", index, cycle - previous_accept));
        if (record[168] && previous_accept >= 0) begin
          stall_pairs++;
          if (cycle - previous_accept > PEER_INTERVAL) stall_cycles += int'(cycle - previous_accept) - PEER_INTERVAL;
        end

        // a transfer with no cause to wait is accepted as soon as the one before has its four cycles
        if (record[169] && record[167:160] == 0 && previous_accept >= 0 && cycle - previous_accept != PEER_INTERVAL)
          fail($sformatf("transfer %0d (kind %0d, first %0d, last %0d) held %0d cycles without cause", index,
                         record[156:155], record[131], record[130], cycle - previous_accept - PEER_INTERVAL));
        previous_accept = cycle;
      end
      @(negedge clk);
    end while (!taken && !driver_stop);
  endtask

  task automatic drive(input int first, input int last);
    previous_accept = -1;
    @(negedge clk);
    for (int i = first; i < last && !driver_stop; i++) offer(i);
    li_valid = 1'b0;
  endtask

  // lo checker, per local slot in order
  int slot_queue [64][$];
  int outputs_received = 0;
  int outputs_expected = 0;
  int worst_latency = 0;

  task automatic expect_outputs(input int segment);
    for (int s = 0; s < 64; s++) begin
      slot_queue[s].delete();
      completion_cycles[s].delete();
    end
    outputs_expected = 0;
    outputs_received = 0;
    for (int i = 0; i < int'(meta[2]); i++)
      if (int'(outputs[i][159:152]) == segment) begin
        slot_queue[outputs[i][143:138]].push_back(i);
        outputs_expected++;
      end
  endtask

  bit output_checks = 1'b0;

  always @(posedge clk) begin
    int slot;
    int index;
    longint latency;
    if (output_checks && lo_valid === 1'b1) begin
      slot = int'(lo_slot);
      outputs_received++;
      last_progress = cycle;
      if (slot_queue[slot].size() == 0)
        fail($sformatf("lo transfer of kind %0d for slot %0d that the model does not send", lo_kind, slot));
      else begin
        index = slot_queue[slot].pop_front();
        if ({lo_kind, lo_slot, lo_scale, lo_beat, lo_data} !== outputs[index][145:0])
          fail($sformatf("lo output %0d for slot %0d differs: got kind %0d scale %0d beat %0d data %032h, expected kind %0d scale %0d beat %0d data %032h",
                         index, slot, lo_kind, lo_scale, lo_beat, lo_data, outputs[index][145:144],
                         outputs[index][137:130], outputs[index][129:128], outputs[index][127:0]));
      end
      if (lo_kind === 2'd1) begin
        if (completion_cycles[slot].size() == 0) fail($sformatf("requantized block of slot %0d without a completing block", slot));
        else begin
          latency = cycle - completion_cycles[slot].pop_front();
          if (latency > worst_latency) worst_latency = int'(latency);
          if (latency > LATENCY_LIMIT)
            fail($sformatf("requantized block of slot %0d left %0d cycles after acceptance", slot, latency));
        end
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
      fail($sformatf("%0d lo transfers arrived, the model sends %0d", outputs_received, outputs_expected));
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

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1) monitor_word = 0;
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
          monitor_word = 0;
        end
      endcase
    end
  end

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                             output bit lost);
    ring_packet({1'b1, 3'd0, write, 3'b000, address}, value, lost);
  endtask

  task automatic ring_packet(input logic [15:0] header, input logic [31:0] value, output bit lost);
    logic [47:0] reply;
    int waited;
    returned.delete();
    send_queue.push_back({header, value});
    waited = 0;
    while (returned.size() == 0 && waited < 40) begin
      @(posedge ring_clk);
      waited++;
    end
    lost = returned.size() == 0;
    reply = lost ? '0 : returned.pop_front();
    reply_header = reply[47:32];
    reply_data = reply[31:0];
  endtask

  task automatic ring_check(input bit write, input logic [7:0] address, input logic [31:0] value,
                            input logic [2:0] flags, input string what);
    bit lost;
    logic [15:0] expected;
    ring_access(write, address, value, lost);
    expected = {1'b1, 3'd0, write, flags, address};
    if (lost) fail({what, ": ring packet did not return"});
    else if (reply_header !== expected)
      fail($sformatf("%s: ring reply header %04h, expected %04h", what, reply_header, expected));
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

  task automatic check_counters(input int segment);
    repeat (100) @(posedge ring_clk);
    ring_expect(REG_COUNTERS, meta[17 + 4 * segment], "ACC_SAT");
    ring_expect(REG_COUNTERS + 8'd1, meta[18 + 4 * segment], "SCALE_SAT");
    ring_expect(REG_COUNTERS + 8'd2, meta[19 + 4 * segment], "BLOCKS");
  endtask

  // both resets at their minimum length, the core's the shorter
  task automatic power_on();
    #(CORE_RESET_CYCLES * clk_period_ns);
    rst_n = 1'b1;
    output_checks = 1'b1;
    #(RING_RESET_CYCLES * RING_PERIOD_NS - CORE_RESET_CYCLES * clk_period_ns);
    ring_rst_n = 1'b1;
    wait (ring_release_edges >= RING_FIRST_EDGE - 1);
    ring_expect(REG_ID, 32'h5347_0308, "ID");
    ring_check(1'b1, REG_SEED, meta[4], 3'b100, "SEED write");
    ring_settle();
    ring_expect(REG_SEED, meta[4], "SEED");
    last_progress = cycle;
  endtask

  // the li driver runs in its own process
  bit drive_busy = 1'b0;
  int drive_first = 0;
  int drive_last = 0;

  always begin
    wait (drive_busy);
    drive(drive_first, drive_last);
    drive_busy = 1'b0;
  end

  task automatic start_drive(input int first, input int last);
    drive_first = first;
    drive_last = last;
    drive_busy = 1'b1;
  endtask

  task automatic run_segment(input int segment, input int first);
    expect_outputs(segment);
    start_drive(first, segment_end(segment));
    wait (!drive_busy);
    wait_outputs();
    check_counters(segment);
  endtask

  // rst_n in the middle of the transfers, then the rest from a cleared lane
  task automatic test_reset();
    int reset_index;
    reset_index = int'(meta[8]);
    expect_outputs(0);
    start_drive(0, segment_end(0));
    wait (accepted >= reset_index);
    #(0.4 * clk_period_ns);
    driver_stop = 1'b1;
    rst_n = 1'b0;
    wait (!drive_busy);
    li_valid = 1'b1;
    repeat (6) @(posedge clk);
    if (li_ready !== 1'b0) fail("li_ready is not low during a core reset");

    // the ring sees the core reset through a synchronizer
    repeat (4) @(posedge ring_clk);
    ring_check(1'b0, REG_STATUS, 32'h0, 3'b101, "STATUS during a core reset");
    if (reply_data[0] !== 1'b1) fail("STATUS does not show the core reset");
    ring_check(1'b1, REG_SEED, 32'h1234_5678, 3'b101, "SEED write during a core reset");
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    if (li_ready !== 1'b0) fail("li_ready is not low during a core reset");
    @(negedge clk);
    li_valid = 1'b0;
    driver_stop = 1'b0;
    rst_n = 1'b1;
    last_progress = cycle;
    $display("core reset after %0d transfers, %0d lo transfers before it", accepted, outputs_received);
    ring_settle();
    ring_expect(REG_SEED, meta[4], "SEED after a core reset");
    run_segment(1, segment_end(0));
  endtask

  // ring registers, pass-through packets, a busy write and a ring reset between two segments
  task automatic test_ring();
    bit lost;
    logic [15:0] header;
    run_segment(0, 0);

    ring_expect(REG_ID, 32'h5347_0308, "ID");
    ring_expect(REG_STATUS, 32'h0, "STATUS");
    ring_check(1'b1, REG_ID, 32'h0, 3'b101, "ID write");
    ring_check(1'b1, REG_STATUS, 32'h0, 3'b101, "STATUS write");
    ring_check(1'b1, REG_COUNTERS + 8'd2, 32'h0, 3'b101, "BLOCKS write");
    foreach (UNMAPPED[i]) begin
      ring_check(1'b0, UNMAPPED[i], 32'hFFFF_FFFF, 3'b101, $sformatf("read of unmapped %02h", UNMAPPED[i]));
      if (reply_data !== 32'h0) fail($sformatf("read of unmapped %02h returns %08h", UNMAPPED[i], reply_data));
      ring_check(1'b1, UNMAPPED[i], 32'h1234_5678, 3'b101, $sformatf("write of unmapped %02h", UNMAPPED[i]));
    end

    // packets for other nodes, and answered ones, pass with their data
    for (int hop = 1; hop < 8; hop++) begin
      header = {1'b1, 3'(hop), hop[0], 3'b000, 8'(hop)};
      ring_packet(header, 32'hC3C3_0000 + 32'(hop), lost);
      if (lost || reply_header !== {1'b1, 3'(hop - 1), hop[0], 3'b000, 8'(hop)} || reply_data !== 32'hC3C3_0000 + 32'(hop))
        fail($sformatf("packet with hop %0d returns %04h %08h", hop, reply_header, reply_data));
      header = {1'b1, 3'(hop), hop[1], 1'b1, hop[2], hop[0], REG_SEED};
      ring_packet(header, 32'h3C3C_0000 + 32'(hop), lost);
      if (lost || reply_header !== header || reply_data !== 32'h3C3C_0000 + 32'(hop))
        fail($sformatf("answered packet %04h returns %04h %08h", header, reply_header, reply_data));
    end

    // the second of two back-to-back writes finds the handshake busy
    returned.delete();
    send_queue.push_back({1'b1, 3'd0, 1'b1, 3'b000, REG_SEED, meta[8]});
    send_queue.push_back({1'b1, 3'd0, 1'b1, 3'b000, REG_SEED, meta[9]});
    repeat (12) @(posedge ring_clk);
    if (returned.size() != 2) fail("back-to-back SEED writes did not both return");
    else begin
      if (returned[0][47:32] !== {1'b1, 3'd0, 1'b1, 3'b100, REG_SEED}) fail("first SEED write is not taken");
      if (returned[1][47:32] !== {1'b1, 3'd0, 1'b1, 3'b110, REG_SEED}) fail("second SEED write is not refused as busy");
    end
    ring_settle();
    ring_expect(REG_SEED, meta[8], "SEED after a busy write");

    // ring reset alone at its minimum length, then the first access the node takes
    ring_rst_n = 1'b0;
    #(RING_RESET_CYCLES * RING_PERIOD_NS);
    ring_rst_n = 1'b1;
    ring_expect(REG_SEED, 32'h0, "SEED after a ring reset");
    ring_settle();
    check_counters(0);
    run_segment(1, segment_end(0));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    case_dir = {"tests/cases/lane_", test_name, "/"};
    load_case();
    power_on();
    case (test_name)
      "workload", "latency", "rounds", "wbuf", "extremes", "holds", "exponents", "entries": run_segment(0, 0);
      "reset": test_reset();
      "ring": test_ring();
      default: fail({"unknown test ", test_name});
    endcase
    $display("FIGURE requant_latency_cycles %0d", worst_latency);
    $display("FIGURE same_slot_stall_cycles %0d", stall_cycles);
    $display("%0d back-to-back peers measured for stalls", stall_pairs);
    finish_run();
  end

endmodule
