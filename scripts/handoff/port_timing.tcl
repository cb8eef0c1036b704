source [file join [file dirname [info script]] session.tcl]

# one report for each port, edge, side and clock, behind a line that names them
set report [open $::env(HANDOFF_PORT_TIMING) w]
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
foreach port [lsort [lmap pin [all_inputs -no_clocks] { get_name $pin }]] {
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach clock $clocks {
        with_output_to_variable text [list report_checks -${edge}_from [get_ports $port] -to [get_clocks $clock] \
          -path_delay $side -format full_clock_expanded -digits 3]
        puts $report "PORT input $port $edge $side $clock"
        puts $report $text
      }
    }
  }
}
foreach port [lsort [lmap pin [all_outputs] { get_name $pin }]] {
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach clock $clocks {
        with_output_to_variable text [list report_checks -from [get_clocks $clock] -${edge}_to [get_ports $port] \
          -path_delay $side -format full_clock_expanded -digits 3]
        puts $report "PORT output $port $edge $side $clock"
        puts $report $text
      }
    }
  }
}
close $report
utl::info FLW 971 "Port timing of [current_design] at $corner in [file tail $::env(HANDOFF_PORT_TIMING)]."
