# SETUP BY CLOCK AT SS
# openroad -exit flow/scripts/clock_timing.tcl, with TIMING_ODB, TIMING_SDC
# and TIMING_REPORT set. Paths are grouped by their capture clock.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*] {
    read_liberty $library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
foreach clock {mclk cclk nclk rclk} {
  set violations [find_timing_paths -path_delay max -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $violations {
    set total [expr {$total + [get_property $path slack]}]
  }
  # Each path group (setup, recovery, bounded crossings) gives its own list.
  set paths [find_timing_paths -path_delay max -to [get_clocks $clock] \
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
  puts $report [format "clock %s wns %s tns %.1f failing_endpoints %d" $clock $wns $total [llength $violations]]
  foreach path $worst {
    puts $report [format "  %8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report
