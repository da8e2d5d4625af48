package sgc_top_pkg;

  import sgc_pkg::*;

  // frame as it arrives on dec
  typedef struct packed {
    logic [1:0]              kind;
    logic                    op;
    logic [7:0]              slot;
    logic [7:0]              scale;
    logic [7:0]              count;
    logic [1:0]              beat;
    logic [PAYLOAD_BITS-1:0] data;
  } dec_frame_t;

  // transfer as it leaves on li
  typedef struct packed {
    logic [1:0]              kind;
    logic                    op;
    logic [5:0]              slot;
    logic [7:0]              scale;
    logic [7:0]              exponent;
    logic                    first;
    logic                    last;
    logic [1:0]              beat;
    logic [PAYLOAD_BITS-1:0] data;
  } lane_entry_t;

  // transfer as it arrives on lo
  typedef struct packed {
    logic [1:0]              kind;
    logic [5:0]              slot;
    logic [7:0]              scale;
    logic [1:0]              beat;
    logic [PAYLOAD_BITS-1:0] data;
  } lane_result_t;

  // tracker entry, one half of a tracker word
  typedef struct packed {
    logic [7:0] exponent;
    logic [7:0] arrived;
    logic [7:0] expected;
  } slot_entry_t;

  localparam logic [31:0] TOP_ID = 32'h53470100;

endpackage
