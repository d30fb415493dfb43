read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(CHECK_FACTS) w]

set die [$block getDieArea]
puts $out "die\t[expr {[$die dx] / $units}]\t[expr {[$die dy] / $units}]"
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  puts $out "pin\t[$bterm getName]\t[$bterm getSigType]\t[lsort -unique $layers]"
}
puts $out "instances\t[llength [$block getInsts]]"
close $out
puts "CHECK SESSION DONE"
