source $::env(FLOW_DIR)/common/macros.tcl

# Two stacks of SRAMs stand against the west and east edges and face a
# logic spine between them. The level-2 banks sit at the top of the stacks
# and face each other across the spine, which holds their shared compare.
# Level 1 and the class words sit at the bottom, next to the key and class
# pins on the band-facing south edge, and face the spine too.
lassign [core_box] core_llx core_lly core_urx core_ury

set level1 [macros_matching $::env(MACRO_L1_PATTERN)]
set level2 [macros_matching $::env(MACRO_L2_PATTERN)]
set class_words [macros_matching $::env(MACRO_CLASS_PATTERN)]
if {[llength $level1] != 1 || [llength $level2] != 2 || [llength $class_words] != 1} {
  utl::error FLW 911 "Expected one level-1, two level-2 and one class-word SRAM."
}
set level1 [lindex $level1 0]
lassign $level2 bank0 bank1
set class_words [lindex $class_words 0]

# the bank stands on the grid step above level 1, closer than their halos,
# so no sliver of rows is left between them
set bank_y [below $core_ury [macro_height $bank0]]
if {$bank_y < $core_lly + [macro_height $level1]} {
  utl::error FLW 912 "The core is too low for level 1 under a level-2 bank."
}

# west stack, pins east
place_macro $level1 $core_llx $core_lly MY
place_macro $bank0 $core_llx $bank_y MY

# east stack, pins west
place_macro $bank1 [left_of $core_urx [macro_width $bank1]] $bank_y R0
place_macro $class_words [left_of $core_urx [macro_width $class_words]] $core_lly R0
