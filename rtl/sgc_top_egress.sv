module sgc_top_egress
  import sgc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_n,

  input  logic [3:0]       enc_credit,
  input  logic [LANES-1:0] request,
  input  logic [LANES-1:0] request_save,
  output logic [LANES-1:0] grant,

  input  logic             completion,
  input  logic             save_accepted,
  input  logic             sent_block,
  input  logic             sent_save_end,

  output logic             completions_outstanding,
  output logic             save_in_flight
);

  // one skid entry stays out of the pool for the beat that two frames share
  localparam logic [6:0] CREDITS = 7'd63;

  logic [6:0] credits;
  logic [1:0] last_granted;
  logic [1:0] pick;
  logic       saving;
  logic [6:0] need;
  logic       granted;
  logic [6:0] reserved;
  logic       completion_seen;
  logic       save_seen;
  logic [5:0] outstanding;
  logic       save_pending;

  // one reservation a cycle, round robin over the lanes whose next block waits for credits
  always_comb begin
    pick = last_granted;
    for (int step = LANES; step >= 1; step--) begin
      if (request[2'(last_granted + step)]) begin
        pick = 2'(last_granted + step);
      end
    end
  end

  assign saving = request_save[pick];
  assign need = saving ? 7'd3 : 7'd2;
  assign granted = request[pick] && (credits >= need);

  assign reserved = granted ? need : 7'd0;

  for (genvar k = 0; k < LANES; k++) begin : g_grant
    assign grant[k] = granted && (pick == k);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDITS;
      last_granted <= 2'd0;
    end else begin
      credits <= credits + {3'b000, enc_credit} - reserved;
      if (granted) begin
        last_granted <= pick;
      end
    end
  end

  // a grant only takes credits that are free, and the codec returns no more than
  // was reserved, so the free count stays between 0 and the pool. the check waits
  // for the reset pin as well, because from a random start rst itself may read 0,
  // and skips the unknown counts of a four-state start before the first reset.
  free_credits_in_pool: assert property (@(posedge clk)
    disable iff (!rst_n || (rst !== 1'b0) || $isunknown({credits, enc_credit, reserved}))
    ({1'b0, credits} + {4'b0000, enc_credit} >= {1'b0, reserved})
    && ({1'b0, credits} + {4'b0000, enc_credit} - {1'b0, reserved} <= {1'b0, CREDITS}));

  // completing blocks between the tracker and the encoder, which a save waits for
  always_ff @(posedge clk) begin
    if (rst) begin
      completion_seen <= 1'b0;
      save_seen <= 1'b0;
    end else begin
      completion_seen <= completion;
      save_seen <= save_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + {5'b0, completion_seen} - {5'b0, sent_block};
    end
  end

  assign completions_outstanding = (outstanding != 6'd0) || completion_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      save_pending <= 1'b0;
    end else if (save_seen) begin
      save_pending <= 1'b1;
    end else if (sent_save_end) begin
      save_pending <= 1'b0;
    end
  end

  assign save_in_flight = save_pending || save_seen;

endmodule
