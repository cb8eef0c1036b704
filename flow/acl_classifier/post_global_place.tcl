# the east strip's output registers may move again in legalisation
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

source $::env(FLOW_DIR)/acl_classifier/scan_stitch.tcl
