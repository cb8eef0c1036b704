# LVT cells to the RVT cell of the same footprint, one at a time. At the
# slow corner a swap stays only while every path through the cell keeps
# the setup guard band; a second session at the fast corner takes back any
# swap that lowers the cell's hold slack under the hold guard band. One
# corner a session, because the fast RVT XOR and XNOR views carry arcs
# that the slow ones lack. The flow's constraints leave scan_en free, so
# shift paths are timed at the functional period too.
set corner $::env(SWAP_CORNER)
foreach library [expr {$corner eq "slow" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}] {
  read_liberty $library
}
read_db $::env(SWAP_ODB)
set db [ord::get_db]
if {[$db findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
set ::clock_tree_built 1
read_sdc $::env(SWAP_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SWAP_SPEF)

source $::env(ECO2_CONES)
set guard $::env(SWAP_SETUP_GUARD_PS)
set hold_guard $::env(SWAP_HOLD_GUARD_PS)
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]

proc pin_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -of_objects $inst] {
    set value [get_property $pin slack_max]
    if {$value ne "INF" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value ne "INF" && $value < $hold} {
      set hold $value
    }
  }
  return [list $setup $hold]
}

proc leakage {} {
  set total 0.0
  foreach inst [get_cells *] {
    set total [expr {$total + [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]}]
  }
  return [expr {$total * 1e6}]
}
set start_leakage [leakage]

if {$corner eq "slow"} {
  # Cells that stay as they are: the clock network from each clock port to
  # the register and macro clock pins, the SRAM branches included, whose
  # nets the database does not mark as clock nets.
  set kept {}
  set clock_ports {}
  set data_ports [lmap port [all_inputs -no_clocks] {get_name $port}]
  foreach port [all_inputs] {
    if {[get_name $port] ni $data_ports} {
      lappend clock_ports $port
    }
  }
  foreach cell [fanout_cells $clock_ports] {
    set name [get_name $cell]
    if {$name ne "" && ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      dict set kept $name "clock tree"
    }
  }

  # At a partition the cells on port paths keep their arcs, so the
  # views that the top is timed with change as little as possible. The
  # test ports reach every register, which may swap, but their buffer
  # trees stay.
  if {$::env(SWAP_KEEP_BOUNDARY)} {
    set inputs {}
    set test_inputs {}
    foreach port [all_inputs -no_clocks] {
      if {[get_name $port] in {scan_en test_mode}} {
        lappend test_inputs $port
      } else {
        lappend inputs $port
      }
    }
    foreach cell [concat [fanout_cells $inputs] [fanin_cells [all_outputs]]] {
      if {[get_name $cell] ne "" && ![dict exists $kept [get_name $cell]]} {
        dict set kept [get_name $cell] "boundary"
      }
    }
    foreach cell [fanout_cells $test_inputs] {
      set name [get_name $cell]
      if {$name ne "" && ![dict exists $kept $name] && ![regexp {^(SDF|DFF|ICG)} [get_property $cell ref_name]]} {
        dict set kept $name "test port tree"
      }
    }
  }
  set kept_file [open $::env(SWAP_KEPT) w]
  dict for {name reason} $kept {
    puts $kept_file "$name\t$reason"
  }
  close $kept_file

  # candidates, the most slack first
  set candidates {}
  foreach inst [get_cells -filter "ref_name=~*_ASAP7_75t_L"] {
    set name [get_name $inst]
    set master [get_property $inst ref_name]
    if {[dict exists $kept $name] || [regexp {^(ICG|TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    set twin [string map {_75t_L _75t_R} $master]
    if {[$db findMaster $twin] eq "NULL"} {
      continue
    }
    lassign [pin_slacks $inst] setup hold
    lappend candidates [list $name $master $twin $setup $hold]
  }
  set candidates [lsort -real -decreasing -index 3 $candidates]
  utl::info FLW 981 "[llength $candidates] cells may swap, [dict size $kept] kept by rule."

  set list [open $::env(SWAP_LIST) w]
  set swapped 0
  set limited 0
  foreach candidate $candidates {
    lassign $candidate name master twin setup hold
    if {$setup < $guard} {
      incr limited
      continue
    }
    set inst [get_cells $name]
    replace_cell $inst $twin
    lassign [pin_slacks $inst] setup_after hold_after
    if {$setup_after < $guard || $hold_after < min($hold, $hold_guard)} {
      replace_cell $inst $master
      continue
    }
    incr swapped
    puts $list [join [list $name $master $twin [format %.1f $setup] [format %.1f $setup_after]] \t]
  }
  close $list
  utl::info FLW 982 [format "%d cells swapped, %d on paths under the %.1f ps guard band." $swapped $limited $guard]
} else {
  # each swap undone for a moment to read the hold slack it had
  set list [open $::env(SWAP_LIST)]
  set rows [split [string trim [read $list]] \n]
  close $list
  set kept_rows {}
  set undone {}
  foreach row $rows {
    lassign [split $row \t] name master twin
    set inst [get_cells $name]
    lassign [pin_slacks $inst] setup hold_after
    replace_cell $inst $master
    lassign [pin_slacks $inst] setup hold
    if {$hold_after < min($hold, $hold_guard)} {
      lappend undone [join [list $name $master $twin [format %.1f $hold] [format %.1f $hold_after]] \t]
      continue
    }
    replace_cell $inst $twin
    lappend kept_rows $row
  }
  set list [open $::env(SWAP_LIST) w]
  puts -nonewline $list [join $kept_rows \n]
  close $list
  set list [open $::env(SWAP_UNDONE) w]
  puts -nonewline $list [join $undone \n]
  close $list
  utl::info FLW 982 [format "%d swaps kept, %d taken back for hold at the fast corner." [llength $kept_rows] [llength $undone]]
}

utl::info FLW 983 [format "At the %s corner: setup %.1f to %.1f ps, hold %.1f to %.1f ps, leakage %.2f to %.2f uW." \
  $corner $start_setup [worst_slack -max] $start_hold [worst_slack -min] $start_leakage [leakage]]
write_db $::env(SWAP_OUT)
if {[info exists ::env(SWAP_DEF)]} {
  write_def $::env(SWAP_DEF)
}
