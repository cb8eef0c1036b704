# written by scripts/eco3_config.py from the ECO's plan and lists (make eco3-config);
# the ECO's layout step fails while this file differs

[frozen]
start = "build/eco2/xp_cache/final/xp_cache.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "spare clusters go into sites freed of filler, their inputs on new tie nets and their outputs open"
# the tie nets use M1, M2, M3, V1, V2; every other layer is held
layers = ["M4", "M5", "M6", "V3", "V4", "V5"]
except = [
  "spare_00_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 0, clock and inputs tied low
  "spare_01_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 1, clock and inputs tied low
  "spare_02_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 2, clock and inputs tied low
  "spare_03_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 3, clock and inputs tied low
  "spare_04_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 4, clock and inputs tied low
  "spare_05_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 5, clock and inputs tied low
  "spare_06_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 6, clock and inputs tied low
  "spare_07_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 7, clock and inputs tied low
  "spare_08_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 8, clock and inputs tied low
  "spare_09_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 9, clock and inputs tied low
  "spare_10_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 10, clock and inputs tied low
  "spare_11_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 11, clock and inputs tied low
  "spare_12_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 12, clock and inputs tied low
  "spare_13_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 13, clock and inputs tied low
  "spare_14_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 14, clock and inputs tied low
  "spare_15_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 15, clock and inputs tied low
  "spare_16_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 16, clock and inputs tied low
  "spare_17_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 17, clock and inputs tied low
  "spare_18_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 18, clock and inputs tied low
  "spare_19_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 19, clock and inputs tied low
  "spare_20_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 20, clock and inputs tied low
  "spare_21_flop_0",  # SDFHx1_ASAP7_75t_R, spare register of cluster 21, clock and inputs tied low
]
# 288 filler cells are taken out under the clusters (eco/removed.txt);
# the placement comparison leaves filler out, so none stands above

# the ECO's own bounds, fixed by its plan before routing
[[goal]]
figure = "cells_added"
max = 374  # 22 clusters of 17

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44  # 2 tie nets in each cluster
