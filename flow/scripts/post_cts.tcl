# MACRO CLOCK PINS
# Each macro clock pin that pre_cts.tcl took off gets a buffer of its own,
# driven from the tree net that brings it nearest its planned offset from
# the mean arrival at its domain's registers, and delay buffers where that
# net alone leaves it more than 10 ps early. A whole tree level is about
# 42 ps, and a 25 fF macro pin hung on a leaf buffer would also delay that
# buffer's registers. The choice is measured and corrected in rounds.
global macro_clock_pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Planned offsets by endpoint pattern and clock
set ::planned_offsets {}
set table [open $::env(MASAN_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  lappend ::planned_offsets [lrange [split $line ,] 0 2]
}
close $table

proc planned_offset {name clock} {
  foreach row $::planned_offsets {
    lassign $row endpoint owner offset
    if {$owner eq $clock && [string match $endpoint $name]} {
      return $offset
    }
  }
  utl::error FLW 931 "No planned offset for $name ($clock) in $::env(MASAN_OFFSETS)."
}

set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set delay_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer_delay 45.0                  ;# BUFx8 into a macro clock pin, ps
set wire_delay 0.3                     ;# ps per um from the tree net

# Arrivals exist only once the timer has searched, which a slack query forces
proc late_arrival {pin_name} {
  sta::worst_slack_cmd max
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

# Buffered nets of a clock's tree below its port, with their arrival and the
# places of their pins
proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set frontier [list [[$block findBTerm $port] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      lappend seen $net
      set driver [$net getFirstOutput]
      set places {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend places [list [$box xMin] [$box yMin]]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && ([string match {BUF*} $master] || [string match {INV*} $master])} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && $output ni $seen} {
            lappend next $output
          }
        }
      }
      if {$driver ne "NULL"} {
        set arrival [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        lappend found [list $net $arrival $places]
      }
    }
    set frontier $next
  }
  return $found
}

proc distance_to {places x y} {
  set nearest ""
  foreach place $places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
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

proc place_beside {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set region [region_at $x $y]
  if {$region ne ""} {
    [lindex [$region getGroups] 0] addInst $inst
  }
}

array set mean_of {}
array set nets_of {}
foreach entry $macro_clock_pins {
  set clock [lindex $entry 2]
  if {![info exists mean_of($clock)]} {
    set mean_of($clock) [mean_register_arrival $clock]
    set nets_of($clock) [tree_nets $clock]
  }
}

# One buffer beside each pin
set pins {}
set index 0
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name clock
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set macro_box [$inst getBBox]
  set x [expr {[$pin_box xMin] <= [$macro_box xMin] ? [$macro_box xMin] - 3 * $dbu : [$macro_box xMax] + 2 * $dbu}]
  set y [$pin_box yMin]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  set buffer [odb::dbInst_create $block $clock_buffer "macro_clock_buffer_$index"]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  place_beside $buffer $x $y
  set target [expr {$mean_of($clock) + [planned_offset "$inst_name/$pin_name" $clock]}]
  lappend pins [dict create name "$inst_name/$pin_name" clock $clock target $target x $x y $y \
    buffer $buffer delays {} bias 0.0 state late placed 0.0 index $index]
  incr index
}

