module sgc_ring_node
  import sgc_pkg::*;
#(
  parameter logic [255:0] MAPPED = '0,
  parameter logic [255:0] WRITABLE = '0
) (
  input  logic                 ring_clk,
  input  logic                 rst,
  input  logic [RING_BITS-1:0] ring_in,
  output logic [RING_BITS-1:0] ring_out,

  output logic                 reg_read,
  output logic                 reg_write,
  output logic [7:0]           reg_addr,
  output logic [31:0]          reg_wdata,
  input  logic [31:0]          reg_rdata,
  input  logic                 reg_busy,
  input  logic                 reg_error
);

  // register port timing, with the header of a packet for this node on
  // ring_in in cycle h:
  //   h    reg_busy and reg_error are sampled into the header. they must come
  //        from status flops, because reg_addr still shows the previous access.
  //   h+1  reg_read pulses for a read, and reg_rdata is sampled at the end of
  //        this cycle, all 32 bits at once. reg_addr holds from here until the
  //        next packet for this node.
  //   h+3  reg_write pulses for an accepted write, with reg_wdata.
  // a write is refused as busy while an earlier write is still on its way to
  // reg_write, so a handshake started by reg_write never misses a second one.

  logic [1:0]  data_left;
  logic        header;
  logic        target;
  logic        write;
  logic        mapped;
  logic        error;
  logic        busy;
  logic        accept_write;
  logic        read_active;
  logic        read_mapped;
  logic        write_active;
  logic [15:0] word_low;
  logic [15:0] word_high;
  logic [15:0] next_word;

  // header decode
  assign header = (data_left == 2'd0) && ring_in[15];
  assign target = header && !ring_in[10] && (ring_in[14:12] == 3'd0);
  assign write = ring_in[11];
  assign mapped = MAPPED[ring_in[7:0]];
  assign error = !mapped || (write && !WRITABLE[ring_in[7:0]]) || reg_error;
  assign busy = write && !error && (reg_busy || reg_write);
  assign accept_write = target && write && !error && !busy;

  // outgoing word
  always_comb begin
    next_word = ring_in;
    if (target) begin
      next_word[10] = 1'b1;
      next_word[9] = busy;
      next_word[8] = error;
    end else if (header && !ring_in[10]) begin
      next_word[14:12] = ring_in[14:12] - 3'd1;
    end else if (read_active && (data_left == 2'd2)) begin
      next_word = read_mapped ? reg_rdata[15:0] : 16'h0000;
    end else if (read_active && (data_left == 2'd1)) begin
      next_word = word_high;
    end
  end

  // packet state
  always_ff @(posedge ring_clk) begin
    if (rst) begin
      ring_out <= '0;
      data_left <= 2'd0;
      read_active <= 1'b0;
      write_active <= 1'b0;
      reg_read <= 1'b0;
      reg_write <= 1'b0;
    end else begin
      ring_out <= next_word;
      if (header) begin
        data_left <= 2'd2;
      end else if (data_left != 2'd0) begin
        data_left <= data_left - 2'd1;
      end
      if (target) begin
        read_active <= !write;
        write_active <= accept_write;
      end else if (data_left == 2'd1) begin
        read_active <= 1'b0;
        write_active <= 1'b0;
      end
      reg_read <= target && !write;
      reg_write <= write_active && (data_left == 2'd1);
    end
  end

  // address and data words
  always_ff @(posedge ring_clk) begin
    if (target) begin
      reg_addr <= ring_in[7:0];
      read_mapped <= mapped;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_active && (data_left == 2'd2)) begin
      word_low <= ring_in;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (read_active && (data_left == 2'd2)) begin
      word_high <= read_mapped ? reg_rdata[31:16] : 16'h0000;
    end else if (write_active && (data_left == 2'd1)) begin
      word_high <= ring_in;
    end
  end

  assign reg_wdata = {word_high, word_low};

endmodule
