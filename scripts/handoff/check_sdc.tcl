source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

puts "CHECK read_sdc"
if {[catch {read_sdc $::env(HANDOFF_CHECK_SDC)} message]} {
  puts "FAULT read_sdc: $message"
}
puts "CHECK check_setup"
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
puts "CHECK end"
