# A top-level placement with partitions and a sensor, with one fault of each
# kind that only a top has; the faults that scripts/check_floorplan.py must
# report are in expected.txt.
export DIE_AREA = 0 0 60 60
export PARTITIONS = part_block
export SENSOR_INSTANCE = u_sensor
export SENSOR_HALO = 4.0
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9
export PIN_SIDES = W:clk W:scan_en W:scan_in* W:scan_out*
export SCAN_CHAINS = 2
export SCAN_CHAIN_CLOCKS = clk clk
