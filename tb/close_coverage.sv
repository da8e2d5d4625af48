// cover points of the close command's lines (those that eco/slot_close/rtl.patch adds), bound into rtl/ by
// checks/close.mk: each condition of such a line both ways where it decides, and the new signals both ways
module close_parser_cover (
  input logic        clk,
  input logic        issue,
  input logic        load,
  input logic [1:0]  kind,
  input logic [31:0] header,
  input logic        malformed
);

  string names [8] = '{"parser open well formed", "parser open with expected 0", "parser open with exponent 255",
                       "parser save", "parser close", "parser save with bit 3",
                       "parser close that release 1.5 took as a malformed open",
                       "parser save with bit 3 whose fields make a malformed open"};
  int hits [8];

  always @(posedge clk) begin
    if (issue === 1'b1 && load === 1'b1 && kind == 2'd3) begin
      if (header[3:2] == 2'd0 && !malformed) hits[0]++;
      if (header[3:2] == 2'd0 && header[23:16] == 8'd0) hits[1]++;
      if (header[3:2] == 2'd0 && header[23:16] != 8'd0 && header[31:24] == 8'hff) hits[2]++;
      if (header[3:2] == 2'd1) hits[3]++;
      if (header[3:2] == 2'd2 && !malformed) hits[4]++;
      if (header[3:2] == 2'd3 && !malformed) hits[5]++;
      if (header[3:2] == 2'd2 && !malformed && (header[23:16] == 8'd0 || header[31:24] == 8'hff)) hits[6]++;
      if (header[3:2] == 2'd3 && !malformed && (header[23:16] == 8'd0 || header[31:24] == 8'hff)) hits[7]++;
    end
  end

  final foreach (hits[i]) $display("COVER %s: %0d", names[i], hits[i]);

endmodule

module close_delta_cover (
  input logic        clk,
  input logic        stall,
  input logic        aligned_valid,
  input logic [1:0]  aligned_kind,
  input logic [31:2] aligned_header,
  input logic        close
);

  string names [6] = '{"delta close with its count field zeroed", "delta close with a count field of 0",
                       "delta command that is no close", "delta data frame with header bits [3:2] = 2",
                       "delta close rises", "delta close falls"};
  int hits [6];
  logic last_close = 1'b0;

  always @(posedge clk) begin
    if (aligned_valid === 1'b1 && stall === 1'b0) begin
      if (close && aligned_header[23:16] != 8'd0) hits[0]++;
      if (close && aligned_header[23:16] == 8'd0) hits[1]++;
      if (aligned_kind == 2'd3 && !close) hits[2]++;
      if (aligned_kind == 2'd1 && aligned_header[3:2] == 2'd2) hits[3]++;
      if (close && !last_close) hits[4]++;
      if (!close && last_close) hits[5]++;
      last_close = close;
    end
  end

  final foreach (hits[i]) $display("COVER %s: %0d", names[i], hits[i]);

endmodule

module close_tracker_cover
  import sgc_top_pkg::*;
(
  input logic             clk,
  input logic             frame_valid,
  input dec_frame_t       frame,
  input slot_entry_t      current,
  input logic [255:0]     open_flags,
  input logic             is_open,
  input logic             is_close,
  input logic             is_open_command,
  input logic             is_data,
  input logic             is_residual,
  input logic             is_save,
  input logic             take,
  input logic             frame_match_newer,
  input logic             frame_match_older
);

  string names [16] = '{"tracker close of a slot in a round", "tracker close of an open slot between rounds",
                        "tracker close of a slot that a close closed", "tracker close of a slot never opened or reset",
                        "tracker data of a slot that a close closed", "tracker load of a slot that a close closed",
                        "tracker save of a slot that a close closed", "tracker open of a slot that a close closed",
                        "tracker data of an open slot", "tracker close read from the entry written at this edge",
                        "tracker close read from the entry written one edge before",
                        "tracker frame behind a close, read from the entry written at this edge",
                        "tracker frame behind a close, read from the entry written one edge before",
                        "tracker open taken", "tracker close not taken", "tracker is_close rises and falls"};
  int hits [16];
  logic last_close = 1'b0;
  bit rose = 1'b0;

  always @(posedge clk) begin
    logic flag;
    logic closed_by_close;
    if (frame_valid === 1'b1) begin
      flag = open_flags[frame.slot];
      closed_by_close = flag && current.expected == 8'd0;
      if (is_close && is_open && current.arrived != 8'd0) hits[0]++;
      if (is_close && is_open && current.arrived == 8'd0) hits[1]++;
      if (is_close && closed_by_close) hits[2]++;
      if (is_close && !flag) hits[3]++;
      if (is_data && closed_by_close) hits[4]++;
      if (is_residual && closed_by_close) hits[5]++;
      if (is_save && closed_by_close) hits[6]++;
      if (is_open_command && !is_close && closed_by_close) hits[7]++;
      if (is_data && is_open) hits[8]++;
      if (is_close && frame_match_newer) hits[9]++;
      if (is_close && !frame_match_newer && frame_match_older) hits[10]++;
      if (!is_close && closed_by_close && frame_match_newer) hits[11]++;
      if (!is_close && closed_by_close && !frame_match_newer && frame_match_older) hits[12]++;
      if (is_open_command && !is_close && take) hits[13]++;
      if (is_close && !take) hits[14]++;
      if (is_close && !last_close) rose = 1'b1;
      if (!is_close && last_close && rose) hits[15]++;
      last_close = is_close;
    end
  end

  final foreach (hits[i]) $display("COVER %s: %0d", names[i], hits[i]);

endmodule

bind sgc_codec_parser close_parser_cover u_close_parser_cover (.*);
bind sgc_codec_delta close_delta_cover u_close_delta_cover (.*);
bind sgc_top_tracker close_tracker_cover u_close_tracker_cover (.*);
