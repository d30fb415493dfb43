# CORE SIZE FROM THE SYNTHESIZED NETLIST
# Cells after the scan swap, taps and macros fill 52% of a core that is 1.6
# times as wide as it is high.
set target_utilization 0.52
set aspect_ratio 1.6
set core_margin 2.16
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set site_width 0.054
set row_height 0.27

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
set flop_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[string match DFFHQN* [$master getName]]} {
    set swap_area [expr {$swap_area + [master_area $scan_master] - [master_area $master]}]
    incr flop_count
  }
}

# Tapcell puts an endcap at each end of a row and a tap every 25 um, so the
# tap area follows the core size. Two passes settle it.
set tap_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
  set core_area [expr {($cell_area + $swap_area + $tap_area + $macro_area) / $target_utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$core_height * $aspect_ratio}]
  set rows [expr {int(ceil($core_height / $row_height))}]
  set taps_per_row [expr {2 + int(ceil($core_width / 25.0))}]
  set tap_area [expr {$rows * $taps_per_row * [master_area $tap_master]}]
}

set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_margin $core_margin \
  [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

puts [format "Core size: cells %.1f um2, scan swap %.1f um2 (%d flops), taps %.1f um2, macros %.1f um2" \
  $cell_area $swap_area $flop_count $tap_area $macro_area]
puts [format "Core size: %.3f x %.3f um for %.0f%% utilization" $core_width $core_height [expr {100 * $target_utilization}]]
