# Routing of the patch's nets alone. Every other net is turned into a
# special net with its wires as special shapes, so the router keeps off them
# and cannot move them; only the patch's nets are taken from this session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ODB) $::env(ROUTE_SDC)

set block [ord::get_db_block]
# the patch's nets, and held nets that an earlier round found in the way;
# their wires, where they have some, stay and gain the new branches
set touched {}
foreach file {nets.txt neighbours.txt} {
  set nets_file [open $::env(ECO_DIR)/$file]
  foreach name [split [string trim [read $nets_file]] \n] {
    if {$name ne ""} {
      dict set touched $name 1
    }
  }
  close $nets_file
}

# a net's wire as special shapes of the same net
set shape [odb::dbShape]
proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      set origin [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$::shape xMin] - [$origin xMin]}] \
        [expr {[$::shape yMin] - [$origin yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] \
        [$::shape xMax] [$::shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

# A patch net that only gains pins keeps its wire, which the router loads
# and adds the branch to. Its wires must lie on the layers it may use.
set held 0
set converted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  hold_wire $net
  $net setSpecial
  lappend converted $net
  incr held
}
utl::info FLW 972 "$held nets held as special nets, [dict size $touched] nets to route."

set_thread_count $::env(NUM_CORES)
source $::env(PLATFORM_DIR)/fastroute.tcl

global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(ROUTE_STEM)_congestion.rpt
set report $::env(REPORTS_DIR)/$::env(ROUTE_STEM)_drc.rpt
file delete $report
# Without timing, first nets keep to the layers of their guides, so new
# wiring stays below ECO_TOP_LAYER while the nets' own wires on it stay.
detailed_route -output_drc $report -verbose 1 -top_routing_layer $::env(ECO_TOP_LAYER) -no_timing \
  -first_nets [dict keys $touched]
write_def $::env(RESULTS_DIR)/$::env(ROUTE_STEM)_routed.def

# held nets within 0.3 um of what is left are routed again in the next round
set count 0
set windows {}
set reach [$block micronsToDbu 0.3]
if {[file exists $report]} {
  set drc [open $report]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend windows [list [expr {[$block micronsToDbu $x1] - $reach}] [expr {[$block micronsToDbu $y1] - $reach}] \
        [expr {[$block micronsToDbu $x2] + $reach}] [expr {[$block micronsToDbu $y2] + $reach}]]
    }
  }
  close $drc
}
set blocking {}
if {[llength $windows] > 0} {
  foreach net $converted {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        foreach window $windows {
          lassign $window x1 y1 x2 y2
          if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
            dict set blocking [$net getName] 1
          }
        }
      }
    }
  }
}
set blocking_file [open $::env(ECO_DIR)/blocking.txt w]
puts -nonewline $blocking_file [join [dict keys $blocking] \n]
close $blocking_file
utl::info FLW 973 "$count routing violations left, [dict size $blocking] held nets beside them."
