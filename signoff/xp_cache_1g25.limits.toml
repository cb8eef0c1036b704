# xp_cache_1g25: the 1.25 GHz speed grade of the cross-product cache partition
kind = "block"
kit = "asap7"
cells = 44000                  # twice the partition's estimate of 22,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% on VDD and VSS

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.80
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# The partition's outline of the 1.19 GHz grade: 101.952 x 220.32 um at the
# starting utilization of 52%
[[goal]]
figure = "die_area_um2"
max = 22470
