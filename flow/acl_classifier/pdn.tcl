# supplies; the sensor's VDD_SNS is its own net from its own bump
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern "^$::env(SENSOR_INSTANCE)\$" -pin_pattern {^VDD_SNS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SNS

# Core grid: rails on M1 and M2, M5 and M6 straps over the top's rows as in
# the partitions, M7 straps across the whole die, which also land on the
# partitions' M6 pins, and M8 and M9 from the bumps. The M9 straps are the
# block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_PIN_LAYER) -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch 5.4 -offset $m6_offset -nets {VDD VSS}
# The M7 offset keeps the straps off the ends of the field partitions' M6
# pins at 4.32 um, where a partial crossing takes no via.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.4 -offset 3.564 -nets {VDD VSS}
# Bumps of one rail stand 56.6 um apart, and most of the drop is spread
# along M8 and M9 away from them, so these two layers take a 5.4 um pitch
# (2.1% of drop at 10.8 um).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0 -nets {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and 114 nm pitch on V8, closer
# than the default via arrays stand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins under the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {field_search xp_cache}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# rule SRAMs: their M4 rails join the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(MACRO_NAMES) \
  -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid sram -layers {M4 M5}

# Sensor: its M5 pins take VDD_SNS and VSS from straps of its own up to M9,
# where the VDD_SNS bump lands. The core grid stays out of the sensor and
# its halo on these layers. VSS joins the core's where the grid lengthens a
# sensor M6 strap out to the core's straps, so the sensor's VSS straps are
# put in line with the core's M6 VSS straps, one in two, and the joint
# leaves no short parallel strap beside a core one.
set block [ord::get_db_block]
set sensor_box [[$block findInst $::env(SENSOR_INSTANCE)] getBBox]
set sensor_lly [expr {double([$sensor_box yMin]) / [$block getDbUnitsPerMicron]}]
set core_lly [lindex $::env(CORE_AREA) 1]
set core_vss_m6 [expr {$core_lly + $m6_offset + $m6_width + $m6_spacing}]
set sensor_m6_offset [expr {fmod(fmod($core_vss_m6 - $sensor_lly - 1.35, 2.7) + 2.7, 2.7)}]
define_pdn_grid -name sensor -voltage_domains CORE -macro -cells $::env(SENSOR_NAME) \
  -halo [lrepeat 4 $::env(SENSOR_HALO)] -grid_over_boundary
add_pdn_stripe -grid sensor -layer M6 -width $m6_width -spacing [expr {1.35 - $m6_width}] -pitch 2.7 -offset $sensor_m6_offset \
  -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.352 -pitch 2.688 -offset 0.5 -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0 -nets {VDD_SNS VSS}
add_pdn_stripe -grid sensor -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 1.0 -nets {VDD_SNS VSS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sensor -layers {M7 M8}
add_pdn_connect -grid sensor -layers {M8 M9} -cut_pitch 0.114
