# The top's own chains follow its clock domains: chain k takes the flops
# clocked from the k-th port of SCAN_CHAIN_CLOCKS, through clock gates and
# buffers. The scan outputs are timed at the functional budget, so a chain
# runs out east through every other band of 10.8 um and back west through
# the others, and ends near its ports on the west edge. The scan flop has
# only QN, so every flop inverts the shifted data.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.8 * $dbu)}]

proc stitch_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the port that a clock pin's net comes from, through buffers, inverters
# and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a buffer for a scan port, placed at the object it serves
proc stitch_port_buffer {name object} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [stitch_center $object] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc stitch_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# flops by chain, each with its place along the west edge and its band
set clocks $::env(SCAN_CHAIN_CLOCKS)
set core [$block getCoreArea]
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set chain [lsearch -exact $clocks $root]
  if {$chain < 0} {
    utl::error FLW 980 "[$inst getName] is clocked from '$root', which has no chain."
  }
  lassign [stitch_center $inst] x y
  dict lappend chains $chain [list $y [expr {($x - [$core xMin]) / $band}] [$inst getName] $inst]
}

set chain_file [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < [llength $clocks]} {incr chain} {
  if {![dict exists $chains $chain]} {
    utl::error FLW 981 "Chain $chain has no flops."
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]

  # out through the even bands, back through the odd ones
  set bands {}
  foreach flop [dict get $chains $chain] {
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
  set members {}
  set ascending 1
  foreach b [concat $out $back] {
    set column [lsort -integer -index 0 [lsort -index 2 [dict get $bands $b]]]
    if {!$ascending} {
      set column [lreverse $column]
    }
    lappend members {*}[lmap flop $column { lindex $flop 3 }]
    set ascending [expr {!$ascending}]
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
  set input_net [$scan_in getNet]
  [$input_buffer findITerm A] connect $input_net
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

  # The RTL ties the scan output low until the chain is stitched: the tie
  # cell goes, and the last flop drives the port through a buffer.
  set output_net [$scan_out getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  if {[llength [$output_net getBTerms]] > 1} {
    set output_net [odb::dbNet_create $block "scan_out_$chain"]
    $scan_out disconnect
    $scan_out connect $output_net
  }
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
  utl::info FLW 982 "Scan chain $chain ([lindex $clocks $chain]): [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]."
}
close $chain_file

global_connect
