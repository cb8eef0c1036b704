# figures for the stage summaries

proc path_depth {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash > 0} {
      set cell [string range $name 0 [expr {$slash - 1}]]
      if {[lindex $cells end] ne $cell} {
        lappend cells $cell
      }
    }
  }
  # cells between the launching and the capturing one
  return [expr {max(0, [llength $cells] - 2)}]
}

proc report_worst_paths {count delay} {
  set lines {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend lines [format "%9.1f  %3d  %s -> %s" [get_property $path_end slack] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  return $lines
}

# standard cells without taps and fill, macros, and the core
proc placement_areas {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour
      dict incr counts $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  return [dict create cells $cells cell_area $cell_area macro_area $macro_area core_area $core_area flavours $counts]
}

proc write_stage_summary {file stage} {
  set areas [placement_areas]
  set out [open $file w]
  puts $out "stage $stage"
  puts $out [format "setup wns %.1f ps, tns %.1f ps" [worst_slack -max] [total_negative_slack -max]]
  puts $out [format "hold wns %.1f ps, tns %.1f ps" [worst_slack -min] [total_negative_slack -min]]
  foreach corner $::env(CORNERS) {
    puts $out [format "%s: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts $out [format "cells %d, cell area %.1f um2, macro area %.1f um2, core area %.1f um2" \
    [dict get $areas cells] [dict get $areas cell_area] [dict get $areas macro_area] [dict get $areas core_area]]
  puts $out [format "utilization %.1f%%" [expr {100.0 * ([dict get $areas cell_area] + [dict get $areas macro_area]) / [dict get $areas core_area]}]]
  dict for {flavour count} [dict get $areas flavours] {
    puts $out [format "flavour %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / [dict get $areas cells]}]]
  }
  puts $out "\nworst setup paths: slack, cells between registers, start -> end"
  puts $out [join [report_worst_paths 30 max] \n]
  puts $out "\nworst hold paths"
  puts $out [join [report_worst_paths 10 min] \n]
  close $out
}
