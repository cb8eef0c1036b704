# timing of the patch with the sign-off parasitics: the paths through each
# patch net and the new register, each ECO stage's delay, and the skew of
# the clock leaf that the register joined
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
read_spef -corner slow $::env(REPORT_SPEF_SS)
read_spef -corner fast $::env(REPORT_SPEF_FF)

set report [open $::env(REPORT_FILE) w]
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# The clock's arrival at a register, from the launch of its latest path,
# since pin properties are not kept per corner.
proc clock_arrival {pin corner} {
  set file $::env(REPORT_FILE).path
  report_checks -from $pin -path_delay max -corner $corner -format full_clock_expanded -digits 2 > $file
  set text [read [set channel [open $file]]]
  close $channel
  file delete $file
  set name [string map {[ \\[ ] \\] $ \\$ . \\.} [get_full_name $pin]]
  if {![regexp -line "^\\s+\\S+\\s+(\\S+) \\^ $name " $text -> arrival]} {
    utl::error FLW 1022 "no clock arrival at [get_full_name $pin] at the $corner corner"
  }
  return $arrival
}

# the clock leaf's sinks, latest and earliest arrival at each corner
set leaf [get_nets $::env(REPORT_LEAF)]
set sinks [get_pins -of_objects $leaf -filter "direction==input"]
foreach corner {slow fast} {
  set arrivals {}
  foreach pin $sinks {
    lappend arrivals [clock_arrival $pin $corner]
  }
  set arrivals [lsort -real $arrivals]
  puts $report [format "leaf\t%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $corner $::env(REPORT_LEAF) [llength $sinks] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# worst setup at the slow corner and hold at the fast one through each net
if {$::env(REPORT_NETS) ne ""} {
  set listing [open $::env(REPORT_NETS)]
  set names [split [string trim [read $listing]] \n]
  close $listing
  foreach name $names {
    foreach {corner delay} {slow max fast min} {
      set paths [find_timing_paths -through [get_nets $name] -path_delay $delay -corner $corner -group_path_count 1]
      if {[llength $paths] == 0} {
        puts $report [format "net\t%s\t%s\t%s\tunconstrained" $name $corner $delay]
        continue
      }
      set path [lindex $paths 0]
      puts $report [format "net\t%s\t%s\t%s\t%s\t%s\t%s" $name $corner $delay [ps [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
}

# into and out of the new registers
foreach register $::env(REPORT_REGISTERS) {
  foreach {label pins} [list into [get_pins $register/D] out [get_pins $register/QN]] {
    foreach {corner delay} {slow max fast min} {
      set direction [expr {$label eq "into" ? "-to" : "-from"}]
      set path [lindex [find_timing_paths $direction $pins -path_delay $delay -corner $corner -group_path_count 1] 0]
      puts $report [format "register\t%s\t%s\t%s\t%s\t%s\t%s\t%s" $register $label $corner $delay [ps [$path slack]] \
        [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
    }
  }
}

# each ECO stage at the slow corner: the driver's delay and the wire's to
# the new load, on the worst path through both
if {$::env(REPORT_STAGES) ne ""} {
  set listing [open $::env(REPORT_STAGES)]
  foreach line [split [string trim [read $listing]] \n] {
    lassign [split $line \t] name driver load
    set paths [find_timing_paths -through [get_pins $driver] -through [get_pins $load] -path_delay max \
      -corner slow -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "stage\t%s\t%s\t%s\tunconstrained" $name $driver $load]
      continue
    }
    # arrivals are in ps; a register's output starts the path, so its
    # clock-to-output delay is not split off
    set previous ""
    set gate "-"
    set wire "-"
    set at_driver ""
    foreach point [get_property [lindex $paths 0] points] {
      set pin [get_full_name [get_property $point pin]]
      set arrival [get_property $point arrival]
      if {$pin eq $driver} {
        if {$previous ne ""} {
          set gate [format %.1f [expr {$arrival - $previous}]]
        }
        set at_driver $arrival
      }
      if {$pin eq $load && $at_driver ne ""} {
        set wire [format %.1f [expr {$arrival - $at_driver}]]
      }
      set previous $arrival
    }
    puts $report [format "stage\t%s\t%s\t%s\t%s\t%s" $name $driver $load $gate $wire]
  }
  close $listing
}
close $report
