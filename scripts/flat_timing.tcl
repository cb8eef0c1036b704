# One session of flat timing: one mode at one corner, since a generated
# clock's latency mixes corners when several are loaded. Settings come from
# the file that FLAT_SESSION names, written by scripts/flat_timing.py.
# Lines that start with "FLAT " are read back by that script.
source $::env(FLAT_SESSION)

# libraries of the corner
foreach library $libraries {
  read_liberty $library
}

# netlists: partitions first, so that the top links their modules
foreach level $partitions {
  read_verilog [dict get $netlists $level]
}
read_verilog [dict get $netlists $top]
link_design $top

foreach level $partitions {
  foreach instance [dict get $instances $level] {
    set cells [get_cells -quiet $instance]
    if {[llength $cells] != 1} {
      puts "FLAT link $instance none"
      continue
    }
    puts "FLAT link $instance [get_property [lindex $cells 0] ref_name]"
  }
}

# parasitics: the top's, then each partition instance's at its own path
foreach {level file} $parasitics {
  if {$level eq $top} {
    read_spef $file
    puts "FLAT spef $top $file"
  } else {
    foreach instance [dict get $instances $level] {
      read_spef -path $instance $file
      puts "FLAT spef $instance $file"
    }
  }
}
report_parasitic_annotation -report_unannotated > $out/annotation.txt

# a driver without parasitics counts only if it has loads
set channel [open $out/annotation.txt]
foreach line [split [read $channel] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects $driver] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts "FLAT unannotated $name $loads"
}
close $channel

# the top's constraints of the mode, on the built trees
foreach {name value} $presets {
  set $name $value
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

check_setup -verbose -unconstrained_endpoints > $out/unconstrained.txt

foreach check $checks {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  puts [format "FLAT slack %s %.2f %.2f" $check [worst_slack -$delay] [total_negative_slack -$delay]]
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $out/$check.paths.txt
  report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -format end > $out/$check.end.txt

  # the watched pins, such as the sensor's inputs, among the endpoints
  set watched [get_pins -quiet $watch -filter "direction == input"]
  set paths [find_timing_paths -path_delay $delay -to $watched -group_path_count 1]
  if {[llength $paths]} {
    puts [format "FLAT watched %s %.2f %s" $check [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
    report_checks -path_delay $delay -to $watched -group_path_count 5 -endpoint_path_count 1 -format end \
      > $out/$check.watched.txt
  } else {
    puts "FLAT watched $check none"
  }

  # paths from one clock to another, where the configuration names pairs
  if {[info exists crossings]} {
    foreach pair $crossings {
      lassign $pair launch capture
      set paths [find_timing_paths -path_delay $delay -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 1]
      if {[llength $paths]} {
        puts [format "FLAT crossing %s %s %s %.2f" $launch $capture $check [get_property [lindex $paths 0] slack]]
      } else {
        puts "FLAT crossing $launch $capture $check none"
      }
    }
  }

  # paths across each partition instance's edge
  foreach level $partitions {
    foreach instance [dict get $instances $level] {
      foreach {side direction} {into input out output} {
        set pins [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"]
        set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
        if {[llength $paths]} {
          puts [format "FLAT edge %s %s %s %.2f" $instance $side $check [get_property [lindex $paths 0] slack]]
        } else {
          puts "FLAT edge $instance $side $check none"
        }
      }
    }
  }
}
puts "FLAT done"
