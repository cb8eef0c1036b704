# netlist and placement edits of the rule write ECO on the released routed top
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_released.odb 6_0_released.sdc
source $::env(ECO_PLAN)

set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(ECO_DIR)

# The new cones join a signal at a branch of its tree: the output of a
# buffer, or of a pair of inverters, that the signal drives. The driver's own
# net starts every path of the signal, which a new load would slow, so it is
# taken only where the signal has no branch. Among the branches the one
# nearest to the changed registers is taken, so the tree's trunk takes no
# long new wire.
set anchor_x 0
set anchor_y 0
foreach move $eco_moves {
  lassign [[$block findInst [lindex $move 0]] getLocation] x y
  incr anchor_x $x
  incr anchor_y $y
}
set anchor_x [expr {$anchor_x / [llength $eco_moves]}]
set anchor_y [expr {$anchor_y / [llength $eco_moves]}]

# the nets of the layout that carry the value of a net one stage on: behind
# a buffer, and behind an inverter and a second inverter
proc branches {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![dict exists $::released [$inst getName]]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[string match BUF* $master]} {
      lappend found [list $inst $output]
    } elseif {$output ne "NULL"} {
      foreach second [$output getITerms] {
        set other [$second getInst]
        if {[$second isInputSignal] && [dict exists $::released [$other getName]]
            && [string match INV* [[$other getMaster] getName]]} {
          lappend found [list $other [[$other findITerm Y] getNet]]
        }
      }
    }
  }
  return $found
}

proc nearest_branch {net} {
  set best $net
  set best_distance 1e18
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach branch [branches $current] {
      lassign $branch inst output
      if {$output eq "NULL"} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $::anchor_x) + abs($y - $::anchor_y)}]
      if {$distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
      lappend queue $output
    }
  }
  return $best
}

# A signal of the layout reaches the new cones through a buffer of its own,
# placed at the driver of the branch, so the branch takes one pin and almost
# no wire however far the cones lie.
set isolation {}
proc isolated {block branch} {
  if {[dict exists $::isolation [$branch getName]]} {
    return [lindex [dict get $::isolation [$branch getName]] 1]
  }
  set index [dict size $::isolation]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(ECO_ISOLATION_CELL)] \
    $::env(ECO_PREFIX)_isolation_$index]
  set output [odb::dbNet_create $block $::env(ECO_PREFIX)_isolation_net_$index]
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $output
  set x $::anchor_x
  set y $::anchor_y
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
    }
  }
  dict set ::isolation [$branch getName] [list $buffer $output $x $y]
  dict set ::touched [$branch getName] 1
  dict set ::touched [$output getName] 1
  return $output
}

proc eco_source {block kind args} {
  switch $kind {
    new { return [$block findNet [lindex $args 0]] }
    pin {
      lassign $args inst_name pin
      set inst [$block findInst $inst_name]
      return [isolated $block [nearest_branch [[$inst findITerm $pin] getNet]]]
    }
    port {
      return [isolated $block [nearest_branch [[$block findBTerm [lindex $args 0]] getNet]]]
    }
  }
}

# the released placement and its cells
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [$inst getPlacementStatus]
}

# new cells and nets
set touched {}
foreach cell $eco_cells {
  lassign $cell name master
  odb::dbInst_create $block [$db findMaster $master] $name
}
foreach name $eco_nets {
  odb::dbNet_create $block $name
  dict set touched $name 1
}
foreach connection $eco_connections {
  lassign $connection inst_name pin kind
  set net [eco_source $block $kind {*}[lrange $connection 3 end]]
  [[$block findInst $inst_name] findITerm $pin] connect $net
  dict set touched [$net getName] 1
}

# registers onto their new cones
set old_nets {}
foreach move $eco_moves {
  lassign $move inst_name pin kind
  set iterm [[$block findInst $inst_name] findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  set net [eco_source $block $kind {*}[lrange $move 3 end]]
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Sweep the old cones: a combinational cell whose outputs drive nothing is
# removed, back to registers, macros and ports.
set removed {}
set removed_nets {}
set freed {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    dict set touched [$net getName] 1
    continue
  }
  if {$driver eq "NULL"} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [llength [$driver getITerms]] == 0} {
    dict set touched [$net getName] 1
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set live 1
    }
  }
  if {$live} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed "[$driver getName] [$master getName] removed"
  set box [$driver getBBox]
  lappend freed [list [$box yMin] [$box xMin] [$box xMax]]
  dict unset touched [$net getName]
  lappend removed_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}

