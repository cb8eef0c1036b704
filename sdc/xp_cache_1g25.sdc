# times in ps, loads in fF
# The 1.25 GHz grade: the level's own constraints at an 800 ps period, with
# the same shares of the period on either side of a port.
if {![info exists clock_period]} {
  set clock_period 800
}
source [file join [file dirname [info script]] xp_cache.sdc]

# Inputs get the grade's least delay outside the partition in place of 0, so
# that hold inside is closed against what the top's repeaters give rather
# than with buffers on the port paths. The top's own hold repair and flat
# timing hold the top to it.
source [file join [file dirname [info script]] partition_budgets_1g25.tcl]
set_input_delay {*}$outside -min $partition_budget_min_input_ps [all_inputs -no_clocks]