for {set round 0} {$round < 5} {incr round} {
  set changed 0
  set updated {}
  foreach pin $pins {
    dict with pin {
      if {$state eq "late" && [llength $delays] > 0} {
        # Drop the last delay buffer
        set last [lindex $delays end]
        set feed [[$last findITerm A] getNet]
        set input [expr {[llength $delays] > 1 ? [[lindex $delays end-1] findITerm A] : [$buffer findITerm A]}]
        set dropped_net [[$last findITerm Y] getNet]
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $last
        odb::dbNet_destroy $dropped_net
        set delays [lrange $delays 0 end-1]
        incr changed
      } elseif {$state eq "late"} {
        # Tree net that the model puts nearest the target, nearer ones first
        set best ""
        foreach candidate $nets_of($clock) {
          lassign $candidate net arrival places
          set distance [expr {double([distance_to $places $x $y]) / $dbu}]
          set estimate [expr {$arrival + $wire_delay * $distance + $buffer_delay + $bias}]
          set cost [expr {abs($estimate - $target) + 0.2 * $distance}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $estimate]
          }
        }
        set input [$buffer findITerm A]
        if {[$input getNet] ne [lindex $best 1]} {
          $input disconnect
          $input connect [lindex $best 1]
          incr changed
        }
      } elseif {$state eq "early"} {
        # Another delay buffer ahead of the pin's buffer
        set input [expr {[llength $delays] > 0 ? [[lindex $delays end] findITerm A] : [$buffer findITerm A]}]
        set feed [$input getNet]
        set delay [odb::dbInst_create $block $delay_buffer "macro_clock_delay_${index}_[llength $delays]"]
        set delay_net [odb::dbNet_create $block "macro_clock_${index}_delay_[llength $delays]"]
        $input disconnect
        [$delay findITerm A] connect $feed
        [$delay findITerm Y] connect $delay_net
        $input connect $delay_net
        place_beside $delay $x [expr {$y + ([llength $delays] + 1) * 270}]
        lappend delays $delay
        incr changed
      }
    }
    lappend updated $pin
  }
  set pins $updated
  if {$changed == 0} {
    break
  }

  estimate_parasitics -placement
  set updated {}
  foreach pin $pins {
    dict with pin {
      set placed [late_arrival $name]
      set error [expr {$placed - $target}]
      if {abs($error) <= 10.0 || ($state eq "early" && $error > 10.0)} {
        set state done
      } elseif {$error > 10.0} {
        set state late
        if {[llength $delays] == 0} {
          set bias [expr {$bias + $error}]
        }
      } else {
        set state early
      }
    }
    lappend updated $pin
  }
  set pins $updated
}

# FINE TRIM
# A pin left more than 5 ps early gets one more delay cell, of the size and
# threshold voltage that brings it nearest its target, if that is nearer.
# The steps are 16 to 29 ps, finer than a tree level, and the routed tree
# tends to leave pins that hang high in it earlier still.
set trim_cells {BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set updated {}
foreach pin $pins {
  dict with pin {
    set error [expr {$placed - $target}]
    if {$error < -5.0} {
      set input [expr {[llength $delays] > 0 ? [[lindex $delays end] findITerm A] : [$buffer findITerm A]}]
      set feed [$input getNet]
      set delay [odb::dbInst_create $block $delay_buffer "macro_clock_delay_${index}_trim"]
      set delay_net [odb::dbNet_create $block "macro_clock_${index}_trim"]
      $input disconnect
      [$delay findITerm A] connect $feed
      [$delay findITerm Y] connect $delay_net
      $input connect $delay_net
      place_beside $delay $x [expr {$y + ([llength $delays] + 1) * 270}]
      set best [list [expr {abs($error)}] "" $placed]
      foreach master_name $trim_cells {
        $delay swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set arrival [late_arrival $name]
        if {abs($arrival - $target) < [lindex $best 0]} {
          set best [list [expr {abs($arrival - $target)}] $master_name $arrival]
        }
      }
      if {[lindex $best 1] eq ""} {
        $input disconnect
        $input connect $feed
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
      } else {
        $delay swapMaster [[ord::get_db] findMaster [lindex $best 1]]
        lappend delays $delay
        set placed [lindex $best 2]
      }
    }
  }
  lappend updated $pin
}
set pins $updated
estimate_parasitics -placement

set schedule [open $::env(REPORTS_DIR)/macro_clock_offsets.txt w]
puts $schedule "pin clock planned_ps placed_ps delay_buffers"
foreach pin $pins {
  dict with pin {
    puts $schedule [format "%s %s %.1f %.1f %d" $name $clock [expr {$target - $mean_of($clock)}] \
      [expr {$placed - $mean_of($clock)}] [llength $delays]]
  }
}
close $schedule
global_connect

source [file join [file dirname [info script]] scan_order.tcl]

# PORT BUDGETS AFTER THE TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again here
# before timing repair.
set ::clock_tree_built 1
source $::env(MASAN_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# Early registers are trimmed last, once repair and legalization have
# settled the tree's wires; global route's repair sees the new hold.
source [file join [file dirname [info script]] clock_trim.tcl]
detailed_placement
global_connect
