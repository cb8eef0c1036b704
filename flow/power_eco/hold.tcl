# Hold buffers of the routed top taken out where every hold path through
# them keeps the guard band at both corners, the AXI-to-core crossings
# first. A removed buffer's loads move to its input net, whose wires go,
# so until it is routed again the net has no wire delay: the hold slack
# read here is below what the routed net gives.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(HOLD_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(HOLD_SPEF)
read_spef -corner fast $::env(HOLD_SPEF)

set guard $::env(HOLD_GUARD_PS)
set out $::env(ECO_DIR)
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

proc hold_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set value [get_property $pin slack_min]
    if {$value ne "INF" && $value < $worst} {
      set worst $value
    }
  }
  return $worst
}

# each buffer's worst hold path, its clocks and slack
set buffers {}
foreach buffer [get_cells -quiet hold*] {
  set name [get_name $buffer]
  set input [get_pins $name/A]
  set ends [sta::find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set class "other"
  set slack 1e30
  if {[llength $ends] > 0} {
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    set launch [get_name [sta::get_property $end startpoint_clock]]
    set capture [get_name [sta::get_property $end endpoint_clock]]
    if {[lsort [list $launch $capture]] eq {clk s_axi_aclk}} {
      set class "crossing"
    }
  }
  lappend buffers [list $name $class $slack]
}
set buffers [concat \
  [lsort -real -decreasing -index 2 [lsearch -all -inline -index 1 $buffers crossing]] \
  [lsort -real -decreasing -index 2 [lsearch -all -inline -index 1 $buffers other]]]
utl::info FLW 984 "[llength $buffers] hold buffers, [llength [lsearch -all -index 1 $buffers crossing]] on AXI-to-core crossings."

set trials [open $out/trials.tsv w]
set removed {}
set touched {}
set removed_nets {}
set freed {}
foreach entry $buffers {
  lassign $entry name class slack
  if {$slack < $guard} {
    puts $trials [join [list $name $class [format %.1f $slack] - under_guard] \t]
    continue
  }
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {$input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] > 0} {
    puts $trials [join [list $name $class [format %.1f $slack] - port] \t]
    continue
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads [$iterm getInst] [$iterm getMTerm]
    }
  }
  set siblings {}
  foreach iterm [$input_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
      lappend siblings [get_pins [$iterm getName /]]
    }
  }
  set sibling_slack [hold_slack $siblings]

  # the edit
  set input_name [$input_net getName]
  set output_name [$output_net getName]
  set master [[$inst getMaster] getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  disconnect_pin $output_name $name/Y
  disconnect_pin $input_name $name/A
  set load_pins {}
  foreach {load mterm} $loads {
    set pin "[$load getName]/[$mterm getName]"
    disconnect_pin $output_name $pin
    connect_pin $input_name $pin
    lappend load_pins [get_pins $pin]
  }
  delete_instance $name

  set after [hold_slack $load_pins]
  set sibling_after [hold_slack $siblings]
  set accepted [expr {$after >= $guard && $sibling_after >= min($guard, $sibling_slack)}]
  puts $trials [join [list $name $class [format %.1f $slack] [format %.1f [expr {min($after, $sibling_after)}]] \
    [expr {$accepted ? "removed" : "kept"}]] \t]
  if {$accepted} {
    lappend removed [list $name $master $class [format %.1f $slack] [format %.1f $after]]
    dict set touched $input_name 1
    lappend removed_nets $output_name
    delete_net $output_name
    continue
  }

  # taken back; the output net kept its wires
  make_instance $name $master
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  foreach {load mterm} $loads {
    set pin "[$load getName]/[$mterm getName]"
    disconnect_pin $input_name $pin
    connect_pin $output_name $pin
  }
  connect_pin $input_name $name/A
  connect_pin $output_name $name/Y
}
close $trials
utl::info FLW 985 [format "%d hold buffers removed, %d on crossings; setup %.1f to %.1f ps, hold %.1f to %.1f ps." \
  [llength $removed] [llength [lsearch -all -index 2 $removed crossing]] \
  $start_setup [worst_slack -max] $start_hold [worst_slack -min]]

# sites of removed buffers are filled again
set fill {}
foreach cell $::env(FILL_CELLS) {
  if {[string match *_75t_L $cell]} {
    lappend fill $cell
  }
}
filler_placement $fill
check_placement -verbose

# the layout was read from DEF, which keeps no connection rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern "^$::env(SENSOR_INSTANCE)\$" -pin_pattern {^VDD_SNS$} -power
global_connect

set nets_file [open $out/nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $nets_file $name
}
close $nets_file
set list [open $out/removed.txt w]
foreach entry $removed {
  puts $list [join $entry \t]
}
close $list
set list [open $out/removed_nets.txt w]
puts -nonewline $list [join $removed_nets \n]
close $list

write_db $::env(RESULTS_DIR)/6_1_hold.odb
write_def $::env(RESULTS_DIR)/6_1_hold.def
