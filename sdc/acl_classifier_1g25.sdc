# times in ps, loads in fF
# The 1.25 GHz grade: the top's own constraints with an 800 ps core clock,
# the AXI clock at twice that period and the sensor clock at clk / 16, as in
# the 1.19 GHz grade, and each port budget at the same share of its period,
# rounded up to the next picosecond.
if {![info exists clock_period]} {
  set clock_period 800
  set axi_clock_period 1600
  set sensor_clock_edges {1 2 33}
}
if {![info exists budgets]} {
  set budgets {header 324 result 400 alarm 439 axi 724 other 400 test 0}
}
source [file join [file dirname [info script]] acl_classifier.sdc]
