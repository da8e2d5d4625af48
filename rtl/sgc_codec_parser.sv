module sgc_codec_parser
  import sgc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     stall,

  input  logic [4*BEAT_BITS-1:0]   window,
  input  logic [3:0]               written,
  output logic [3:0]               oldest,

  output logic                     item_valid,
  output logic [1:0]               item_kind,
  output logic [31:2]              item_header,
  output logic [1:0]               item_beat,
  output logic                     item_malformed,
  output logic                     item_ready,
  output logic [9:0]               item_body_address,
  output logic [8:0]               item_value_offset
);

  logic [11:0]            pointer;
  logic [1:0]             residual_beat;
  logic [3:0]             item_head;
  logic [7:0]             item_offset;
  logic [1:0]             item_span;
  logic [3:0]             item_last;
  logic                   item_clock;
  logic                   load;

  logic                   present;
  logic [31:0]            header;
  logic [1:0]             kind;
  logic [5:0]             count;
  logic [2:0]             width;
  logic [8:0]             delta_bits;
  logic [11:0]            header_end;
  logic [11:0]            data_end;
  logic [11:0]            residual_end;
  logic [11:0]            pad_next;
  logic [11:0]            data_next;
  logic [11:0]            residual_next;
  logic [11:0]            command_next;
  logic                   issue;
  logic                   advance;
  logic [11:0]            next_pointer;
  logic                   malformed;
  logic [8:0]             value_offset;
  logic [5:0]             item_count;
  logic [2:0]             item_width;
  logic [8:0]             item_delta_bits;

  // A frame that ends in the last 31 bits of a beat is followed by the next
  // beat, because no header starts there.
  function automatic logic [11:0] next_start(input logic [11:0] end_bit);
    logic skip;
    skip = (end_bit[7:5] == 3'b111) && (end_bit[4:0] != 5'd0);
    return skip ? {end_bit[11:8] + 4'd1, 8'd0} : end_bit;
  endfunction

  // Last bit that the aligner reads, from the start of the header's beat. A
  // malformed header needs no payload, so its skip never waits for the beats
  // it covers.
  assign item_count = item_header[7:2];
  assign item_width = item_header[26:24];
  assign item_delta_bits = ({3'b0, item_count} & {9{item_width[0]}}) + ({2'b0, item_count, 1'b0} & {9{item_width[1]}}) + ({1'b0, item_count, 2'b0} & {9{item_width[2]}});

  always_comb begin
    item_span = 2'd0;
    if (item_kind == KIND_RESIDUAL) begin
      item_span = 2'(({2'b0, item_offset} + {1'b0, item_beat, 7'd0} + 10'd159) >> 8);
    end else if ((item_kind == KIND_DATA) && !item_malformed) begin
      item_span = 2'(({2'b0, item_offset} + {2'b0, item_count, 2'b0} + {1'b0, item_delta_bits} + 10'd31) >> 8);
    end
  end

  // the issued item leaves once its last payload beat is in the window
  assign item_last = item_head + {2'b0, item_span};
  assign item_ready = $signed(written - item_last) > 4'sd0;
  assign load = !stall && (!item_valid || item_ready);

  // header at the pointer, always inside one beat
  assign present = $signed(written - pointer[11:8]) > 4'sd0;
  assign header = 32'(window >> pointer[9:0]);
  assign kind = header[1:0];
  assign count = header[7:2];
  assign width = header[26:24];

  // frame end as a stream address
  assign delta_bits = ({3'b0, count} & {9{width[0]}}) + ({2'b0, count, 1'b0} & {9{width[1]}}) + ({1'b0, count, 2'b0} & {9{width[2]}});
  assign header_end = pointer + 12'd32;
  // Since w + 4 runs from 4 to 11, its bits 2 and 3 are !w[2] and w[2], so
  // the 4n and 8n terms are a choice, not a sum, and the adder has one
  // operand fewer.
  assign data_end = header_end + ({6'b0, count} & {12{width[0]}}) + ({5'b0, count, 1'b0} & {12{width[1]}}) + (width[2] ? {3'b0, count, 3'b0} : {4'b0, count, 2'b0});
  assign residual_end = pointer + 12'd544;

  assign pad_next = {pointer[11:8] + 4'd1, 8'd0};
  assign data_next = next_start(data_end);
  assign residual_next = next_start(residual_end);
  assign command_next = next_start(header_end);

  always_comb begin
    issue = 1'b0;
    advance = 1'b0;
    next_pointer = pad_next;
    if (present && load) begin
      case (kind)
        KIND_PAD: begin
          advance = 1'b1;
        end
        KIND_DATA: begin
          issue = 1'b1;
          advance = 1'b1;
          next_pointer = data_next;
        end
        KIND_RESIDUAL: begin
          issue = 1'b1;
          advance = residual_beat == 2'd3;
          next_pointer = residual_next;
        end
        default: begin
          issue = 1'b1;
          advance = 1'b1;
          next_pointer = command_next;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= 12'd0;
    end else if (advance) begin
      pointer <= next_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_beat <= 2'd0;
    end else if (issue && (kind == KIND_RESIDUAL)) begin
      residual_beat <= residual_beat + 2'd1;
    end
  end

  // malformed headers, index overflow is found by the delta decoder
  always_comb begin
    malformed = 1'b0;
    if (kind == KIND_DATA) begin
      malformed = (header[23:16] == 8'hff) || (count > 6'd32) || (width > 3'd5);
    end else if (kind == KIND_COMMAND) begin
      // op [3:2]: 0 open, 1 and 3 save, 2 close; only an open is checked
      malformed = (header[3:2] == 2'd0) && ((header[23:16] == 8'd0) || (header[31:24] == 8'hff));
    end
  end

  assign value_offset = (kind == KIND_RESIDUAL) ? {residual_beat, 7'd0} : delta_bits;

  // issued item
  sgc_clock_gate u_item_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (item_clock)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else if (load) begin
      item_valid <= issue;
    end
  end

  always_ff @(posedge item_clock) begin
    item_kind <= kind;
    item_header <= header[31:2];
    item_beat <= residual_beat;
    item_malformed <= malformed;
    item_body_address <= header_end[9:0];
    item_value_offset <= value_offset;
    item_head <= pointer[11:8];
    item_offset <= pointer[7:0];
  end

  // beats from here on stay in the window until the aligner has read them
  assign oldest = item_valid ? item_head : pointer[11:8];

endmodule
