source $::env(FLOW_DIR)/common/reports.tcl

# The insertion delay of a partition's view at the slow corner: its
# max_clock_tree_path arc, midway between rise and fall, at the slew that
# the tree aims at on its leaves.
proc table_value {text template values slew} {
  set pattern {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]*)"\)}
  regexp [string map [list TEMPLATE $template] $pattern] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc view_insertion {master slew} {
  foreach file $::env(SLOW_LIB_FILES) {
    if {[file tail $file] ne "${master}_ss.lib"} continue
    set text [read [set channel [open $file]]]
    close $channel
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\);\s*\}\s*cell_fall\((\w+)\) \{\s*values\("([^"]*)"\)} \
        $text -> rise_template rise fall_template fall]} {
      utl::error FLW 991 "$file has no max_clock_tree_path on its clock pin."
    }
    return [expr {([table_value $text $rise_template $rise $slew] + [table_value $text $fall_template $fall $slew]) / 2}]
  }
  utl::error FLW 992 "No slow-corner view of $master."
}

# SRAMs on the early branch, then each partition on the tap that brings its
# registers level with the top's
set block [ord::get_db_block]
set taken_off $::sram_clock_nets
set sram_lead $::env(SRAM_CLOCK_LEAD)
set ::sram_clock_nets [dict filter $taken_off script {name net_name} {
  expr {[[[$block findInst $name] getMaster] getName] in $::env(MACRO_NAMES)}
}]
attach_sram_clocks
dict for {name net_name} $taken_off {
  set master [[[$block findInst $name] getMaster] getName]
  if {$master ni $::env(PARTITIONS)} continue
  set ::env(SRAM_CLOCK_LEAD) [view_insertion $master $::env(CLOCK_LEAF_SLEW)]
  set ::sram_clock_nets [dict create $name $net_name]
  attach_sram_clocks
}
set ::env(SRAM_CLOCK_LEAD) $sram_lead
set ::sram_clock_nets $taken_off
detailed_placement
estimate_parasitics -placement
report_sram_clocks

# The AXI tree drives a few hundred registers and comes out far shallower
# than the core tree. Every crossing between the two would then take hold
# cells worth the difference at the fast corner, which cost two to three
# times as much at the slow one, so buffers at the AXI port bring its
# registers to the core registers' mean arrival.
proc domain_clock_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $::sram_clock_pins} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set axi_port [$block findBTerm s_axi_aclk]
lassign [$axi_port getFirstPinLocation] found port_x port_y
set delay_x [expr {min(max($port_x, [$core xMin]), [$core xMax]) / double($dbu)}]
set delay_y [expr {min(max($port_y, [$core yMin]), [$core yMax]) / double($dbu)}]
estimate_parasitics -placement
set lag [expr {[domain_clock_mean clk] - [domain_clock_mean s_axi_aclk]}]
set stages 0
while {$lag > $::env(AXI_CLOCK_TOLERANCE) && $stages < 32} {
  set delay [insert_buffer -net [[$axi_port getNet] getName] -buffer_cell $::env(AXI_CLOCK_DELAY_CELL) \
    -buffer_name axi_clock_delay -net_name axi_clock_delay -location [list $delay_x $delay_y]]
  foreach pin {A Y} {
    [[$delay findITerm $pin] getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
  set lag [expr {[domain_clock_mean clk] - [domain_clock_mean s_axi_aclk]}]
  incr stages
}
utl::info FLW 993 [format "AXI clock delayed by %d buffers, %.1f ps behind the core registers' mean." $stages $lag]

# scan chains by clock leaf, ahead of hold repair
source $::env(FLOW_DIR)/common/scan_reorder.tcl
reorder_chains_by_leaf $::env(REPORTS_DIR)/scan_chains.txt

# Port budgets count from the registers' mean clock arrival, which only
# the built tree gives, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 100
detailed_placement
estimate_parasitics -placement

report_sram_clocks
write_def $::env(RESULTS_DIR)/4_cts.def
write_stage_summary $::env(REPORTS_DIR)/4_cts_summary.txt "clock tree"
report_clock_skew > $::env(REPORTS_DIR)/4_cts_skew.txt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_cts_paths.txt
