module sgc_lane_residual
  import sgc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic [5:0]              held_slot,
  input  logic                    completion_start,
  output logic                    slot_pending,
  output logic                    slot_buffered,
  output logic                    residual_hold,
  output logic                    completions_idle,
  output logic [3:0]              held_exponent,

  input  logic [5:0]              issue_slot,
  input  logic [1:0]              issue_word,
  input  logic                    residual_read,
  input  logic                    residual_bypass,
  input  logic                    residual_write,
  input  logic [7:0]              residual_address,
  input  logic [PAYLOAD_BITS-1:0] residual_wdata,
  input  logic                    exponent_write,
  input  logic [3:0]              exponent_value,
  output logic                    bypass_hit,
  output logic [PAYLOAD_BITS-1:0] bypass_data,

  input  logic                    fill_valid,
  input  logic [1:0]              fill_word,
  input  logic [PAYLOAD_BITS-1:0] fill_data,
  input  logic [5:0]              fill_slot,
  input  logic [3:0]              fill_exponent,

  output logic                    ram_ce,
  output logic                    ram_we,
  output logic [7:0]              ram_addr,
  output logic [PAYLOAD_BITS-1:0] ram_wdata
);

  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]      entry_valid;
  logic [ENTRIES-1:0]      entry_live;
  logic [5:0]              entry_slot [ENTRIES];
  logic [PAYLOAD_BITS-1:0] entry_data [ENTRIES][WORDS];
  logic [1:0]              head;
  logic [1:0]              tail;
  logic [1:0]              drain_word;
  logic [2:0]              inflight;
  logic [2:0]              reserved;
  logic [LOCAL_SLOTS-1:0]  pending;
  logic [3:0]              exponent [LOCAL_SLOTS];
  logic [ENTRIES-1:0]      match;
  logic [ENTRIES-1:0]      buffered;
  logic                    allocate;
  logic                    push;
  logic                    port_taken;
  logic                    word_ready;
  logic                    drain;
  logic [PAYLOAD_BITS-1:0] selected;
  logic                    bypass_clk;

  assign allocate = fill_valid && (fill_word == 2'd0);
  assign push = fill_valid && (fill_word == 2'd3);

  // same-slot checks on every entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    assign match[e] = entry_valid[e] && entry_live[e] && (entry_slot[e] == issue_slot);
    assign buffered[e] = entry_valid[e] && (entry_slot[e] == held_slot);
  end

  assign slot_pending = pending[held_slot];
  assign slot_buffered = |buffered;
  // the requantizer's ten cycles ahead of the buffer absorb one more completion
  assign residual_hold = reserved > 3'(ENTRIES);
  assign completions_idle = (inflight == 3'd0);
  assign held_exponent = exponent[held_slot];

  // one read mux serves the bypass and the drain, which never share a cycle
  always_comb begin
    selected = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (residual_bypass ? (match[e] && (issue_word == 2'(w))) : ((head == 2'(e)) && (drain_word == 2'(w)))) begin
          selected = selected | entry_data[e][w];
        end
      end
    end
  end

  // issue requests first, buffered writes in the free cycles
  // a word is written as soon as it is in the buffer, even while its block is still arriving
  assign port_taken = residual_read || residual_write;
  assign word_ready = entry_valid[head] && !(fill_valid && (head == tail) && (drain_word >= fill_word));
  assign drain = !port_taken && word_ready;
  assign ram_ce = port_taken || drain;
  assign ram_we = residual_write || drain;
  assign ram_addr = port_taken ? residual_address : {entry_slot[head], drain_word};
  assign ram_wdata = residual_write ? residual_wdata : selected;

  // bypass for a first peer of a slot still in the buffer
  sgc_clock_gate u_bypass_gate (
    .clk     (clk),
    .enable  (residual_bypass),
    .scan_en (scan_en),
    .gclk    (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_hit <= |match;
    bypass_data <= selected;
  end

  // entry words from the requantizer
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic                    word_clk;
      logic [PAYLOAD_BITS-1:0] stored;

      sgc_clock_gate u_word_gate (
        .clk     (clk),
        .enable  (fill_valid && (tail == e) && (fill_word == w)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= fill_data;
      end

      assign entry_data[e][w] = stored;
    end
  end

  // buffer order
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      head <= 2'd0;
      tail <= 2'd0;
      drain_word <= 2'd0;
      inflight <= 3'd0;
      reserved <= 3'd0;
    end else begin
      if (drain) begin
        drain_word <= drain_word + 2'd1;
        if (drain_word == 2'd3) begin
          entry_valid[head] <= 1'b0;
          head <= head + 2'd1;
        end
      end
      if (allocate) begin
        entry_valid[tail] <= 1'b1;
      end
      if (push) begin
        tail <= tail + 2'd1;
      end
      inflight <= inflight + {2'd0, completion_start} - {2'd0, allocate};
      reserved <= reserved + {2'd0, completion_start} - {2'd0, drain && (drain_word == 2'd3)};
    end
  end

  // entries drain oldest first, so the macros end with the newest residual of a slot.
  // an older entry of that slot stays until written but no longer feeds the bypass.
  always_ff @(posedge clk) begin
    if (allocate) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && (entry_slot[e] == fill_slot)) begin
          entry_live[e] <= 1'b0;
        end
      end
      entry_live[tail] <= 1'b1;
      entry_slot[tail] <= fill_slot;
    end
  end

  // completions between acceptance and their last buffered word
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < LOCAL_SLOTS; s++) begin
        if (completion_start && (issue_slot == 6'(s))) begin
          pending[s] <= 1'b1;
        end else if (push && (fill_slot == 6'(s))) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  // residual exponent per slot
  always_ff @(posedge clk) begin
    for (int s = 0; s < LOCAL_SLOTS; s++) begin
      if (push && (fill_slot == 6'(s))) begin
        exponent[s] <= fill_exponent;
      end else if (exponent_write && (issue_slot == 6'(s))) begin
        exponent[s] <= exponent_value;
      end
    end
  end

endmodule
