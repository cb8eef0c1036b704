# field_search_1g25: the 1.25 GHz speed grade of the field search partition, placed four times in the top
kind = "block"
kit = "asap7"
cells = 38000                  # twice the partition's estimate of 19,000 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% on VDD and VSS

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_128x64 = 2.5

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

# The partition's outline of the 1.19 GHz grade: 111.888 x 99.36 um at the
# starting utilization of 54%
[[goal]]
figure = "die_area_um2"
max = 11120
