source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HANDOFF_SPEF)
write_sdc -digits 4 $::env(HANDOFF_RAW_SDC)

# mean arrival of every clock that reaches registers, in ps
set means [open $::env(HANDOFF_MEANS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[catch {mean_clock_arrival $name} mean]} {
    utl::warn FLW 973 "No mean arrival of $name: $mean"
    continue
  }
  puts $means [format "%s %.4f" $name $mean]
  utl::info FLW 974 [format "Mean arrival of %s at %s: %.2f ps." $name $corner $mean]
}
close $means
