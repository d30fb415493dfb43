# SPARE CELL GROUPS
# A grid of groups over the core, placed and fixed ahead of global placement
# so that a later metal-only fix finds gates and flops of every clock nearby.
# Inputs are tied low, flop clocks included, and outputs are left open.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set group_columns 8
set group_rows 5
set group_width 6.0                     ;# um of row for each group row
set spare_gates {
  INVx1_ASAP7_75t_L inv 3
  NAND2x1_ASAP7_75t_L nand2 3
  NOR2x1_ASAP7_75t_L nor2 2
  AOI21x1_ASAP7_75t_L aoi21 1
  OAI21x1_ASAP7_75t_L oai21 1
  BUFx2_ASAP7_75t_L buf 2
}
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set spare_clocks {mclk cclk nclk rclk}

# Each group has one flop of every clock and a second of its band's clock
proc band_clock {y} {
  upvar core core
  set share [expr {double($y - [$core yMin]) / [$core dy]}]
  if {$share < 1.0 / 3} {
    return nclk
  }
  if {$share > 2.0 / 3} {
    return cclk
  }
  return mclk
}

# KEEP-OUTS
# Macros with their halos, the bank pair regions and the soft blockage
# between the pairs, widened by a margin so that no group crowds a channel.
set keepout_margin [expr {round(2.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set grow [expr {$keepout_margin + ($halo eq "NULL" ? 0 : [$halo xMin])}]
    lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
      [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
    [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]]
}

proc clear_of_keepouts {x0 y0 x1 y1} {
  upvar keepouts keepouts core core
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    return 0
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# ROWS
# Rows are cut at the macros, so one row of each height stands for all
set rows_at [dict create]
foreach row [$block getRows] {
  dict set rows_at [lindex [$row getOrigin] 1] $row
}
set rows {}
foreach row_y [lsort -integer [dict keys $rows_at]] {
  lappend rows [list $row_y [dict get $rows_at $row_y]]
}
set row_height [[[lindex $rows 0 1] getSite] getHeight]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# Occupied spans of a row, from the cells already placed on it
proc row_spans {row_y} {
  upvar block block row_height row_height
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $row_y + $row_height && [$box yMax] > $row_y} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

# Cells of one group, in placing order
proc group_cells {band} {
  upvar spare_gates spare_gates spare_clocks spare_clocks
  set cells {}
  foreach {master_name kind count} $spare_gates {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list gate [[ord::get_db] findMaster $master_name] "${kind}_$index"]
    }
  }
  foreach clock [concat $spare_clocks [list $band]] {
    set index [llength [lsearch -all -index 2 -glob $cells "flop_${clock}_*"]]
    lappend cells [list flop "" "flop_${clock}_$index"]
  }
  return $cells
}

# GROUP SITES
# Grid points of the bank row are replaced by one site in each pair's
# channel, since the banks and their halos leave no room between them.
set pitch_x [expr {double([$core dx]) / $group_columns}]
set pitch_y [expr {double([$core dy]) / $group_rows}]
set group_height [expr {3 * $row_height}]
set width_dbu [expr {round($group_width * $dbu)}]
set ring ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set box [$inst getBBox]
    if {$ring eq ""} {
      set ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign $ring x0 y0 x1 y1
    set ring [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
set sites {}
for {set row_index 0} {$row_index < $group_rows} {incr row_index} {
  for {set column 0} {$column < $group_columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row_index + 0.5) * $pitch_y)}]
    lassign $ring x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      continue
    }
    lappend sites [list [format "spare_g%d%d" $row_index $column] $x $y grid]
  }
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  lappend sites [list "spare_[$region getName]" [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $box]
}

