# written by scripts/eco2_config.py from the ECO's lists (make eco2-config);
# the ECO's layout step fails while this file differs

[frozen]
start = "build/xp_cache/final/xp_cache.def"
keep = ["logic", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "cells change threshold flavour in place, so every wire stays"
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "V1", "V2", "V3", "V4", "V5"]

# the ECO's own bounds, fixed by its lists before routing
[[goal]]
figure = "cells_resized"
max = 22106

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
