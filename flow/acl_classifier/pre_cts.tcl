# The platform estimates clock wires at 51 ohm/um, while the tree routes
# from M4 up and M5 has 19 ohm/um, so the tree's estimate takes M5's figures.
set_wire_rc -clock -layer M5

# The tree is built for the top's registers alone. The rule SRAMs and the
# partitions come off it and hang on taps after it (post_cts.tcl); the
# sensor stays on its gated clock.
source $::env(FLOW_DIR)/common/sram_clock.tcl
detach_sram_clocks
set block [ord::get_db_block]
dict for {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] in [concat $::env(MACRO_NAMES) $::env(PARTITIONS)]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [$block findNet $net_name]
  }
  dict unset ::sram_clock_nets $name
  set ::sram_clock_pins [lsearch -all -inline -not -exact $::sram_clock_pins [get_full_name [get_pins $name/clk]]]
}
utl::info FLW 990 "[dict size $::sram_clock_nets] SRAM and partition clock pins taken off the tree."
