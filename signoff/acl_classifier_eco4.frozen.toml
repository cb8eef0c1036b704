# written by scripts/status_eco_config.py from the change's plan (make eco4-config);
# the change's layout step fails while this file differs

[frozen]
start = "build/eco3/acl_classifier/final/acl_classifier.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the STATUS and identity change reconnects 16 spare cells of clusters 09 and 20, placed in release 1.3, with new wiring below the held layers"

# the change's own bounds, fixed by its plan before routing
[[goal]]
figure = "cells_added"
max = 0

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
max = 38  # every net whose pins the patch table changes, new nets included
