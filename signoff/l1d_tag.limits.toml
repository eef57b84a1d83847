# Entresol-L1D tag and line-buffer partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 47000                  # twice the estimate of 23,500 cells with the final drop (20,000 in the base)

[limits]
ir_drop_pct = 0.75             # the partition's share of the 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_256x34 = 0.6 }   # at full activity

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# outline at the specification's 53% utilization with the final netlist (about 45% in the base):
# 17,068 um2, for example 39.312 x 434.160 um; at most 1% larger, and at most 5% smaller
[[goal]]
figure = "die_area_um2"
min = 16200
max = 17250
