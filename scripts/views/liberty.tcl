suppress_message STA 1212

# CORNER
# One corner a session. With several loaded, write_timing_model gives the
# fast view the slow corner's clock-to-output.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) { read_liberty -corner $corner $lib }
}
read_db $::env(VIEWS_DB)
foreach corner $corners { read_spef -corner $corner $::env(VIEWS_SPEF_$corner) }

# CONSTRAINTS FOR THE MODEL
# write_timing_model counts the driving cell of the clock port into every arc
# (about 25 ps), so set_driving_cell is dropped. The case analysis of scan_en
# and test_mode is dropped as well, so that the scan and test ports keep
# their arcs and one model serves both modes.
set in [open $::env(VIEWS_SDC)]
set text [string map [list \\\n { }] [read $in]]
close $in
set kept {}
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis)\s} $line]} { incr dropped; continue }
  lappend kept $line
}
set model_sdc $::env(VIEWS_WORK)/model_[join $corners _].sdc
set out [open $model_sdc w]
puts $out [join $kept \n]
close $out
puts "dropped $dropped driving cell and case analysis lines"
read_sdc $model_sdc

# MODEL
set scene [lindex $corners end]
write_timing_model -scene $scene -library_name masan_rpe_$scene -cell_name masan_rpe $::env(VIEWS_LIBERTY)

# PORTS THAT REACH AN SRAM
# Their arcs rest on the SRAMs' typical view, which the manifest marks.
set srams [get_cells -quiet * -filter "ref_name =~ fake*"]
set reached {}
if {[llength $srams]} {
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -to $srams -group_path_count 100000 -endpoint_path_count 1] {
    lappend reached [get_full_name [get_property $end startpoint]]
  }
  foreach end [find_timing_paths -from $srams -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    lappend reached [get_full_name [get_property $end endpoint]]
  }
}
set out [open $::env(VIEWS_WORK)/sram_ports_$scene.txt w]
puts $out [join [lsort -unique $reached] \n]
close $out
puts "[llength [lsort -unique $reached]] ports reach an SRAM before a register"
