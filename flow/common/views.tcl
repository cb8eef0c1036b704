# the routed block once it is newer than the clock tree
set results $::env(RESULTS_DIR)
set database $results/4_cts.odb
set spef ""
if {[file exists $results/6_final.odb] && [file mtime $results/6_final.odb] >= [file mtime $database]} {
  set database $results/6_final.odb
  set spef $results/6_final.spef
}
set name $::env(DESIGN_NAME)
set kind $::env(VIEW_KIND)

# Only the view's own corner is loaded, because with several corners in
# one session the fast view takes the slow corner's clock-to-output.
switch $kind {
  abstract { set libraries {} }
  ss { set libraries $::env(SLOW_LIB_FILES) }
  tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] }
  ff { set libraries $::env(FAST_LIB_FILES) }
  default { utl::error FLW 960 "Unknown view $kind." }
}
foreach library $libraries {
  read_liberty $library
}
read_db $database

if {$kind eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
  utl::info FLW 961 "Abstract of $name from [file tail $database]."
} else {
  # VIEW_SDC has no set_driving_cell, whose cell the model would count
  # into every arc
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  if {$spef ne ""} {
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${name}_$kind $::env(VIEW_DIR)/${name}_$kind.lib

  report_checks -path_delay min_max -format end -group_path_count 3 > $::env(VIEW_DIR)/${name}_$kind.paths
  utl::info FLW 962 [format "%s timing of %s from %s: setup %.1f ps, hold %.1f ps." $kind $name \
    [file tail $database] [worst_slack -max] [worst_slack -min]]
}
