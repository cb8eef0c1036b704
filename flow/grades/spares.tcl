source $::env(LEVEL_POST_GLOBAL_PLACE_TCL)

# Spare clusters go in once the chains are stitched, so their registers
# stay off the chains, and ahead of detailed placement, which legalizes the
# other cells around them.
set block [ord::get_db_block]
set db [ord::get_db]

# the spares are RVT, which a database from an LVT and SLVT synthesis lacks
set masters [lmap entry $::env(SPARE_CELLS) { lindex [split $entry =] 1 }]
lappend masters $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW)
if {[$db findMaster [lindex $masters 0]] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach master [lsort -unique $masters] {
  if {[$db findMaster $master] eq "NULL" || [get_lib_cells -quiet $master] eq ""} {
    utl::error FLW 1030 "No LEF or Liberty for the spare cell $master."
  }
}

# plan
set plan_def $::env(OBJECTS_DIR)/spares_gp.def
write_def $plan_def
set lefs {}
foreach lef $::env(ADDITIONAL_LEFS) {
  lappend lefs --lef $lef
}
puts [exec python3 $::env(PROJECT_DIR)/scripts/spare_sites.py --level $::env(DESIGN_NAME) --def $plan_def {*}$lefs \
  --reach-table $::env(SPARE_REACH_TABLE) --budget-ps $::env(SPARE_REACH_BUDGET_PS) --fanout $::env(SPARE_REACH_FANOUT) \
  --spread-um $::env(SPARE_SPREAD_UM) --cells {*}$::env(SPARE_CELLS) \
  --tie-high $::env(SPARE_TIE_HIGH) --tie-low $::env(SPARE_TIE_LOW) \
  --tcl $::env(OBJECTS_DIR)/spare_plan.tcl --json $::env(REPORTS_DIR)/spare_plan.json 2>@ stderr]
source $::env(OBJECTS_DIR)/spare_plan.tcl

# free runs of sites in each row, each run {low high origin}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set runs {}
set row_orient {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend runs [$box yMin] [list [$box xMin] [$box xMax] [lindex [$row getOrigin] 0]]
  dict set row_orient [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $runs]]

proc cut_runs {x_low y_low x_high y_high} {
  upvar runs runs row_ys row_ys row_height row_height site_width site_width
  set first [lsearch -integer -sorted -bisect $row_ys [expr {$y_low - $row_height}]]
  foreach y [lrange $row_ys [expr {max($first, 0)}] end] {
    if {$y >= $y_high} {
      break
    }
    if {$y + $row_height <= $y_low} {
      continue
    }
    set kept {}
    foreach run [dict get $runs $y] {
      lassign $run low high origin
      if {$x_high <= $low || $x_low >= $high} {
        lappend kept $run
        continue
      }
      set west [expr {$origin + (($x_low - $origin) / $site_width) * $site_width}]
      set east [expr {$origin + (($x_high - $origin + $site_width - 1) / $site_width) * $site_width}]
      if {$west > $low} {
        lappend kept [list $low $west $origin]
      }
      if {$east < $high} {
        lappend kept [list $east $high $origin]
      }
    }
    dict set runs $y $kept
  }
}

# fixed cells, macros with their halos, and placement blockages
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    cut_runs [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    cut_runs [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  cut_runs [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Each cell takes the free run nearest its cluster's centre, with a row
# counted double because a wire between rows also climbs.
proc place_spare {inst centre_x centre_y} {
  upvar runs runs row_ys row_ys row_orient row_orient row_height row_height site_width site_width
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost Inf
  foreach y $row_ys {
    set climb [expr {2 * abs($y + $row_height / 2 - $centre_y)}]
    if {$climb >= $best_cost} {
      if {$y > $centre_y} {
        break
      }
      continue
    }
    foreach run [dict get $runs $y] {
      lassign $run low high origin
      if {$high - $low < $width} {
        continue
      }
      set x [expr {$origin + round(double($centre_x - $width / 2 - $origin) / $site_width) * $site_width}]
      set x [expr {min(max($x, $low), $high - $width)}]
      set cost [expr {$climb + abs($x + $width / 2 - $centre_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 1031 "No free sites for [$inst getName]."
  }
  lassign $best x y
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  cut_runs $x $y [expr {$x + $width}] [expr {$y + $row_height}]
}

# tie cells first, at the centre, then the widest cells
set order {}
foreach cell $spare_tie_cells {
  lassign $cell value master
  lappend order [list tie_$value $master]
}
set logic {}
foreach cell $spare_cells {
  lassign $cell role master
  lappend logic [list $role $master [[$db findMaster $master] getWidth]]
}
foreach cell [lsort -integer -decreasing -index 2 $logic] {
  lappend order [lrange $cell 0 1]
}

set clock [$block findBTerm $::env(SPARE_CLOCK_PORT)]
if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
  utl::error FLW 1032 "No clock net at port $::env(SPARE_CLOCK_PORT)."
}
set clock [$clock getNet]

# The spread is the margin that the lattice leaves for a cluster's own
# extent, so a cell placed farther out breaks the planned coverage.
set spread [expr {round($::env(SPARE_SPREAD_UM) * [$block getDbUnitsPerMicron])}]
set table [open $::env(REPORTS_DIR)/spares.tsv w]
puts $table "instance\tmaster\tcluster\tx\ty"
set farthest 0
foreach cluster $spare_clusters {
  lassign $cluster number centre_x centre_y
  set prefix [format "spare_%02d" $number]
  foreach cell $order {
    lassign $cell role master
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    if {$inst eq "NULL"} {
      utl::error FLW 1033 "Cannot create ${prefix}_$role."
    }
    place_spare $inst $centre_x $centre_y
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {$distance > $spread} {
      utl::error FLW 1034 "[$inst getName] lies [expr {$distance / double([$block getDbUnitsPerMicron])}] um from its cluster's centre."
    }
    set farthest [expr {max($farthest, $distance)}]
    lassign [$inst getLocation] x y
    puts $table "[$inst getName]\t$master\t$number\t$x\t$y"
  }

  foreach cell $spare_tie_cells {
    set value [lindex $cell 0]
    set net [odb::dbNet_create $block ${prefix}_$value]
    foreach iterm [[$block findInst ${prefix}_tie_$value] getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
  }
  foreach tie $spare_ties {
    lassign $tie role pin value
    [[$block findInst ${prefix}_$role] findITerm $pin] connect [$block findNet ${prefix}_$value]
  }
  foreach pin $spare_clocked {
    lassign $pin role name
    [[$block findInst ${prefix}_$role] findITerm $name] connect $clock
  }
}
close $table

global_connect
set cells [expr {[llength $spare_clusters] * [llength $order]}]
utl::info FLW 1035 "[llength $spare_clusters] spare clusters, $cells cells placed FIRM, each cell within\
  [expr {$farthest / double([$block getDbUnitsPerMicron])}] um of its cluster's centre, registers on [$clock getName]."
