# SIZE, VT MIX AND CLOCK TREE TARGETS
# openroad -exit scripts/design_metrics.tcl, with METRICS_ODB and
# METRICS_STAGE (place or cts) set. METRICS_SDC, METRICS_OFFSETS and
# METRICS_SPEF, where set and not empty, replace constraints/func.sdc,
# flow/offsets.csv and the placement estimate of the wires. METRICS_CORNER
# (SS or FF) chooses the Liberty corner, and METRICS_SCHEDULE names a file
# that gets one row for each scheduled endpoint.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [setting METRICS_CORNER SS]
if {$corner ni {SS FF}} {
  error "METRICS_CORNER must be SS or FF"
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(METRICS_ODB)
set stage $::env(METRICS_STAGE)
if {$stage ni {place cts}} {
  error "METRICS_STAGE must be place or cts"
}

set failures 0
proc judge {item passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $item: $text"
}

# The clock targets hold at SS. At FF the same figures are reported only.
proc judge_clock {item passed text} {
  if {$::corner eq "SS"} {
    judge $item $passed $text
  } else {
    puts "INFO $item: $text"
  }
}

# CELL COUNT AND AREAS
# Fill and decap cells are left out of every count. Taps and ties stay in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set instances 0
set spares 0
set spare_area 0.0
set slvt 0
set holds 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    continue
  }
  incr instances
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match hold* [$inst getName]]} {
    incr holds
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Utilization counts cells, taps and macros against the core, as the core
# was sized. Later stages add the tree and repair cells, so only a placed
# database is held to it.
set utilization [expr {100.0 * ($cell_area + $spare_area + $macro_area) / $core_area}]
set text [format "%.2f%% (%.0f um2 of cells, %.0f um2 of spare cells and %.0f um2 of macros in %.0f um2), target 52%% within a point at placement" \
  $utilization $cell_area $spare_area $macro_area $core_area]
if {$stage eq "place"} {
  judge utilization [expr {abs($utilization - 52.0) <= 1.0}] $text
} else {
  puts "INFO utilization: $text"
}

puts [format "INFO instances: %d standard cells and %d spare cells without fill and decap (not judged)" $instances $spares]

set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
judge hold_buffers [expr {$share < 8.0}] [format "%.2f%% of standard-cell area (%d cells, %.1f um2), limit under 8%%" \
  $share $holds $hold_area]

set share [expr {$instances > 0 ? 100.0 * $slvt / $instances : 100.0}]
judge slvt [expr {$share <= 32.0}] [format "%.2f%% of instances (%d), limit 32%%" $share $slvt]

if {$stage eq "place"} {
  puts "INFO clocks: insertion, skew and offsets are judged after the tree is built"
  puts [expr {$failures ? "design_metrics: FAIL, $failures items" : "design_metrics: PASS"}]
  exit [expr {$failures > 0}]
}

# CLOCK ARRIVALS AT SS
set ::clock_tree_built 1
source $platform/setRC.tcl
set spef [setting METRICS_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
} else {
  # Clock wires are estimated on M5, as the tree was built.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc [setting METRICS_SDC constraints/func.sdc]
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Late arrival in ps of a rising clock edge at a clock pin, for each clock
# that reaches it.
proc arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock]} {
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
        dict set found $clock $time
      }
    }
  }
  $paths finish
  return $found
}

set macros {}
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [get_cells [$inst getName]]
    lappend macros $macro
    lappend macro_names [get_full_name $macro]
  }
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_full_name [get_cells -of_objects $pin]] in $macro_names} {
    continue
  }
  dict for {clock time} [arrivals $pin] {
    dict set sinks $clock [get_full_name $pin] $time
  }
}

set macro_pins {}
foreach macro $macros {
  foreach pin [get_pins -of_objects $macro -filter "direction==input"] {
    dict for {clock time} [arrivals $pin] {
      dict set macro_pins $clock [get_full_name $pin] $time
    }
  }
}

