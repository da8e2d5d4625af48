module sgc_top_egress (
  input  logic       clk,
  input  logic       rst,

  input  logic [3:0] enc_credit,
  input  logic       completion,
  input  logic       save_accepted,
  input  logic       sent_block,
  input  logic       sent_save_end,

  output logic [6:0] credits,
  output logic       completions_outstanding,
  output logic       save_in_flight
);

  // one skid entry stays out of the pool for the beat that two frames share
  localparam logic [6:0] CREDITS = 7'd63;

  logic [3:0] returned;
  logic [6:0] reserved;
  logic [5:0] outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= 4'd0;
    end else begin
      returned <= enc_credit;
    end
  end

  always_comb begin
    reserved = 7'd0;
    if (completion) begin
      reserved = 7'd2;
    end else if (save_accepted) begin
      reserved = 7'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + {3'b000, returned} - reserved;
    end
  end

  // completing blocks between the tracker and the encoder
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'b0, completion} - {5'b0, sent_block};
    end
  end

  assign completions_outstanding = (outstanding != 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      save_in_flight <= 1'b0;
    end else if (save_accepted) begin
      save_in_flight <= 1'b1;
    end else if (sent_save_end) begin
      save_in_flight <= 1'b0;
    end
  end

endmodule
