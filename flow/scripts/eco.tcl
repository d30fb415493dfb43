source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco.txt w]

proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}

# CONSTRAINTS AND ROUTED PARASITICS
# Both corners take the SPEF that eco_extract.tcl wrote from this database.
set ::clock_tree_built 1
source $::env(MASAN_SDC)
set_propagated_clock [all_clocks]
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(RESULTS_DIR)/5_4_eco.spef
}

# Slew and capacitance are read as the worst slack over the limit, as a
# fraction of it. The violation counts of this OpenSTA gave 0 on a routed
# pin 0.11 fF over its fast-corner limit that report_check_types -verbose
# showed as violated, so they are not used.
proc electrical_margin {} {
  return [expr {min([sta::max_slew_check_slack_limit], [sta::max_capacitance_check_slack_limit])}]
}
proc worst_slacks {label} {
  set text $label
  foreach scene [sta::scenes] {
    append text [format " %s setup %.1f hold %.1f" $scene \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  append text [format ", slew %.1f%% and capacitance %.1f%% inside their limits" \
    [expr {100.0 * [sta::max_slew_check_slack_limit]}] [expr {100.0 * [sta::max_capacitance_check_slack_limit]}]]
  note $text
}
worst_slacks "Before:"

# Every instance's master and place, and every net's pins, to find the changes
proc snapshot {} {
  set insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $insts $nets]
}

proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted_before [unrouted_nets]

remove_fillers
lassign [snapshot] insts_before nets_before

# Only new and resized cells may move when the edits are legalized
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# MACRO CLOCK OFFSETS
# Each macro clock pin is driven by macro_clock_buffer_N and any delay
# buffers ahead of it (post_cts.tcl). Their threshold voltages are swapped
# to bring the routed offset from the mean register arrival nearest its
# plan, at the slow corner.
set ::planned_offsets {}
set table [open $::env(MASAN_OFFSETS)]
gets $table
while {[gets $table line] >= 0} {
  lappend ::planned_offsets [lrange [split $line ,] 0 2]
}
close $table

proc slow_arrival {pin_name} {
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
    set arrival [slow_arrival [get_full_name $pin]]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Only the threshold voltage is swapped. The flavours share one footprint
# and pin shapes, so no wire needs routing again, whereas a size swap sends
# the router over the whole die, where it can stop on DRT-1231. Each cell of
# a pin's chain tries every flavour in turn, the others held, since the
# timer takes seconds for each swap.
proc flavours {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return [lmap flavour {L R SL} {string cat $base _ASAP7_75t_ $flavour}]
}
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set offset_swaps 0
array set mean_of {}
foreach row $::planned_offsets {
  lassign $row pattern clock planned
  if {![info exists mean_of($clock)]} {
    set mean_of($clock) [mean_register_arrival $clock]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![string match $pattern $name] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set output [[$iterm getNet] getFirstOutput]
      if {$output eq "NULL" || ![string match macro_clock_buffer_* [[$output getInst] getName]]} {
        continue
      }
      set driver [$output getInst]
      regsub {macro_clock_buffer_} [$driver getName] {} index
      set cells [list $driver]
      foreach other [$block getInsts] {
        if {[string match "macro_clock_delay_${index}_*" [$other getName]]} {
          lappend cells $other
        }
      }
      set original [lmap cell $cells {[$cell getMaster] getName}]
      set before [expr {[slow_arrival $name] - $mean_of($clock) - $planned}]
      set error $before
      if {abs($before) > 3.0} {
        foreach cell $cells {
          set kept [[$cell getMaster] getName]
          set choices [flavours $kept]
          foreach master $choices {
            if {$master eq $kept} {
              continue
            }
            $cell swapMaster [[ord::get_db] findMaster $master]
            set trial [expr {[slow_arrival $name] - $mean_of($clock) - $planned}]
            if {abs($trial) < abs($error) - 1.0} {
              set error $trial
              set kept $master
            }
          }
          if {[[$cell getMaster] getName] ne $kept} {
            $cell swapMaster [[ord::get_db] findMaster $kept]
          }
        }
      }
      foreach cell $cells old $original {
        if {[[$cell getMaster] getName] ne $old} {
          incr offset_swaps
        }
      }
      note [format "Offset %s (%s): %.1f ps from plan before, %.1f after, cells %s" \
        $name $clock $before $error [join [lmap cell $cells {[$cell getMaster] getName}] " "]]
    }
  }
}
note "Offset cells swapped: $offset_swaps"

# TIMING AND ELECTRICAL REPAIR
# Hold first at both corners together, then slew and capacitance, then setup,
# each only where something is left to fix, or for slew and capacitance
# where a pin lies less than 5% inside its limit at either corner. The
# margins are small, because these are routed parasitics. A repair that stops (RSZ-0074 on a net whose
# loaded global route misses pins) leaves its item to sign-off, and the
# report says so.
set eco_hold_margin 5
set eco_setup_margin 0
set repair_hold [expr {[worst_slack -min] < $eco_hold_margin}]
set eco_electrical_margin 5
set repair_design [expr {[electrical_margin] < $eco_electrical_margin / 100.0}]
set repair_setup [expr {[worst_slack -max] < $eco_setup_margin}]

# Incremental global route marks every net of a swapped cell for routing
# again and drops its wires, so it starts only here, after the
# threshold-voltage swaps, and only when a repair will run.
set incremental [expr {$repair_hold || $repair_design || $repair_setup}]
if {$incremental} {
  global_route -start_incremental
}
proc eco_repair {label command} {
  if {[catch {uplevel #0 $command} message]} {
    note "$label stopped: $message"
  }
}
if {$repair_hold} {
  eco_repair "Hold repair" [list repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap]
}
if {$repair_design} {
  eco_repair "Slew and capacitance repair" [list repair_design -slew_margin $eco_electrical_margin \
    -cap_margin $eco_electrical_margin]
}
if {$repair_setup} {
  eco_repair "Setup repair" [list repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap]
}
worst_slacks "After repair, before routing:"

# LEGALIZE
# Resized cells were LOCKED with the rest, so they are released here.
lassign [snapshot] insts_after nets_after
set resized 0
set added 0
set swapped 0
dict for {name entry} $insts_after {
  if {![dict exists $insts_before $name]} {
    incr added
  } elseif {[lindex [dict get $insts_before $name] 0] eq [lindex $entry 0]} {
    continue
  } elseif {[footprint [lindex [dict get $insts_before $name] 0]] eq [footprint [lindex $entry 0]]} {
    incr swapped
  } else {
    [$block findInst $name] setPlacementStatus PLACED
    incr resized
  }
}
set removed 0
dict for {name entry} $insts_before {
  if {![dict exists $insts_after $name]} {
    incr removed
  }
}
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed, or whose cells changed or moved, are routed again
lassign [snapshot] insts_placed nets_placed
set moved 0
set touched_insts {}
dict for {name entry} $insts_placed {
  if {![dict exists $insts_before $name]} {
    lappend touched_insts $name
    continue
  }
  set old [dict get $insts_before $name]
  set same_footprint [expr {[footprint [lindex $old 0]] eq [footprint [lindex $entry 0]]}]
  if {!$same_footprint || [lrange $old 1 2] ne [lrange $entry 1 2]} {
    lappend touched_insts $name
    if {[dict exists $insts_before $name] && [lrange [dict get $insts_before $name] 1 2] ne [lrange $entry 1 2]} {
      incr moved
    }
  }
}
set touched_nets [dict create]
dict for {name pins} $nets_placed {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
foreach name $touched_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] 1
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "Cells added $added, removed $removed, resized $resized, moved $moved, threshold voltage swapped $swapped; nets to route again [dict size $touched_nets]"

# ROUTE THE TOUCHED NETS
# The same router settings as the flow's detailed route. A routed block can
# stop the router with DRT-1231 (a pin without an access point) on nets that
# were not touched. The nets of the pins that the log names lose their wires
# too, and the route is run again, up to three times.
if {$incremental} {
  global_route -end_incremental
}
if {[dict size $touched_nets] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} {
      break
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      utl::error FLW 951 "ECO detailed route failed: $message"
    }
    set cleared 0
    set log [open $::env(LOG_DIR)/5_4_eco.log]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
    close $log
    foreach {line pin} $pins {
      set net "NULL"
      foreach name [list $pin [string map {"\\" ""} $pin]] {
        set iterm [$block findITerm $name]
        if {$net eq "NULL" && $iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    note "Detailed route stopped ($message); $cleared more nets cleared"
    if {$cleared == 0} {
      utl::error FLW 952 "ECO detailed route failed and named no net: $message"
    }
  }
}

if {[dict size $touched_nets] > 0} {
  note "Router violations left: [drt::detailed_route_num_drvs]"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# design_is_routed can fail on a database whose wires this stage left
# alone, so nets of two pins or more without a wire are counted instead,
# against the count before the stage.
set unrouted [unrouted_nets]
note "Nets without a wire: $unrouted_before before, $unrouted after"
if {$unrouted > $unrouted_before} {
  utl::error FLW 953 "The ECO left [expr {$unrouted - $unrouted_before}] more nets unrouted."
}
note "ECO done"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
