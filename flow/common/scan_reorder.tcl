# Chains are stitched by location before the clock tree exists, so one
# shift step often runs between flops on different leaves, and the derate
# on their unshared clock paths asks for hold cells. Once the tree is
# built, each chain is reordered so that the flops of one leaf follow each
# other, with the leaves in the order in which the chain first reaches
# them. Chain membership, ends and scan ports stay as stitched.
# the flop whose scan input a net reaches, directly or through buffers that
# repair put on the shift path
proc scan_next_flop {net depth} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth >= 4} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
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
    if {[string match BUF* [[$inst getMaster] getName]]} {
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

  # each chain traced from its input buffer, so that the order is the
  # netlist's even when the report is older than the database
  set chains {}
  foreach line $lines {
    if {[string match "chain *" $line]} {
      lappend chains $line
    }
  }

  set out [open $report w]
  set hops_before 0
  set hops_after 0
  foreach header $chains {
    set number [lindex $header 1]
    set buffer [$block findInst "scan_in_buffer_$number"]
    if {$buffer eq "NULL"} {
      utl::error FLW 970 "No scan input buffer for '$header'."
    }
    set net [[$buffer findITerm Y] getNet]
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
      utl::error FLW 973 "Traced [llength $members] flops of '$header'."
    }

    # leaves in the order the chain first reaches them
    set leaves [dict create]
    set previous ""
    foreach member $members {
      set leaf [[[$member findITerm CLK] getNet] getName]
      dict lappend leaves $leaf $member
      if {$previous ne "" && $leaf ne $previous} {
        incr hops_before
      }
      set previous $leaf
    }
    set order {}
    dict for {leaf group} $leaves {
      lappend order {*}$group
    }
    incr hops_after [expr {[dict size $leaves] - 1}]

    # the chain's input net and the scan output buffer stay
    set input_net [[$buffer findITerm Y] getNet]
    set output_buffer [$block findInst "scan_out_buffer_$number"]
    if {$output_buffer eq "NULL"} {
      utl::error FLW 971 "No scan output buffer for '$header'."
    }
    set output_pin [$output_buffer findITerm A]

    set loose {}
    foreach pin [concat [lmap member $members { $member findITerm SI }] [list $output_pin]] {
      if {[$pin getNet] ne "NULL"} {
        lappend loose [[$pin getNet] getName]
      }
      $pin disconnect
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

    puts $out $header
    foreach member $order {
      puts $out "  [$member getName]"
    }
  }
  close $out
  utl::info FLW 972 "Scan chains reordered by clock leaf: $hops_before shift steps between leaves before, $hops_after after."
}
