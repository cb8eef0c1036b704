read_db $::env(HANDOFF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_RAW_LEF)

# supply straps on the layers above the signal routing, in um
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set straps [open $::env(HANDOFF_STRAPS) w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $::env(HANDOFF_STRAP_LAYERS)} continue
      puts $straps [format "%s %s %.4f %.4f %.4f %.4f" [$net getName] $layer \
        [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
    }
  }
}
close $straps
