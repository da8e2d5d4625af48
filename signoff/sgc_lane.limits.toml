# Lane partition: the specification's limits. Placed four times at the top.
kind = "block"
kit = "asap7"
cells = 42000                       # ceiling: twice the planned 21,000

[limits]
ir_drop_pct = 1.0                   # the lane's share of the 3% rail budget; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 3.0
fakeram_256x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_requant_latency_cycles"     # last peer block accepted at the lane input to requantized block valid at its output
max = 12

[[goal]]
figure = "bench_same_slot_stall_cycles"     # input stalls under back-to-back peers of one slot
max = 0

[[goal]]
figure = "die_area_um2"                     # outline at RTL freeze: 154.032 x 145.2 um, sized at 54% utilization
max = 22400
