source [file join [file dirname [info script]] session.tcl]

set name [current_design]
write_timing_model -library_name ${name}_$corner $::env(HANDOFF_LIBERTY)
utl::info FLW 972 [format "%s timing of %s: setup %.1f ps, hold %.1f ps." $corner $name \
  [worst_slack -max] [worst_slack -min]]
