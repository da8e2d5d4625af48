module sgc_top_egress (
  input  logic       clk,
  input  logic       rst,

  input  logic [3:0] enc_credit,
  input  logic       completion,
  input  logic       save_accepted,
  input  logic       sent_block,
  input  logic       sent_save_end,

  output logic [6:0] credits,
  output logic [1:0] reserving,
  output logic       completions_outstanding,
  output logic       save_in_flight
);

  // one skid entry stays out of the pool for the beat that two frames share
  localparam logic [6:0] CREDITS = 7'd63;

  logic       completion_taken;
  logic       save_taken;
  logic [5:0] outstanding;
  logic       save_pending;

  // reservations are taken a cycle after the tracker finds them, off its late path
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_taken <= 1'b0;
      save_taken <= 1'b0;
    end else begin
      completion_taken <= completion;
      save_taken <= save_accepted;
    end
  end

  assign reserving = {completion_taken || save_taken, save_taken};

  // returned credits count at once, since each of them shortens the loop that
  // a run of completions needs to cover
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
    end else begin
      credits <= credits + {3'b000, enc_credit} - {5'b00000, reserving};
    end
  end

  // completing blocks between the tracker and the encoder
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'b0, completion_taken} - {5'b0, sent_block};
    end
  end

  assign completions_outstanding = (outstanding != 6'd0) || completion_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_pending <= 1'b0;
    end else if (save_taken) begin
      save_pending <= 1'b1;
    end else if (sent_save_end) begin
      save_pending <= 1'b0;
    end
  end

  assign save_in_flight = save_pending || save_taken;

endmodule
