# Entresol-L1D data bank partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                  # twice the estimate of 20,000 cells

[limits]
ir_drop_pct = 0.75             # the partition's share of the 2.5% per rail

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 2.0, fakeram7_64x21 = 0.3 }   # at full activity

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

# outline at the specification's 50% utilization: 195.426 x 100.440 um, within 1%
[[goal]]
figure = "die_area_um2"
min = 19430
max = 19830
