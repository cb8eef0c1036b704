# the patch table on the routed 1.3 top: spare pins onto their new nets
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)

set block [ord::get_db_block]
set table [open $::env(ECO_PATCH)]
gets $table
set moved 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] instance pin name
  if {$instance eq ""} {
    continue
  }
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 1020 "no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 1020 "no pin $pin on $instance"
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr moved
}
close $table

# New nets and nets that lost a pin are routed anew. The others keep
# their wires and gain a branch, so their upper layers stay as they are.
set listing [open $::env(ECO_DIR)/reroute.txt]
set anew 0
foreach name [split [string trim [read $listing]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1020 "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr anew
}
close $listing
utl::info FLW 1021 "$moved pins moved, $anew nets to route anew."

write_db $::env(RESULTS_DIR)/6_1_edit.odb
write_def $::env(RESULTS_DIR)/6_1_edit.def
