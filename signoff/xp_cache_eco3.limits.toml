# xp_cache_eco3: the cache partition with its spare cells added by ECO, held to the partition's limits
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
period_ns = 0.84
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# The partition's outline, fixed at RTL freeze: 101.952 x 220.32 um at the
# starting utilization of 52%
[[goal]]
figure = "die_area_um2"
max = 22470
