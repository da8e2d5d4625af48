# Codec partition: the specification's limits. Placed once.
kind = "block"
kit = "asap7"
cells = 44000                       # ceiling: twice the planned 22,000

[limits]
ir_drop_pct = 1.0                   # the codec's share of the 3% rail budget; the top holds 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_64x64 = 0.8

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
figure = "die_area_um2"                     # outline at RTL freeze: 71.136 x 176.256 um, sized at 46% utilization
max = 12560
