# Chains are stitched by location before the clock tree exists, so one
# shift step often runs between flops on different leaves, and the derate
# on their unshared clock paths asks for hold cells. Once the tree is
# built, each chain is reordered so that the flops of one leaf follow each
# other. Chain membership, ends and scan ports stay as stitched.
proc scan_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# buffers and delay cells that repair puts on nets
proc scan_is_buffer {inst} {
  return [string match {[BH][UB]*} [[$inst getMaster] getName]]
}

# the flop whose scan input a net reaches, directly or through buffers that
# repair put on the shift path
proc scan_next_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth >= 16} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [scan_is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [scan_next_flop $output [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# the pin on a net (a buffer's input, or the port itself) that leads
# through buffers to the port
proc scan_toward_port {net port} {
  if {$net eq "NULL"} {
    return ""
  }
  if {[$port getNet] eq $net} {
    return $port
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match {[BH][UB]*} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [scan_toward_port $output $port] ne ""} {
        return $iterm
      }
    }
  }
  return ""
}

# a net left without loads goes, with the buffers that only drove it
proc scan_drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[scan_is_buffer $inst]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      scan_drop_unloaded $input
    }
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}

proc reorder_chains_by_leaf {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel

  # each chain traced from its scan input port, so that the order is the
  # netlist's even when the report is older than the database
  set chains {}
  foreach line $lines {
    if {[string match "chain *" $line]} {
      lappend chains $line
    }
  }

  set written {}
  set hops_before 0
  set hops_after 0
  foreach header $chains {
    set number [lindex $header 1]
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 944 "No scan ports for '$header'."
    }
    set net [$scan_in getNet]
    set members {}
    while {1} {
      set next [scan_next_flop $net 0]
      if {$next eq "" || [llength $members] > [lindex $header 4]} {
        break
      }
      lappend members $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
    if {[llength $members] != [lindex $header 4]} {
      utl::error FLW 945 "Traced [llength $members] flops of '$header'."
    }

    # Leaves by nearest centre from the chain's head, and within a leaf by
    # nearest flop, so that each shift step stays short. The last flop stays
    # last, since the stitch put it beside the scan output.
    set leaves [dict create]
    set previous ""
    foreach member $members {
      set leaf [[[$member findITerm CLK] getNet] getName]
      if {$member ne [lindex $members end]} {
        dict lappend leaves $leaf $member
      }
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
    }
    set centres [dict create]
    dict for {leaf group} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach member $group {
        lassign [scan_place $member] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      dict set centres $leaf [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
    set order {}
    set tail [scan_place [lindex $members 0]]
    set leaf [[[[lindex $members 0] findITerm CLK] getNet] getName]
    while {1} {
      set left [dict get $leaves $leaf]
      dict unset leaves $leaf
      dict unset centres $leaf
      while {[llength $left]} {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $left]} {incr i} {
          set distance [scan_distance $tail [scan_place [lindex $left $i]]]
          if {$distance < $best_distance} {
            set best $i
            set best_distance $distance
          }
        }
        set member [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order $member
        set tail [scan_place $member]
      }
      if {![dict size $centres]} {
        break
      }
      set best_distance Inf
      dict for {name centre} $centres {
        set distance [scan_distance $tail $centre]
        if {$distance < $best_distance} {
          set leaf $name
          set best_distance $distance
        }
      }
    }
    lappend order [lindex $members end]
    incr hops_after [expr {[llength [lsort -unique [lmap member $order { [[$member findITerm CLK] getNet] getName }]]] - 1}]

    # the nets into the first scan input and out to the scan output stay
    set input_net [[[lindex $members 0] findITerm SI] getNet]
    set last_net [[[lindex $members end] findITerm QN] getNet]
    set output_pin [scan_toward_port $last_net $scan_out]
    if {$output_pin eq ""} {
      utl::error FLW 946 "[[lindex $members end] getName] does not reach '$header'."
    }

    set loose {}
    foreach pin [concat [lmap member $members { $member findITerm SI }] [list $output_pin]] {
      if {[$pin getNet] ne "NULL"} {
        lappend loose [[$pin getNet] getName]
      }
      $pin disconnect
    }
    if {$input_net eq "NULL"} {
      utl::error FLW 948 "No net into the first flop of '$header'."
    }

    [[lindex $order 0] findITerm SI] connect $input_net
    set index 0
    foreach source [lrange $order 0 end-1] target [lrange $order 1 end] {
      incr index
      set pin [$source findITerm QN]
      if {[$pin getNet] eq "NULL"} {
        $pin connect [odb::dbNet_create $block "scan_order_[lindex $header 1]_$index"]
      }
      [$target findITerm SI] connect [$pin getNet]
    }
    set pin [[lindex $order end] findITerm QN]
    if {[$pin getNet] eq "NULL"} {
      $pin connect [odb::dbNet_create $block "scan_order_[lindex $header 1]_end"]
    }
    $output_pin connect [$pin getNet]

    # nets and buffers that only served the old order
    foreach name [lsort -unique $loose] {
      set net [$block findNet $name]
      if {$net ne "NULL" && $net ne $input_net} {
        scan_drop_unloaded $net
      }
    }

    lappend written $header {*}[lmap member $order { string cat "  " [$member getName] }]
  }
  set out [open $report w]
  puts $out [join $written "\n"]
  close $out
  utl::info FLW 947 "Scan chains reordered by clock leaf: $hops_before shift steps between leaves before, $hops_after after."
}
