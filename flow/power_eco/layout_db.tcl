# the spliced DEF back into a database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(LAYOUT_DEF)
write_db $::env(RESULTS_DIR)/$::env(LAYOUT_ODB)

