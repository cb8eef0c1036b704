# Every flip-flop becomes the scan flop of the same drive. The scan flop has
# more pins than the plain one, so the instance is made anew under its old
# name, which keeps the register names that the equivalence check pairs.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 901 "No scan flop for [$master getName]."
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# flops that no scan cell replaced would break the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
    utl::error FLW 902 "[$inst getName] ([$master getName]) has no scan twin."
  }
}
utl::info FLW 903 "Scan flops swapped in: $swapped."
