# each file behind a line that names it, so that messages can be traced to it
if {[llength $::env(HANDOFF_READ_LEFS)]} {
  read_lef $::env(TECH_LEF)
}
foreach lef $::env(HANDOFF_READ_LEFS) {
  puts "VIEW lef $lef"
  if {[catch {read_lef -library $lef} message]} {
    puts "FAULT $lef: $message"
  }
}
foreach liberty $::env(HANDOFF_READ_LIBS) {
  puts "VIEW liberty $liberty"
  if {[catch {read_liberty $liberty} message]} {
    puts "FAULT $liberty: $message"
  }
}

# the macros as the reader took them
puts "VIEW end"
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {![$master isBlock]} continue
    set pins [lmap term [$master getMTerms] { $term getName }]
    puts "MACRO lef [$master getName] [lsort $pins]"
  }
}
foreach cell [get_lib_cells -quiet */*] {
  set pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
  puts "MACRO liberty [get_name $cell] [lsort $pins]"
}
