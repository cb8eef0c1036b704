# spare clusters into the routed layout: filler out, cells placed, inputs tied
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SPARE_ODB) $::env(SPARE_SDC)
source $::env(SPARE_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_DIR)

# free sites are those under filler, merged into runs along each row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set spans {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
# Signal wiring on M1, M2 and their vias stays where it is, and a spare
# under it would find no pin access, so those stretches of a row are not
# free.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set blocked {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni {M1 M2}} {
      continue
    }
    set low [expr {([$shape yMin] / $row_height) * $row_height}]
    for {set y $low} {$y < [$shape yMax]} {incr y $row_height} {
      dict lappend blocked $y [list [$shape xMin] [$shape xMax]]
    }
  }
}

set runs {}
dict for {y list} $spans {
  set merged {}
  foreach span [lsort -integer -index 0 $list] {
    lassign $span low high name
    if {[llength $merged] > 0 && [lindex $merged end 1] == $low} {
      lset merged end 1 $high
      lset merged end 2 [concat [lindex $merged end 2] [list $name]]
    } else {
      lappend merged [list $low $high [list $name]]
    }
  }
  # runs less the wired stretches
  if {[dict exists $blocked $y]} {
    foreach wire [lsort -integer -index 0 [dict get $blocked $y]] {
      lassign $wire wire_low wire_high
      set cut {}
      foreach run $merged {
        lassign $run low high names
        if {$wire_high <= $low || $wire_low >= $high} {
          lappend cut $run
          continue
        }
        if {$wire_low > $low} {
          lappend cut [list $low [expr {$low + (($wire_low - $low) / $site_width) * $site_width}] $names]
        }
        if {$wire_high < $high} {
          lappend cut [list [expr {$high - (($high - $wire_high) / $site_width) * $site_width}] $high $names]
        }
      }
      set merged $cut
    }
  }
  dict set runs $y $merged
}

# Each cell goes to the free run nearest its cluster's position, the widest
# cells first, so that the cluster stays within a few rows. Rows count
# double, because a wire between rows climbs as well.
proc place_spare {inst target_x target_y} {
  upvar runs runs row_orient row_orient site_width site_width block block removed removed
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost 1e18
  dict for {y list} $runs {
    set dy [expr {2 * abs($y - $target_y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set index 0
    foreach run $list {
      lassign $run low high
      if {$high - $low >= $width} {
        set x [expr {min(max($target_x - $width / 2, $low), $high - $width)}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set cost [expr {$dy + abs($x + $width / 2 - $target_x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $index $x]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    utl::error FLW 980 "No free sites for [$inst getName]."
  }
  lassign $best y index x
  lassign [lindex [dict get $runs $y] $index] low high names
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # filler under the cell goes, and the rest of the run stays free
  set west {}
  set east {}
  foreach name $names {
    set filler [$block findInst $name]
    if {$filler eq "NULL"} {
      continue
    }
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed "$name [[$filler getMaster] getName]"
      odb::dbInst_destroy $filler
    } elseif {[$box xMax] <= $x} {
      lappend west $name
    } else {
      lappend east $name
    }
  }
  set list [dict get $runs $y]
  set split {}
  if {$x > $low} {
    lappend split [list $low $x $west]
  }
  if {$x + $width < $high} {
    lappend split [list [expr {$x + $width}] $high $east]
  }
  dict set runs $y [lreplace $list $index $index {*}$split]
}

# cells of each cluster, tie cells first, then by width
set order {}
foreach cell $spare_tie_cells {
  lassign $cell value master
  lappend order [list tie_$value $master [[$db findMaster $master] getWidth]]
}
foreach cell $spare_cells {
  lassign $cell role master
  lappend order [list $role $master [[$db findMaster $master] getWidth]]
}
set order [concat [lrange $order 0 [expr {[llength $spare_tie_cells] - 1}]] \
  [lsort -integer -decreasing -index 2 [lrange $order [llength $spare_tie_cells] end]]]

set removed {}
set tie_nets {}
set table [open $out/spares.tsv w]
puts $table "instance\tmaster\tcluster\tx\ty"
foreach cluster $spare_clusters {
  lassign $cluster number target_x target_y
  set prefix [format "spare_%02d" $number]
  foreach cell $order {
    lassign $cell role master
    set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    place_spare $inst $target_x $target_y
    lassign [$inst getLocation] x y
    puts $table "[$inst getName]\t$master\t$number\t$x\t$y"
  }

  # one tie net for each held value, driven by the cluster's own tie cell
  foreach cell $spare_tie_cells {
    lassign $cell value master
    set net [odb::dbNet_create $block ${prefix}_$value]
    set tie [$block findInst ${prefix}_tie_$value]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend tie_nets ${prefix}_$value
  }
  foreach tie $spare_ties {
    lassign $tie role pin value
    [[$block findInst ${prefix}_$role] findITerm $pin] connect [$block findNet ${prefix}_$value]
  }
}
close $table
utl::info FLW 981 "[llength $spare_clusters] spare clusters placed, [llength $removed] filler cells cleared."

# The gaps left beside the clusters are filled again before the tie nets
# are routed, so the router sees every cell. The filler placer matches
# each gap's threshold implant, so both flavours' filler is offered.
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement -verbose
utl::info FLW 982 "[expr {[llength [$block getInsts]] - $before}] filler cells placed around the spares."

# A database read from a DEF keeps no global connection rules, so the new
# cells' supply pins are joined to the core rails one by one.
set rails [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $rails $type] && [$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $rails $type]
      incr joined
    }
  }
}
utl::info FLW 983 "$joined supply pins of new cells joined to VDD and VSS."

set nets_file [open $out/nets.txt w]
puts $nets_file [join $tie_nets \n]
close $nets_file
set removed_file [open $out/removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file

write_db $::env(RESULTS_DIR)/6_1_spares.odb
write_def $::env(RESULTS_DIR)/6_1_spares.def
