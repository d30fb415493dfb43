# BANK PAIR GROUPS
# The registers that pair_registers.tcl held in each channel join its region
# as a group, and the region keeps them there from here on.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [odb::dbGroup_create $region [$region getName]]
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]
        || [string match spare_* [$inst getName]]
        || [$inst_box xMin] < [$box xMin] || [$inst_box xMax] > [$box xMax]
        || [$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
      continue
    }
    $group addInst $inst
    $inst setPlacementStatus PLACED
  }
  puts "[$region getName]: [llength [$group getInsts]] registers"
}

source [file join [file dirname [info script]] scan_stitch.tcl]
