# written by scripts/eco3_config.py from the ECO's plan and lists (make eco3-config);
# the ECO's layout step fails while this file differs

[frozen]
start = "build/eco2/field_search/final/field_search.def"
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
]
# 111 filler cells are taken out under the clusters (eco/removed.txt);
# the placement comparison leaves filler out, so none stands above

# the ECO's own bounds, fixed by its plan before routing
[[goal]]
figure = "cells_added"
max = 153  # 9 clusters of 17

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
max = 18  # 2 tie nets in each cluster