# the 1.4 layout was read from DEF, which keeps no connection rules
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SNS -inst_pattern "^$::env(SENSOR_INSTANCE)\$" -pin_pattern {^VDD_SNS$} -power
global_connect

# New cells start at the mean of the pins they connect to, a few passes
# over the cone, and are then legalized into sites freed of filler.
set start_x $anchor_x
set start_y $anchor_y
set new_insts {}
foreach cell $eco_cells {
  set inst [$block findInst [lindex $cell 0]]
  $inst setLocation $start_x $start_y
  lappend new_insts $inst
}
set cone_insts $new_insts
dict for {name item} $isolation {
  lassign $item buffer output x y
  $buffer setLocation $x $y
  lappend new_insts $buffer
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $cone_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Sites that a new cell may take: those under filler, and those that the
# sweep freed, each row's runs sorted by x.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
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
foreach site $freed {
  lassign $site y low high
  dict lappend spans $y [list $low $high ""]
}
set runs {}
dict for {y list} $spans {
  set merged {}
  foreach span [lsort -integer -index 0 $list] {
    lassign $span low high name
    if {[llength $merged] > 0 && [lindex $merged end 1] == $low} {
      lset merged end 1 $high
      if {$name ne ""} {
        lset merged end 2 [concat [lindex $merged end 2] [list $name]]
      }
    } else {
      lappend merged [list $low $high [expr {$name eq "" ? {} : [list $name]}]]
    }
  }
  dict set runs $y $merged
}

# Each new cell goes into the nearest run that holds it, largest cells
# first, one site clear of the cells at either end of the run. A new cell
# that abuts a placed one can be left with a pin whose access points the
# neighbour's pins and vias all block.
set pad $site_width
set order {}
foreach inst $new_insts {
  lappend order [list [[$inst getMaster] getWidth] $inst]
}
set cleared 0
set search [$block micronsToDbu 30.0]
foreach item [lsort -integer -decreasing -index 0 $order] {
  lassign $item width inst
  lassign [$inst getLocation] target_x target_y
  set best {}
  set best_cost 1e18
  dict for {y list} $runs {
    set dy [expr {abs($y - $target_y)}]
    if {$dy >= $best_cost || $dy > $search} {
      continue
    }
    set index 0
    foreach run $list {
      lassign $run low high
      if {$high - $low >= $width + 2 * $pad} {
        set x [expr {min(max($target_x, $low + $pad), $high - $width - $pad)}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set cost [expr {$dy + abs($x - $target_x)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $y $index $x]
        }
      }
      incr index
    }
  }
  if {$best eq {}} {
    utl::error FLW 971 "No free sites for [$inst getName]."
  }
  lassign $best y index x
  lassign [lindex [dict get $runs $y] $index] low high names
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # filler under the cell goes; what it leaves is filled again later
  set keep {}
  foreach name $names {
    set filler [$block findInst $name]
    if {$filler eq "NULL"} {
      continue
    }
    set box [$filler getBBox]
    if {[$box xMax] > $x && [$box xMin] < $x + $width} {
      lappend removed "$name [[$filler getMaster] getName] filler"
      odb::dbInst_destroy $filler
      incr cleared
    } else {
      lappend keep $name
    }
  }
  set list [dict get $runs $y]
  set split {}
  if {$x > $low} {
    lappend split [list $low $x $keep]
  }
  if {$x + $width < $high} {
    lappend split [list [expr {$x + $width}] $high $keep]
  }
  dict set runs $y [lreplace $list $index $index {*}$split]
}
utl::info FLW 970 "[llength $new_insts] new cells placed, $cleared filler cells cleared."
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 974 "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net."
    }
  }
}

# wires of the touched nets go, to be routed again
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

set isolation_file [open $out/isolation.txt w]
dict for {name item} $isolation {
  puts $isolation_file "[[lindex $item 0] getName] $name"
}
close $isolation_file

set added_file [open $out/added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    puts $added_file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $added_file
set removed_file [open $out/removed.txt w]
puts $removed_file [join $removed \n]
close $removed_file
set removed_file [open $out/removed_nets.txt w]
puts $removed_file [join $removed_nets \n]
close $removed_file

write_db $::env(RESULTS_DIR)/6_1_eco_edit.odb
write_def $::env(RESULTS_DIR)/6_1_eco_edit.def
