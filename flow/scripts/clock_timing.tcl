# SLACK BY CLOCK
# openroad -exit flow/scripts/clock_timing.tcl, with TIMING_ODB, TIMING_SDC
# and TIMING_REPORT set. Setup is read at SS and hold at FF (TIMING_CORNER
# FF); with TIMING_TREE set the clocks are propagated through the built
# tree, and TIMING_SPEF gives routed parasitics. Paths are grouped by their
# capture clock.
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "SS"}]
set check [expr {$corner eq "FF" ? "min" : "max"}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(TIMING_ODB)
if {[info exists ::env(TIMING_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(TIMING_SDC)
# Routed parasitics from TIMING_SPEF where given, else the placement estimate
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} else {
  source $platform/setRC.tcl
  if {[info exists ::env(TIMING_TREE)]} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

set report [open $::env(TIMING_REPORT) w]
foreach clock {mclk cclk nclk rclk} {
  set violations [find_timing_paths -path_delay $check -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $violations {
    set total [expr {$total + [get_property $path slack]}]
  }
  # Each path group (setup, recovery, gating, bounded crossings) gives its own list.
  set paths [find_timing_paths -path_delay $check -to [get_clocks $clock] \
    -group_path_count 10 -endpoint_path_count 1]
  set keyed {}
  foreach path $paths {
    lappend keyed [list [get_property $path slack] $path]
  }
  set worst {}
  foreach entry [lrange [lsort -real -index 0 $keyed] 0 9] {
    lappend worst [lindex $entry 1]
  }
  set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
  puts $report [format "clock %s %s %s wns %s tns %.1f failing_endpoints %d" $clock $corner \
    [expr {$check eq "max" ? "setup" : "hold"}] $wns $total [llength $violations]]
  foreach path $worst {
    puts $report [format "  %8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
