# any fault ends the run with status 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb 2_floorplan.sdc

set block [ord::get_db_block]
set faults {}

# constraints: the project's SDC read again, and every endpoint timed
with_output_to_variable unmatched {read_sdc $::env(SDC_FILE)}
foreach line [split $unmatched \n] {
  if {[string match "*not found*" $line] || [string match "*does nothing*" $line]} {
    lappend faults "constraint: $line"
  }
}
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[string match "*unconstrained*" $unconstrained]} {
  lappend faults "unconstrained endpoints:\n$unconstrained"
}

# macros: fixed, inside the core, apart from each other, pins kept in y
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro $name is [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
}

# supplies: every supply pin on its net, and each net's grid in one piece
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open"
    } elseif {[$net getSigType] ne $type} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

# the stage as netlist and DEF, for the equivalence check and the early sign-off
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/$::env(CHECK_STAGE).v
write_def $::env(RESULTS_DIR)/$::env(CHECK_STAGE).def

foreach fault $faults {
  puts "FAULT $fault"
}
puts "[llength $faults] faults in $::env(CHECK_STAGE)"
if {[llength $faults]} {
  exit 1
}
