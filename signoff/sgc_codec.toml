include = "signoff/sgc_codec.limits.toml"
design = "designs/sgc_codec.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["ram/fakeregfile_64x64.sv"]

# memories of the top and the lanes, which the top bench instantiates around the codec
[[macro]]
name = "fakeregfile_128x64"
model = ["ram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["ram/fakeram_256x64.sv"]

[vars]
build = "build"

[files]
synth = "$build/sgc_codec/synth/netlist.v"
def = "$build/sgc_codec/layout/6_final.def"
gds = "$build/sgc_codec/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_codec_func.sdc"]
# the 1.0 GHz grade
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sgc_codec_shift.sdc"]

# directed runs that the locked bench has no place for: STATUS of every node in a core reset, resets through
# the test-mode bypass, and in_ready under ingress gaps while egress back-pressure fills the codec's four beats;
# the rest of the block's RTL stands around the codec as in the locked bench
[[extra_bench]]
top = "sgc_top_directed_tb"
files = [
  "rtl/sgc_top_pkg.sv",
  "rtl/sgc_acc_ram.sv",
  "rtl/sgc_lane.sv",
  "rtl/sgc_lane_accum.sv",
  "rtl/sgc_lane_add.sv",
  "rtl/sgc_lane_align.sv",
  "rtl/sgc_lane_counter.sv",
  "rtl/sgc_lane_error.sv",
  "rtl/sgc_lane_input.sv",
  "rtl/sgc_lane_issue.sv",
  "rtl/sgc_lane_narrow.sv",
  "rtl/sgc_lane_output.sv",
  "rtl/sgc_lane_random.sv",
  "rtl/sgc_lane_regs.sv",
  "rtl/sgc_lane_requant.sv",
  "rtl/sgc_lane_residual.sv",
  "rtl/sgc_lane_round.sv",
  "rtl/sgc_res_ram.sv",
  "rtl/sgc_top.sv",
  "rtl/sgc_top_admit.sv",
  "rtl/sgc_top_collect.sv",
  "rtl/sgc_top_dispatch.sv",
  "rtl/sgc_top_egress.sv",
  "rtl/sgc_top_hub.sv",
  "rtl/sgc_top_ingress.sv",
  "rtl/sgc_top_regs.sv",
  "rtl/sgc_top_tracker.sv",
  "rtl/sgc_tracker_ram.sv",
  "tb/sgc_top_directed_tb.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=status", "+test=test_mode", "+test=ingress_gaps"]

# core resets in every cycle of the counter copies, with a checker in every handshake that fails when its data
# changes while the destination can capture it, in the rest of the block's RTL as above
[[extra_bench]]
top = "sgc_top_repairs_tb"
files = [
  "rtl/sgc_top_pkg.sv",
  "rtl/sgc_acc_ram.sv",
  "rtl/sgc_lane.sv",
  "rtl/sgc_lane_accum.sv",
  "rtl/sgc_lane_add.sv",
  "rtl/sgc_lane_align.sv",
  "rtl/sgc_lane_counter.sv",
  "rtl/sgc_lane_error.sv",
  "rtl/sgc_lane_input.sv",
  "rtl/sgc_lane_issue.sv",
  "rtl/sgc_lane_narrow.sv",
  "rtl/sgc_lane_output.sv",
  "rtl/sgc_lane_random.sv",
  "rtl/sgc_lane_regs.sv",
  "rtl/sgc_lane_requant.sv",
  "rtl/sgc_lane_residual.sv",
  "rtl/sgc_lane_round.sv",
  "rtl/sgc_res_ram.sv",
  "rtl/sgc_top.sv",
  "rtl/sgc_top_admit.sv",
  "rtl/sgc_top_collect.sv",
  "rtl/sgc_top_dispatch.sv",
  "rtl/sgc_top_egress.sv",
  "rtl/sgc_top_hub.sv",
  "rtl/sgc_top_ingress.sv",
  "rtl/sgc_top_regs.sv",
  "rtl/sgc_top_tracker.sv",
  "rtl/sgc_tracker_ram.sv",
  "tb/sgc_top_repairs_tb.sv",
  "tb/handshake_stable_check.sv",
  "tb/handshake_stable_binds.sv"
]
timescale = "1ns/1ps"
plusargs = ["+test=copy_reset"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains; the RTL ties scan_out low"

# port budgets, in ns from the mean clock arrival
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [-0.010, 0.480]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [-0.010, 0.480]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [-0.010, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "enc_*"
modes = ["func"]
input_ns = [-0.010, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [-0.010, 3.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.010, 0.750]
output_ns = [0.0, 0.800]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [-0.010, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [-0.010, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [-0.010, 9.7]
output_ns = [0.0, 9.7]

[[timing.port]]
name = "enc_*"
modes = ["shift"]
input_ns = [-0.010, 9.7]
output_ns = [0.0, 9.7]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [-0.010, 8.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.010, 4.4]
output_ns = [0.0, 4.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer in sgc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the reset pins steady while it pulses the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.acknowledge", "u_reset.rst_q"]
reason = "handshake request and acknowledge, and the core's reset as the ring node reads it, each into a two-flop sgc_sync"

[[crossing]]
scheme = "qualified"
from = ["*.source_data"]
reason = "handshake data stays in its source register from the request until the acknowledge, and the destination loads it only once the synchronized request is seen"
