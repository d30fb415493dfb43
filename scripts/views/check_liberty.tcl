# VIEWS, ONE CORNER EACH
set corners [dict keys $::env(CHECK_VIEWS)]
define_corners {*}$corners
dict for {corner file} $::env(CHECK_VIEWS) { read_liberty -corner $corner $file }
set out [open $::env(CHECK_FACTS) w]

# PORTS AND ARCS
foreach corner $corners {
  set lib [sta::find_liberty masan_rpe_$corner]
  if {$lib eq "NULL"} { error "[dict get $::env(CHECK_VIEWS) $corner] holds no library masan_rpe_$corner" }
  set cell [$lib find_liberty_cell masan_rpe]
  if {$cell eq "NULL"} { error "library masan_rpe_$corner holds no cell masan_rpe" }
  # The pattern gives each bus and each of its bits.
  foreach port [get_lib_pins -quiet masan_rpe_$corner/masan_rpe/*] {
    if {![$port is_bus]} { puts $out "port\t$corner\t[get_name $port]" }
  }
  # A clock tree arc has no from pin.
  foreach set [$cell timing_arc_sets] {
    set from [expr {[$set from] eq "NULL" ? [$set to] : [$set from]}]
    puts $out "arc\t$corner\t[get_name $from]\t[get_name [$set to]]\t[$set role]"
  }
}

# TIMING AT EACH CORNER
# The block alone in a top of its own, so that each arrival at an output is
# one clock-to-output arc of the view. With ideal clocks OpenSTA takes the
# clock tree arc off it, and the first corner's at every corner.
read_verilog $::env(CHECK_WRAPPER)
link_design masan_rpe_top
set reference {}
set clock_ports {}
foreach {clock port} $::env(CHECK_CLOCKS) {
  create_clock -name $clock -period 10000 [get_ports $port]
  if {$reference eq ""} { set reference $clock }
  lappend clock_ports $port
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { set_input_delay 0 -clock $reference $port }
}
set_output_delay 0 -clock $reference [all_outputs]
set_propagated_clock [all_clocks]
foreach corner $corners {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -scenes $corner \
    -format json > $::env(CHECK_WORK)/wrapper_$corner.json
  puts $out "timing\t$corner\t$::env(CHECK_WORK)/wrapper_$corner.json"
}
close $out
puts "CHECK SESSION DONE"
