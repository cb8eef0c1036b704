# A partition's port delays as its mode's constraints set them, written out
# in numbers for scripts/flat_timing.py to compare with the budget table.
source $::env(FLAT_SESSION)

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
read_sdc $sdc
write_sdc -no_timestamp -digits 3 $out/constraints.sdc
puts "FLAT done"
