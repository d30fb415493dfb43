read_db $::env(VIEWS_DB)
set platform $::env(FLOW_HOME)/platforms/asap7

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance. They take the platform's
# values (setRC.tcl, in kOhm), as sign-off's extraction does.
set in [open $platform/setRC.tcl]
foreach {-> layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $in]] {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
}
close $in

# EXTRACTION
# The rules hold one corner, so SS, TT and FF take the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
