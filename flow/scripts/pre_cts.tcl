# CLOCK WIRES
# The trees are routed on M5, at 19 ohm/um against the platform's 51 for a
# clock wire, and the builder sizes its buffers to the estimate.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# Every macro clock pin leaves its net before the tree is built, so that the
# builder balances the registers alone. post_cts.tcl hangs each pin on a
# buffer of its own at its planned offset.
global macro_clock_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name {clk wclk rclk} {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list [$inst getName] $pin_name [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins off their nets: [llength $macro_clock_pins]"
