set corner $::env(LEAKAGE_CORNER)
switch $corner {
  ss { set libraries $::env(SLOW_LIB_FILES) }
  tt {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)]
    if {[info exists ::env(LEAKAGE_TT_BLOCK_LIBS)]} {
      lappend libraries {*}$::env(LEAKAGE_TT_BLOCK_LIBS)
    }
  }
  default { utl::error FLW 1010 "Unknown leakage corner $corner." }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(LEAKAGE_ODB)

# a layout that is still all LVT carries no RVT masters
if {[[ord::get_db] findLib asap7sc7p5t_28_R_1x_220121a] eq "NULL"} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
}

set ::clock_tree_built 1
read_sdc $::env(LEAKAGE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(LEAKAGE_SPEF)

# An instance counts as clock tree when one of its outputs is in the
# timer's clock network, and as unlinked when this corner has no Liberty
# for its master, so that its leakage is not taken for zero.
set table [open $::env(LEAKAGE_TSV) w]
puts $table "instance\tcell\tmaster_type\tlinked\tsequential\tclock\tleakage_w"
set unlinked 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set cell [get_property $inst ref_name]
  set master_type [[[sta::sta_to_db_inst $inst] getMaster] getType]

  set clock 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }

  if {[$inst liberty_cell] eq "NULL"} {
    incr unlinked
    puts $table [join [list $name $cell $master_type 0 0 $clock ""] \t]
    continue
  }
  set sequential [get_property $inst is_sequential]
  set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
  puts $table [join [list $name $cell $master_type 1 $sequential $clock $leakage] \t]
}
close $table

report_power -digits 6
utl::info FLW 1011 "Leakage of $::env(DESIGN_NAME) at $corner written, $unlinked instances without Liberty."
