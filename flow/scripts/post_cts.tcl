# MACRO CLOCK PINS
# Each macro clock pin that pre_cts.tcl took off gets a buffer of its own,
# driven from the tree net whose arrival comes nearest its planned offset
# from the mean arrival at its domain's registers, with delay buffers where
# that net alone leaves it more than 10 ps early. A whole tree level is about
# 42 ps, and a 25 fF macro pin hung on a leaf buffer would also delay that
# buffer's registers.
global macro_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

array set planned_offset {fakeram_256x64 -80 fakeregfile_64x64 -60}
set clock_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc late_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set arrival [late_arrival [get_full_name $pin]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Nets of a clock's tree, from its port through buffers and inverters
proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend found $net
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && ([string match {BUF*} $master] || [string match {INV*} $master])} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL" && [$output getNet] ni $found} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

proc region_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $region
    }
  }
  return ""
}

array set mean_of {}
foreach entry $macro_clock_pins {
  set clock [lindex $entry 2]
  if {![info exists mean_of($clock)]} {
    set mean_of($clock) [mean_register_arrival $clock]
    set nets_of($clock) {}
    foreach net [tree_nets $clock] {
      lappend nets_of($clock) [list [net_arrival $net] $net]
    }
    set nets_of($clock) [lsort -real -index 0 $nets_of($clock)]
  }
}

set schedule [open $::env(REPORTS_DIR)/macro_clock_offsets.txt w]
puts $schedule "pin clock planned_ps placed_ps delay_buffers"
set index 0
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set target [expr {$mean_of($clock) + $planned_offset([[$inst getMaster] getName])}]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {[$pin_box xMin] <= [$macro_box xMin] ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + 2 * $dbu}]
  set y [$pin_box yMin]

  # Latest tree net that still leaves room for the buffer, nearest first
  set best ""
  foreach candidate $nets_of($clock) {
    lassign $candidate arrival net
    if {$arrival + 35.0 > $target + 5.0} {
      continue
    }
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - $x) + abs([$driver_box yMin] - $y)}]
    set cost [expr {($target - $arrival - 35.0) + 0.01 * $distance / $dbu}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $net]
    }
  }
  set source [lindex $best 1]

  set net [odb::dbNet_create $block "macro_clock_$index"]
  set buffer [odb::dbInst_create $block $clock_buffer "macro_clock_buffer_$index"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set region [region_at $x $y]
  if {$region ne ""} {
    [lindex [$region getGroups] 0] addInst $buffer
  }

  # Delay buffers between the tree net and the pin's buffer
  set delays 0
  estimate_parasitics -placement
  set placed [late_arrival "$inst_name/$pin_name"]
  while {$placed < $target - 10.0 && $delays < 6} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set delay_net [odb::dbNet_create $block "macro_clock_${index}_delay_$delays"]
    set delay [odb::dbInst_create $block $delay_buffer "macro_clock_delay_${index}_$delays"]
    $input disconnect
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $delay_net
    $input connect $delay_net
    $delay setLocation $x [expr {$y + ($delays + 1) * 270}]
    $delay setPlacementStatus PLACED
    if {$region ne ""} {
      [lindex [$region getGroups] 0] addInst $delay
    }
    incr delays
    estimate_parasitics -placement
    set placed [late_arrival "$inst_name/$pin_name"]
  }
  puts $schedule [format "%s/%s %s %.1f %.1f %d" $inst_name $pin_name $clock \
    [expr {$target - $mean_of($clock)}] [expr {$placed - $mean_of($clock)}] $delays]
  incr index
}
close $schedule
global_connect

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# before timing repair.
set ::clock_tree_built 1
source $::env(MASAN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
