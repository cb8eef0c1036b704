# A placement with one fault of each kind that scripts/check_floorplan.py
# looks for; the faults it must report are in expected.txt.
export CORE_UTILIZATION = 54
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M6
export PIN_SIDES = S:clk S:scan_en S:scan_in* S:scan_out*
export SCAN_CHAINS = 1