# OFFSET SCHEDULE
set table [open [setting METRICS_OFFSETS flow/offsets.csv]]
gets $table
set planned {}
set reasons {}
set line_number 1
while {[gets $table line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line ,]
  lassign $fields endpoint clock plan
  set reason [join [lrange $fields 3 end] ,]
  if {![string is double -strict $plan] || $endpoint eq "" || $clock eq "" || [string trim $reason] eq ""} {
    judge "offsets/line $line_number" 0 "needs endpoint, clock, planned_ps and reason: $line"
    continue
  }
  set matched 0
  foreach group {sinks macro_pins} {
    if {![dict exists [set $group] $clock]} {
      continue
    }
    dict for {pin time} [dict get [set $group] $clock] {
      if {$pin eq $endpoint || [string match $endpoint $pin]} {
        dict set planned $clock $pin $plan
        dict set reasons $clock $pin [string trim $reason]
        incr matched
      }
    }
  }
  if {!$matched} {
    judge "offsets/$endpoint" 0 "matches no clock pin of $clock"
  }
}
close $table

# INSERTION, SKEW AND OFFSETS BY DOMAIN
# Every figure is a late arrival at the chosen corner. The insertion limit holds for mclk,
# cclk and nclk, and skew and offsets for every domain.
set schedule {}
foreach clock {mclk cclk nclk rclk} {
  if {![dict exists $sinks $clock]} {
    judge "clocks/$clock" 0 "no register is reached by $clock"
    continue
  }
  set all [dict values [dict get $sinks $clock]]
  if {[dict exists $macro_pins $clock]} {
    lappend all {*}[dict values [dict get $macro_pins $clock]]
  }
  set latest [tcl::mathfunc::max {*}$all]
  if {$clock ne "rclk"} {
    judge_clock "insertion/$clock" [expr {$latest <= 350.0}] [format "%.1f ps at the latest of %d sinks, limit 350 ps" $latest [llength $all]]
  }

  set free {}
  dict for {pin time} [dict get $sinks $clock] {
    if {![dict exists $planned $clock $pin]} {
      lappend free $time
    }
  }
  if {![llength $free]} {
    judge "skew/$clock" 0 "every register of $clock is scheduled"
    continue
  }
  set skew [expr {[tcl::mathfunc::max {*}$free] - [tcl::mathfunc::min {*}$free]}]
  set mean [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  judge_clock "skew/$clock" [expr {$skew <= 80.0}] [format "%.1f ps over %d registers away from scheduled endpoints (mean %.1f ps), limit 80 ps" \
    $skew [llength $free] $mean]

  foreach group {macro_pins sinks} {
    if {![dict exists [set $group] $clock]} {
      continue
    }
    dict for {pin time} [dict get [set $group] $clock] {
      set offset [expr {$time - $mean}]
      if {[dict exists $planned $clock $pin]} {
        set plan [dict get $planned $clock $pin]
        judge_clock "offset/$pin/$clock" [expr {abs($offset) <= 120.0 && abs($offset - $plan) <= 15.0}] \
          [format "%.1f ps, plan %.1f ps, limits 120 ps and 15 ps from plan" $offset $plan]
        lappend schedule [format "%s,%s,%s,%.1f,%.1f,%s" $pin $clock $corner $plan $offset [dict get $reasons $clock $pin]]
      } elseif {$group eq "macro_pins"} {
        judge "offset/$pin/$clock" 0 [format "%.1f ps with no planned offset" $offset]
      }
    }
  }
}

set schedule_file [setting METRICS_SCHEDULE ""]
if {$schedule_file ne ""} {
  set output [open $schedule_file w]
  puts $output [join $schedule \n]
  close $output
}

puts [expr {$failures ? "design_metrics: FAIL, $failures items" : "design_metrics: PASS"}]
exit [expr {$failures > 0}]
