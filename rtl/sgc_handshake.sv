module sgc_handshake #(
  parameter int WIDTH = 32
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_start,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] source_data;
  logic             launch;
  logic             capture;

  // source side
  sgc_sync u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // busy until the acknowledge of the last request has fallen again, also after a source reset.
  // nothing launches in reset, so source_data holds while the destination may still capture it.
  assign src_busy = request || acknowledge_seen;
  assign launch = src_start && !src_busy && !src_rst;

  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (launch) begin
      source_data <= src_data;
    end
  end

  // destination side
  sgc_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  // a request still raised when the destination leaves reset is taken again
  assign capture = request_seen && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      acknowledge <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      dst_valid <= capture;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (dst_rst) begin
      dst_data <= '0;
    end else if (capture) begin
      dst_data <= source_data;
    end
  end

endmodule
