`timescale 1ns/1ps

module scan_shift_tb;

  // shift mode runs both clocks at 100 MHz
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real RING_OFFSET_NS = 2.5;

  // bits compared at each chain output once the chain is full
  localparam int PATTERN_BITS = 96;
  localparam int MAX_LENGTH = 1 << 16;

`ifdef SCAN_SHIFT_LANE
  localparam string LEVEL = "sgc_lane";
  localparam int CHAINS = 5;
`elsif SCAN_SHIFT_CODEC
  localparam string LEVEL = "sgc_codec";
  localparam int CHAINS = 5;
`else
  localparam string LEVEL = "sgc_top";
  localparam int CHAINS = 28;
`endif

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // scan shift with the reset synchronizers under pin control and both resets released
`ifdef SCAN_SHIFT_LANE
  sgc_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .li_valid   (1'b0),
    .li_ready   (),
    .li_kind    (2'b0),
    .li_op      (1'b0),
    .li_slot    (6'b0),
    .li_scale   (8'b0),
    .li_exp     (8'b0),
    .li_first   (1'b0),
    .li_last    (1'b0),
    .li_beat    (2'b0),
    .li_data    (128'b0),
    .lo_valid   (),
    .lo_kind    (),
    .lo_slot    (),
    .lo_scale   (),
    .lo_beat    (),
    .lo_data    (),
    .ring_in    (16'b0),
    .ring_out   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`elsif SCAN_SHIFT_CODEC
  sgc_codec dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .in_data    (256'b0),
    .in_valid   (1'b0),
    .in_ready   (),
    .out_data   (),
    .out_valid  (),
    .out_ready  (1'b1),
    .dec_valid  (),
    .dec_ready  (1'b1),
    .dec_kind   (),
    .dec_op     (),
    .dec_slot   (),
    .dec_scale  (),
    .dec_count  (),
    .dec_beat   (),
    .dec_data   (),
    .enc_valid  (1'b0),
    .enc_kind   (2'b0),
    .enc_slot   (8'b0),
    .enc_scale  (8'b0),
    .enc_beat   (2'b0),
    .enc_data   (128'b0),
    .enc_credit (),
    .ring_in    (16'b0),
    .ring_out   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  sgc_top dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .ring_clk   (ring_clk),
    .ring_rst_n (1'b1),
    .in_data    (256'b0),
    .in_valid   (1'b0),
    .in_ready   (),
    .out_data   (),
    .out_valid  (),
    .out_ready  (1'b1),
    .ring_in    (16'b0),
    .ring_out   (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // the last chain of every partition and the third of the top run on ring_clk
  function automatic bit on_ring_clock(int chain);
    if (CHAINS == 5) begin
      return chain == 4;
    end
    return chain == 2 || (chain >= 3 && (chain - 3) % 5 == 4);
  endfunction

  int length [CHAINS];
  bit inverted [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit pattern [CHAINS][];
  int edges [2];
  int total_edges;

  initial begin
    string table_file;
    int handle;
    int index;
    int flops;
    int parity;
    int longest;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: no +chains=FILE");
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot open %s", table_file);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(handle, "%d %d %d", index, flops, parity) != 3 || index != chain) begin
        $fatal(1, "scan_shift: %s has no row for chain %0d", table_file, chain);
      end
      if (flops < 1 || flops > MAX_LENGTH || parity > 1) begin
        $fatal(1, "scan_shift: chain %0d has length %0d and polarity %0d", chain, flops, parity);
      end
      length[chain] = flops;
      inverted[chain] = parity[0];
      longest = flops > longest ? flops : longest;
    end
    $fclose(handle);

    // a distinct pseudo-random pattern per chain, so that a swap of two chains shows as well
    total_edges = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      pattern[chain] = new[total_edges];
      for (int bit_index = 0; bit_index < total_edges; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
      scan_in[chain] = pattern[chain][0];
    end
  end

  // each domain is driven and sampled at its own falling edge, halfway between its rising edges
  task automatic shift_domain(bit ring);
    int edge_count = edges[ring];
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring_clock(chain) != ring) begin
        continue;
      end
      if (edge_count >= length[chain] && edge_count < length[chain] + PATTERN_BITS) begin
        automatic logic expected = pattern[chain][edge_count - length[chain]] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= 3) begin
            $error("scan_shift: %s chain %0d after %0d shifts: scan_out %b, expected %b", LEVEL, chain, edge_count,
              scan_out[chain], expected);
          end
        end
      end
      scan_in[chain] = edge_count < total_edges ? pattern[chain][edge_count] : 1'b0;
    end
  endtask

  always @(negedge clk) begin
    if (total_edges > 0) begin
      shift_domain(1'b0);
    end
  end

  always @(negedge ring_clk) begin
    if (total_edges > 0) begin
      shift_domain(1'b1);
    end
  end

  always @(posedge clk) edges[0]++;
  always @(posedge ring_clk) edges[1]++;

  initial begin
    int failed;
    wait (total_edges > 0);
    wait (edges[0] > total_edges && edges[1] > total_edges);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) begin
        failed++;
        $display("scan_shift: %s chain %0d (%0d flops, %s) failed, %0d of %0d bits wrong", LEVEL, chain,
          length[chain], on_ring_clock(chain) ? "ring_clk" : "clk", mismatches[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan_shift: %s failed, %0d of %0d chains do not deliver their pattern", LEVEL, failed, CHAINS);
    end
    $display("scan_shift: %s pass, %0d chains, %0d bits through each after it filled", LEVEL, CHAINS, PATTERN_BITS);
    $finish;
  end

endmodule
