# the patch nets keep their wires up to M4, and new wiring is guided below it
ECO4_ROUTING_LAYER = M4
ECO4_GUIDE_LAYER = M3

# layers above the new wiring, whose wires, vias and fill stay as in 1.3
ECO4_HELD_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

# the masks that the change is planned to alter, by GDS layer name: new vias
# land inside the cells' M1 pins, so M1 itself keeps its shapes
ECO4_MASKS = V1 M2 V2 M3 V3 M4
