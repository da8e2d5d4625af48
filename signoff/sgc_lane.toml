include = "signoff/sgc_lane.limits.toml"
design = "designs/sgc_lane.json"

[[macro]]
name = "fakeram7_64x256"
model = ["ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["ram/fakeram_256x64.sv"]

[vars]
build = "build"

[files]
synth = "$build/sgc_lane/synth/netlist.v"
def = "$build/sgc_lane/layout/6_final.def"
gds = "$build/sgc_lane/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_lane_func.sdc"]
# the 1.0 GHz grade
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sgc_lane_shift.sdc"]

# directed runs for what the locked bench cannot offer: a case of its own, SEED writes during completions,
# resets in test mode, counters past their low halves, a SEED write in every ring cycle around a core reset, and
# both resets together from power-up with the ring reset at its minimum and held to 44 cycles, and both resets
# together in each ring cycle after a SEED write
[[extra_bench]]
top = "sgc_lane_directed_tb"
files = ["tb/sgc_lane_directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=pending", "+test=seed", "+test=test_mode", "+test=counters", "+test=seed_reset", "+test=power_up",
  "+test=power_up_ring_held +start=50", "+test=reset_write"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains; the RTL ties scan_out low"

# port budgets, in ns from the mean clock arrival
[[timing.port]]
name = "li_*"
modes = ["func"]
input_ns = [-0.010, 0.700]
output_ns = [0.0, 0.700]

[[timing.port]]
name = "lo_*"
modes = ["func"]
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
name = "li_*"
modes = ["shift"]
input_ns = [-0.010, 9.7]
output_ns = [0.0, 9.7]

[[timing.port]]
name = "lo_*"
modes = ["shift"]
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
reason = "asynchronous reset pins, each into its own domain's two-flop synchronizer in sgc_reset_sync, and ring_rst_n also into the core clock's two-flop synchronizer in sgc_ring_hold, which holds the core's side of the ring-to-core handshakes in reset"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the reset pins steady while it pulses the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.acknowledge", "u_core_reset.rst_q", "u_ring_reset.rst_q"]
reason = "handshake request and acknowledge, the core's reset as the ring node reads it, and the ring's reset as sgc_ring_hold reads it in the core clock, each into a two-flop sgc_sync"

[[crossing]]
scheme = "qualified"
from = ["*.source_data"]
reason = "handshake data stays in its source register from the request until the acknowledge, and the destination loads it only once the synchronized request is seen"
