# LIBRARIES AND DATABASE
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

puts "== SDC"
read_sdc $::env(CHECK_SDC)
puts "== END SDC"

puts "== CHECK_SETUP"
check_setup -verbose
puts "== END CHECK_SETUP"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "== MACROS"
puts [format "core %d %d %d %d" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %s %s %s %d %d %d %d" [$inst getName] [$inst getOrient] [$inst getPlacementStatus] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "== END MACROS"

puts "== SUPPLY"
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected [$inst getName] [[$iterm getMTerm] getName]"
    }
  }
}
# check_power_grid misreads macro pins while the cells are unplaced, and
# finds every rail cut while global placement leaves cells off the rows, so
# the grid is judged from legal placement on.
set row_origins [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_origins $row_y [list $row_x [[$row getSite] getWidth]]
}
set unplaced 0
set off_rows 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {![[$inst getMaster] isBlock]} {
    lassign [$inst getOrigin] inst_x inst_y
    if {![dict exists $row_origins $inst_y]} {
      incr off_rows
    } else {
      lassign [dict get $row_origins $inst_y] row_x site_width
      if {($inst_x - $row_x) % $site_width != 0} {
        incr off_rows
      }
    }
  }
}
foreach net {VDD VSS} {
  if {$unplaced > 0} {
    puts "unjudged $net grid, $unplaced cells unplaced"
  } elseif {$off_rows > 0} {
    puts "unjudged $net grid, $off_rows cells off the rows"
  } elseif {[$block findNet $net] eq "NULL"} {
    puts "missing $net"
  } elseif {[llength [[$block findNet $net] getSWires]] == 0} {
    puts "nogrid $net"
  } elseif {[catch {check_power_grid -net $net} message]} {
    puts "grid $net [string map {"\n" " "} $message]"
  }
}
puts "== END SUPPLY"
puts "== DONE"
