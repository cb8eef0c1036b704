# Scan chains are stitched by location after the first global placement.
# The flops are split along the edge that holds the scan ports into
# SCAN_CHAINS groups of equal size. Within a group the chain runs out from
# that edge through every other band parallel to it and back through the
# bands between, so both ends lie near the ports. The scan flop has only QN,
# so every flop inverts the shifted data.
set block [ord::get_db_block]
set core [$block getCoreArea]
set band [expr {round(10.8 * [$block getDbUnitsPerMicron])}]

proc stitch_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# a buffer for a scan port, placed at the object it serves, so that it
# drives the long wire
proc stitch_port_buffer {name object} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [stitch_center $object] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the constant that drives a scan output in the RTL, and what only it fed
proc stitch_free_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set alone 1
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set alone 0
        }
      }
      if {$alone} {
        set inputs {}
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
            stitch_free_net $input
          }
          if {[llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
            odb::dbNet_destroy $input
          }
        }
      }
    }
  }
}

# the edge of the scan ports, and each flop's place along it and off it
set chains $::env(SCAN_CHAINS)
set die [$block getDieArea]
lassign [stitch_center [$block findBTerm "scan_in\[0\]"]] pin_x pin_y
set edge [lindex [lsort -integer -index 1 [list \
  [list W [expr {$pin_x - [$die xMin]}]] [list E [expr {[$die xMax] - $pin_x}]] \
  [list S [expr {$pin_y - [$die yMin]}]] [list N [expr {[$die yMax] - $pin_y}]]]] 0 0]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [stitch_center $inst] x y
    switch $edge {
      W { set along $y; set off [expr {$x - [$core xMin]}] }
      E { set along $y; set off [expr {[$core xMax] - $x}] }
      S { set along $x; set off [expr {$y - [$core yMin]}] }
      N { set along $x; set off [expr {[$core yMax] - $y}] }
    }
    lappend flops [list $along [expr {$off / $band}] [$inst getName] $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 930 "$count scan flops for $chains chains."
}
set flops [lsort -integer -index 0 [lsort -index 2 $flops]]

# out through the even bands, back through the odd ones, each band
# crossed in the direction that continues from the last
proc stitch_order {group} {
  set bands {}
  foreach flop $group {
    dict lappend bands [lindex $flop 1] $flop
  }
  set out {}
  set back {}
  foreach b [lsort -integer [dict keys $bands]] {
    if {$b % 2} {
      set back [linsert $back 0 $b]
    } else {
      lappend out $b
    }
  }
  set route [concat $out $back]
  set order {}
  set ascending 1
  foreach b $route {
    set members [lsort -integer -index 0 [dict get $bands $b]]
    if {!$ascending} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap flop $members { lindex $flop 3 }]
    set ascending [expr {!$ascending}]
  }
  return $order
}

# the chains in shift order, for the shift simulation
set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [stitch_order [lrange $flops $first $last]]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 931 "Chain $chain has no scan_in or scan_out port."
  }
  set in_pin [stitch_center $scan_in]
  set out_pin [stitch_center $scan_out]
  set head [stitch_center [lindex $members 0]]
  set tail [stitch_center [lindex $members end]]
  if {[stitch_distance $in_pin $tail] + [stitch_distance $out_pin $head] < [stitch_distance $in_pin $head] + [stitch_distance $out_pin $tail]} {
    set members [lreverse $members]
  }

  # scan_in, through a buffer, to the first flop
  set input_buffer [stitch_port_buffer "scan_in_buffer_$chain" $scan_in]
  [$input_buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "scan_chain_${chain}_0"]
  [$input_buffer findITerm Y] connect $net
  [[lindex $members 0] findITerm SI] connect $net

  # each flop to the next
  for {set index 1} {$index < [llength $members]} {incr index} {
    set source [[lindex $members [expr {$index - 1}]] findITerm QN]
    set net [$source getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $source connect $net
    }
    [[lindex $members $index] findITerm SI] connect $net
  }

  # the last flop, through a buffer, to scan_out
  set output_net [$scan_out getNet]
  stitch_free_net $output_net
  set output_buffer [stitch_port_buffer "scan_out_buffer_$chain" [lindex $members end]]
  set source [[lindex $members end] findITerm QN]
  if {[$source getNet] eq "NULL"} {
    $source connect [odb::dbNet_create $block "scan_chain_${chain}_end"]
  }
  [$output_buffer findITerm A] connect [$source getNet]
  [$output_buffer findITerm Y] connect $output_net

  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  foreach member $members {
    puts $chain_file "  [$member getName]"
  }
  utl::info FLW 932 "Scan chain $chain: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]."
}
close $chain_file

global_connect
