read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that holds a shape is blocked whole, outside the pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/masan_rpe.lef

# NETLISTS
# Fill, tap and decap cells are the masters without a signal pin.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] { if {[$term getSigType] ni {POWER GROUND}} { incr signals } }
  if {!$signals} { lappend physical [$master getName] }
}
puts "physical masters: [lsort $physical]"
write_verilog -remove_cells $physical $::env(VIEWS_OUT)/masan_rpe.v
write_verilog -include_pwr_gnd $::env(VIEWS_OUT)/masan_rpe_physical.v
