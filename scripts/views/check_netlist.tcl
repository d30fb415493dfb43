suppress_msg 1212
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
set out [open $::env(CHECK_FACTS) w]

proc report {name script} {
  sta::redirect_string_begin
  set status [catch { uplevel #0 $script } message]
  set text [sta::redirect_string_end]
  if {$status} { error "$name: $message" }
  puts $::out "== $name\n[string trimright $text]\n== END $name"
  return $text
}

proc loads {net} {
  if {$net eq "NULL"} { return {} }
  concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]
}

# NETLIST
read_verilog $::env(CHECK_NETLIST)
link_design masan_rpe
set cells [get_cells *]
set unresolved {}
foreach cell $cells {
  if {[$cell liberty_cell] eq "NULL"} { lappend unresolved [get_full_name $cell]:[get_property $cell ref_name] }
}
puts $out "cells\t[llength $cells]"
puts $out "unresolved\t[llength $unresolved]\t[lrange $unresolved 0 9]"

# PORTS
# An output driven by a tie cell and an input that drives nothing have no
# arcs to expect.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set role signal
  set pin [sta::get_port_pin $port]
  set loads [loads [[$pin term] net]]
  if {$direction eq "output" && [sta::pin_sim_logic_value $pin] in {0 1}} {
    set role constant
  } elseif {$direction eq "input" && ![llength $loads]} {
    set role unread
  }
  puts $out "port\t$name\t$direction\t$role"
}

# PARASITICS
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set text [report annotation { report_parasitic_annotation -report_unannotated }]

  # Dummy clock loads and unread inputs drive no net that has a load, and
  # have nothing to annotate.
  set loaded {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [sta::get_port_pin [get_ports $name]] }
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    if {[llength [loads $net]]} { lappend loaded $name }
  }
  puts $out "unannotated\t[llength $loaded]\t[lrange $loaded 0 9]"
}

# CONSTRAINTS
if {$::env(CHECK_SDC) ne ""} {
  puts "CHECK SDC BEGIN"
  read_sdc $::env(CHECK_SDC)
  puts "CHECK SDC END"
  foreach clock [all_clocks] {
    puts $out "clock\t[get_name $clock]\t[lmap source [get_property $clock sources] { get_full_name $source }]"
  }
  report setup { check_setup -verbose }
  puts $out "slack\tsetup\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "slack\thold\t[format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
}
close $out
puts "CHECK SESSION DONE"
