# the sensor's M5 keep-out served the grid only
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set sensor_box [[$block findInst $::env(SENSOR_INSTANCE)] getBBox]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5" && [$box xMin] < [$sensor_box xMax] && [$box xMax] > [$sensor_box xMin]
      && [$box yMin] < [$sensor_box yMax] && [$box yMax] > [$sensor_box yMin]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Where the sensor grid's M6-M7 rule meets a crossing that the core grid
# has already joined, it adds a second, one-row via inside the core's
# array, and the two break the V6 cut spacing. The smaller via goes.
proc via_bottom {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  set vias {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $sbox]
      }
    }
  }
  set vias [lsort -integer -index 0 $vias]
  set removed {}
  for {set i 0} {$i < [llength $vias]} {incr i} {
    lassign [lindex $vias $i] llx lly urx ury first
    for {set j [expr {$i + 1}]} {$j < [llength $vias]} {incr j} {
      lassign [lindex $vias $j] other_llx other_lly other_urx other_ury second
      if {$other_llx >= $urx} break
      if {$other_lly >= $ury || $lly >= $other_ury || [via_bottom $first] ne [via_bottom $second]} continue
      set first_area [expr {($urx - $llx) * ($ury - $lly)}]
      set second_area [expr {($other_urx - $other_llx) * ($other_ury - $other_lly)}]
      lappend removed [expr {$first_area < $second_area ? $first : $second}]
    }
  }
  foreach sbox [lsort -unique $removed] {
    odb::dbSBox_destroy $sbox
  }
  utl::info FLW 976 "[llength [lsort -unique $removed]] crowded vias removed from [$net getName]."
}

# VDD_SNS has no port of its own yet: its M9 straps over the sensor become
# the pins where its bump lands, as the core grid's M9 straps are for VDD
# and VSS.
set net [$block findNet VDD_SNS]
set bterm [odb::dbBTerm_create $net VDD_SNS]
$bterm setSigType POWER
$bterm setIoType INOUT
set layer [$tech findLayer M9]
foreach swire [$net getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} continue
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
    $bpin setPlacementStatus FIRM
  }
}
$net setSpecial