# GROUPS
# A grid site moves in 1 um steps outward until its rectangle is clear of
# the keep-outs. A channel site stays at the channel's centre.
set groups 0
set spare_count 0
set tie_count 0
set moved_most 0.0
set untouched {}
set tie_nets {}
foreach entry $sites {
  lassign $entry name grid_x grid_y channel
  if {$channel ne "grid"} {
    set width_dbu [expr {min(round($group_width * $dbu), [$channel getDX])}]
    set site [list 0.0 [expr {$grid_x - $width_dbu / 2}] [expr {$grid_y - $group_height / 2}]]
  } else {
    set width_dbu [expr {round($group_width * $dbu)}]
    set site ""
    for {set radius 0} {$radius <= 40 && $site eq ""} {incr radius} {
      set best ""
      for {set step_x -$radius} {$step_x <= $radius} {incr step_x} {
        foreach step_y [lsort -unique [list [expr {$radius - abs($step_x)}] [expr {abs($step_x) - $radius}]]] {
          set x [expr {$grid_x + $step_x * $dbu - $width_dbu / 2}]
          set y [expr {$grid_y + $step_y * $dbu - $group_height / 2}]
          if {[clear_of_keepouts $x $y [expr {$x + $width_dbu}] [expr {$y + $group_height}]]} {
            set distance [expr {hypot($step_x, $step_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $x $y]
            }
          }
        }
      }
      if {$best ne ""} {
        set site $best
      }
    }
  }
  if {$site eq ""} {
    utl::error FLW 941 "No clear site for spare group $name."
  }
  lassign $site distance x y
  set moved_most [expr {max($moved_most, $distance)}]

  # First of the three rows at or above the site's foot
  set first ""
  foreach row_entry $rows {
    if {[lindex $row_entry 0] >= $y} {
      set first [lsearch -exact $rows $row_entry]
      break
    }
  }
  set x_start [expr {[$core xMin] + ((($x - [$core xMin]) + $site_width - 1) / $site_width) * $site_width}]

  # Tie cells, one for the gates and one for the flops
  set ties {}
  foreach kind {gates flops} {
    set tie [odb::dbInst_create $block $tie_master "${name}_tie_$kind"]
    set net [odb::dbNet_create $block "${name}_low_$kind"]
    [$tie findITerm L] connect $net
    lappend ties $tie $net
    incr tie_count
  }
  set cells [concat [list [list tie [lindex $ties 0] ""] [list tie [lindex $ties 2] ""]] \
    [group_cells [band_clock $grid_y]]]

  # Pack the cells left to right over three rows, around taps
  set row_offset 0
  set cursor $x_start
  set spans [row_spans [lindex $rows [expr {$first + $row_offset}] 0]]
  foreach cell $cells {
    lassign $cell kind object suffix
    if {$kind eq "tie"} {
      set inst $object
    } elseif {$kind eq "gate"} {
      set inst [odb::dbInst_create $block $object "${name}_$suffix"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties 1]
        }
      }
      incr spare_count
    } else {
      set inst [odb::dbInst_create $block $flop_master "${name}_$suffix"]
      foreach pin {D SI SE CLK} {
        [$inst findITerm $pin] connect [lindex $ties 3]
      }
      incr spare_count
    }
    set width [[$inst getMaster] getWidth]
    while {1} {
      if {$cursor + $width > $x_start + $width_dbu} {
        incr row_offset
        if {$row_offset > 2} {
          utl::error FLW 942 "Spare group $name does not fit in three rows of $group_width um."
        }
        set cursor $x_start
        set spans [row_spans [lindex $rows [expr {$first + $row_offset}] 0]]
      }
      set blocked ""
      foreach span $spans {
        if {$cursor < [lindex $span 1] && $cursor + $width > [lindex $span 0]} {
          set blocked [lindex $span 1]
        }
      }
      if {$blocked eq ""} {
        break
      }
      set cursor [expr {[$core xMin] + ((($blocked - [$core xMin]) + $site_width - 1) / $site_width) * $site_width}]
    }
    set row [lindex $rows [expr {$first + $row_offset}] 1]
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    if {$kind ne "flop"} {
      lappend untouched $inst
    }
    lappend spans [list $cursor [expr {$cursor + $width}]]
    set cursor [expr {$cursor + $width}]
  }
  lappend tie_nets [lindex $ties 1] [lindex $ties 3]
  incr groups
}

# Supply pins first, since global_connect skips dont_touch cells. A spare
# flop stays touchable, because a dont_touch flop stops the tree builder.
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# UTILIZATION WITH AND WITHOUT SPARES
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report [format "groups %d spare_cells %d tie_cells %d" $groups $spare_count $tie_count]
puts $report [format "spare_area_um2 %.2f" [expr {$spare_area / $dbu / $dbu}]]
puts $report [format "utilization_without_spares %.2f%%" [expr {100 * ($cell_area - $spare_area) / $core_area}]]
puts $report [format "utilization_with_spares %.2f%%" [expr {100 * $cell_area / $core_area}]]
puts $report [format "largest_site_move_um %.1f" $moved_most]
close $report
puts "Spares: $groups groups, $spare_count cells and $tie_count ties, see spares.txt"
