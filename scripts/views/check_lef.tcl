# ABSTRACT WITH THE PLATFORM'S LEFS
foreach lef $::env(CHECK_LEFS) { read_lef $lef }
read_lef $::env(CHECK_LEF)
set out [open $::env(CHECK_FACTS) w]

set master [[ord::get_db] findMaster masan_rpe]
if {$master eq "NULL"} { error "no macro masan_rpe in $::env(CHECK_LEF)" }
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts $out "macro\t[$master getType]\t[expr {[$master getWidth] / $units}]\t[expr {[$master getHeight] / $units}]"
foreach term [$master getMTerms] {
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] { lappend layers [[$box getTechLayer] getName] }
  }
  puts $out "pin\t[$term getName]\t[$term getSigType]\t[lsort -unique $layers]"
}
set layers {}
foreach box [$master getObstructions] { lappend layers [[$box getTechLayer] getName] }
puts $out "obstructions\t[lsort -unique $layers]"
set routing {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend routing [$layer getName] }
}
puts $out "routing\t$routing"

# NETLIST WITH PHYSICAL CELLS
foreach lef $::env(CHECK_MACRO_LEFS) { read_lef $lef }
read_verilog $::env(CHECK_NETLIST)
link_design masan_rpe
set physical 0
set instances [[ord::get_db_block] getInsts]
foreach inst $instances {
  set signals 0
  foreach term [[$inst getMaster] getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { incr signals } }
  if {!$signals} { incr physical }
}
puts $out "instances\t[llength $instances]\t$physical"
close $out
puts "CHECK SESSION DONE"
