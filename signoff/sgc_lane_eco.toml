include = "signoff/sgc_lane.limits.toml"
design = "$eco/sgc_lane.json"

[[macro]]
name = "fakeram7_64x256"
model = ["ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["ram/fakeram_256x64.sv"]

# the ECO's own build folder, its layout, and the released lane layout that it started from
[vars]
eco = "build/sgc_lane_eco"
layout = "build/sgc_lane_eco/layout"
start = "build/sgc_lane/layout"

[files]
synth = "$eco/synth/netlist.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only ECO: the patch takes spare cells that the released layout placed, and only wires change"

[[extra_bench]]
top = "sgc_lane_nan_tb"
files = ["eco/lane_rehearsal/sgc_lane_nan_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=nan"]

[[mode]]
name = "func"
sdc = ["constraints/sgc_lane_func.sdc"]
# the 1.0 GHz grade
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sgc_lane_shift.sdc"]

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
reason = "asynchronous reset pins, each into its own two-flop synchronizer in sgc_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds the reset pins steady while it pulses the clocks"

[[crossing]]
scheme = "synchroniser"
from = ["*.request", "*.acknowledge", "u_core_reset.rst_q"]
reason = "handshake request and acknowledge, and the core's reset as the ring node reads it, each into a two-flop sgc_sync"

[[crossing]]
scheme = "qualified"
from = ["*.source_data"]
reason = "handshake data stays in its source register from the request until the acknowledge, and the destination loads it only once the synchronized request is seen"
