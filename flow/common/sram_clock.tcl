# SRAM clock pins come off the register tree before clock tree synthesis,
# so that the tree builder balances the registers alone, and afterwards
# hang on early branches. Each SRAM's branch is two cells, one at its tap
# (the clock port's own net or a net of the register tree) and one at the
# SRAM's clock pin, whose 25 fF would make the long wire slow. The tap is
# the one that brings the SRAM closest to SRAM_CLOCK_LEAD ahead of the
# registers' mean arrival. The lead saves hold buffers on the SRAM inputs
# and gives the read paths the same time.

# a lead of 0 leaves the SRAMs on the register tree
proc detach_sram_clocks {} {
  set ::sram_clock_nets {}
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
    lappend ::sram_clock_pins [get_full_name [get_pins [$inst getName]/clk]]
    if {$::env(SRAM_CLOCK_LEAD) > 0} {
      $pin disconnect
    }
  }
  utl::info FLW 950 "[dict size $::sram_clock_nets] SRAM clock pins, lead $::env(SRAM_CLOCK_LEAD) ps."
}

proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# mean late arrival at the clock pins of the registers, SRAMs left out
proc register_clock_mean {corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_full_name $pin] ni $::sram_clock_pins} {
      set total [expr {$total + [get_property $pin arrival_${corner}_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc attach_sram_clocks {} {
  if {$::env(SRAM_CLOCK_LEAD) <= 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set port [$block findBTerm clk]
  set root [$port getNet]

  # a buffer on a net of the true phase, an inverter on one of the other
  set cells [list [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)] \
    [[ord::get_db] findMaster $::env(SRAM_CLOCK_INVERTER)]]
  set pin_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]

  estimate_parasitics -placement
  set mean [register_clock_mean max]
  set target [expr {$mean - $::env(SRAM_CLOCK_LEAD)}]

  # taps: the port's net at the pin, then the nets of the ungated tree,
  # found through buffers and inverters, each with its phase, its driver's
  # arrival and place
  lassign [$port getFirstPinLocation] found port_x port_y
  set port_x [expr {min(max($port_x, [$core xMin]), [$core xMax])}]
  set port_y [expr {min(max($port_y, [$core yMin]), [$core yMax])}]
  set taps [list [list $root 0 [get_property [get_ports clk] arrival_max_rise] $port_x $port_y]]
  set phases [dict create $root 0]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|CKBUF|INV|CKINV|HB)} $master]} continue
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL" || [dict exists $phases $next]} continue
      set phase [expr {[dict get $phases $net] ^ [regexp {^(INV|CKINV)} $master]}]
      dict set phases $next $phase
      lappend queue $next
      lassign [$inst getLocation] x y
      lappend taps [list $next $phase [clock_arrival "[$inst getName]/Y"] $x $y]
    }
  }

  # taps ranked by an estimate (arrival, two cells, the wire), the best
  # few tried in the timer
  set cell_delay 30.0
  set wire_delay 0.2
  dict for {sram net_name} $::sram_clock_nets {
    set pin [[$block findInst $sram] findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set ranked {}
    foreach tap $taps {
      lassign $tap net phase arrival x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
      set estimate [expr {$arrival + 2 * $cell_delay + $wire_delay * $distance}]
      lappend ranked [list [expr {abs($estimate - $target)}] {*}$tap]
    }

    set near [odb::dbInst_create $block [lindex $cells 0] "${sram}_clock_tap"]
    set far [odb::dbInst_create $block $pin_cell "${sram}_clock_pin"]
    set wire [odb::dbNet_create $block "${sram}_clock_wire"]
    set branch [odb::dbNet_create $block "${sram}_clock"]
    $wire setSigType CLOCK
    $branch setSigType CLOCK
    [$near findITerm Y] connect $wire
    [$far findITerm A] connect $wire
    [$far findITerm Y] connect $branch
    $pin connect $branch
    $far setLocation $pin_x $pin_y
    $far setPlacementStatus PLACED
    $near setPlacementStatus PLACED

    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
      lassign $candidate estimate net phase arrival x y
      $near swapMaster [lindex $cells $phase]
      [$near findITerm A] disconnect
      [$near findITerm A] connect $net
      $near setLocation $x $y
      estimate_parasitics -placement
      set error [expr {abs([clock_arrival $sram/clk] - $target)}]
      if {$best eq {} || $error < [lindex $best 0]} {
        set best [list $error $net $phase $x $y]
      }
    }
    lassign $best error net phase x y
    $near swapMaster [lindex $cells $phase]
    [$near findITerm A] disconnect
    [$near findITerm A] connect $net
    $near setLocation $x $y
    utl::info FLW 951 [format "%s clocked from %s, %.1f ps off the aim of %.1f ps (registers %.1f ps)." \
      $sram [$net getName] $error $target $mean]
  }
  global_connect
}

# the SRAMs' lead on the registers, late at the slow corner and early at
# the fast one
proc report_sram_clocks {} {
  foreach corner {max min} {
    set mean [register_clock_mean $corner]
    foreach sram [dict keys $::sram_clock_nets] {
      set arrival [get_property [get_pins $sram/clk] arrival_${corner}_rise]
      utl::info FLW 952 [format "%s clock, %s: %.1f ps, %.1f ps ahead of the registers." \
        $sram $corner $arrival [expr {$mean - $arrival}]]
    }
  }
}
