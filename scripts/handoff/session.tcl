source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Clocks at ports start from their edge. A generated clock keeps the
# latency from its master's port, or its registers would be timed early.
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    set_clock_latency -source 0 $clock
  }
}
