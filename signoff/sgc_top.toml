include = "signoff/sgc_top.limits.toml"
design = "designs/sgc_top.json"

[[macro]]
name = "fakeram7_64x256"
model = ["ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["ram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["ram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["ram/fakeregfile_64x64.sv"]

[vars]
build = "build"

[files]
synth = "$build/sgc_top/synth/netlist.v"
def = "$build/sgc_top/layout/6_final.def"
gds = "$build/sgc_top/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sgc_top_func.sdc"]
# the 1.0 GHz grade
vars = { CORE_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sgc_top_shift.sdc"]

# hardened partitions
[[macro]]
name = "sgc_codec"
lef = "$build/sgc_codec/views/sgc_codec.lef"
gds = "$build/sgc_codec/layout/6_final.gds"
lib = { slow = "$build/sgc_codec/views/sgc_codec_slow.lib", typical = "$build/sgc_codec/views/sgc_codec_typical.lib", fast = "$build/sgc_codec/views/sgc_codec_fast.lib" }
report = "$build/signoff/sgc_codec/report.json"

[[macro]]
name = "sgc_lane"
lef = "$build/sgc_lane/views/sgc_lane.lef"
gds = "$build/sgc_lane/layout/6_final.gds"
lib = { slow = "$build/sgc_lane/views/sgc_lane_slow.lib", typical = "$build/sgc_lane/views/sgc_lane_typical.lib", fast = "$build/sgc_lane/views/sgc_lane_fast.lib" }
report = "$build/signoff/sgc_lane/report.json"

# directed runs that the locked bench has no place for: STATUS of every node in a core reset, resets through
# the test-mode bypass, in_ready under ingress gaps while egress back-pressure fills the codec's four beats, and
# FRAMES_OUT past 2^18 frames (about 10 s, the longest run)
[[extra_bench]]
top = "sgc_top_directed_tb"
files = ["tb/sgc_top_directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=status", "+test=test_mode", "+test=ingress_gaps", "+test=frames_out"]

# the locked bench's reset_core again with the core clock at 0.75 ns against its ring clock of 5.016 ns, so
# that the seed push after the core reset takes a third more core cycles than at 1.0 ns
[[extra_bench]]
top = "sgc_top_tb"
files = ["tb/sgc_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=reset_core +period_ns=0.75"]

# the ring registers and resets: a SEED write to every lane in every ring cycle around a core reset, both resets
# together from power-up, TRACK_DATA of a slot closed by a close and by a core reset while a dropped frame of it
# passes the tracker, and both resets together while SEED writes are on their way to the lanes. the last runs at
# the faster grade's core period, where a seed taken too early reaches a lane's first rounding with more cycles to
# spare than at 1.0 ns.
[[extra_bench]]
top = "sgc_top_repairs_tb"
files = ["tb/sgc_top_repairs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=seed_reset", "+test=power_up", "+test=power_up_ring_held +start=4", "+test=track_closed",
  "+test=track_reset", "+test=reset_write +period_ns=0.909"]

# core resets in every cycle of the counter copies, with a checker in every handshake that fails when its data
# changes while the destination can capture it
[[extra_bench]]
top = "sgc_top_repairs_tb"
files = ["tb/sgc_top_repairs_tb.sv", "tb/handshake_stable_check.sv", "tb/handshake_stable_binds.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=copy_reset"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the layout swaps in the scan flops and stitches the chains; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_codec.rst_n", "u_codec.ring_rst_n", "u_lane*.rst_n", "u_lane*.ring_rst_n"]
modes = ["func"]
reason = "the reset pins of the hardened partitions, each of which synchronizes both resets inside in its own sgc_reset_sync; the crossings check of each partition's own sign-off judges those synchronizers"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_codec.scan_in", "u_lane*.scan_in"]
modes = ["func"]
reason = "the scan inputs reach only the partitions' scan_in pins, behind which each chain's first scan flop takes them on SI; with scan_en held low in func no register takes them, so their setup is not timed in func, and shift times them at 100 MHz"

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
from = ["*.request", "*.acknowledge", "u_hub.u_core_reset.rst_q", "u_hub.u_ring_reset.rst_q"]
reason = "handshake request and acknowledge, the core's reset as the ring node reads it, and the ring's reset as sgc_ring_hold reads it in the core clock for the tracker debug handshake, each into a two-flop sgc_sync"

[[crossing]]
scheme = "qualified"
from = ["*.source_data"]
reason = "handshake data stays in its source register from the request until the acknowledge, and the destination loads it only once the synchronized request is seen"
