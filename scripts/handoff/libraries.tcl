# One corner's libraries alone, because with several loaded every model and
# check takes the slow corner's clock-to-output. A block's views are given
# without the corner, as DIR/NAME.
set corner $::env(HANDOFF_CORNER)
switch $corner {
  ss { set libraries [concat $::env(WC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] }
  tt { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] }
  ff { set libraries [concat $::env(BC_NLDM_LIB_FILES) $::env(MACRO_LIBS)] }
  default { utl::error FLW 970 "Unknown corner $corner." }
}
foreach block $::env(HANDOFF_BLOCKS) {
  lappend libraries ${block}_$corner.lib
}
foreach library $libraries {
  read_liberty $library
}
