# A view of the ECO'd partition: its abstract, or one corner's timing with
# only that corner loaded
set results $::env(RESULTS_DIR)
set name $::env(DESIGN_NAME)
set kind $::env(VIEW_KIND)
switch $kind {
  abstract { set libraries {} }
  ss { set libraries $::env(SLOW_LIB_FILES) }
  tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 990 "Unknown view $kind." }
}
foreach library $libraries {
  read_liberty $library
}
read_db $results/6_final.odb

if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
} else {
  # VIEW_SDC has no set_driving_cell, whose cell the model would count
  # into every arc
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $results/6_final.spef
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${name}_$kind $::env(VIEW_DIR)/${name}_$kind.lib
  report_checks -path_delay min_max -format end -group_path_count 3 > $::env(VIEW_DIR)/${name}_$kind.paths
  utl::info FLW 991 [format "%s timing of %s: setup %.1f ps, hold %.1f ps." $kind $name \
    [worst_slack -max] [worst_slack -min]]
}
