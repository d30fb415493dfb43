# CLOCK TRIM OF EARLY REGISTERS
# Sourced at the end of post_cts.tcl, after timing repair and detailed
# placement, since legalizing the tree's buffers moved nclk arrivals by up to
# 30 ps. Uses late_arrival and place_beside from post_cts.tcl.
#
# A register on a short branch near a clock's root can arrive some 30 ps
# ahead of the rest of its domain. The skew target (80 ps away from
# scheduled endpoints) counts from the earliest register, so such registers
# are delayed here. Per domain, every register more than
# trim_window ps ahead of the latest gets a delay buffer in front of
# its clock pin, shared by the early registers of one clock net, and again
# in later rounds while it stays early. Late registers are not touched.
set trim_window 75.0
set trim_rounds 4
set trim_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set trim_master_large [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set trim_large_group 8                 ;# registers; a BUFx2 on 16 is near the clock slew limit at TT
set block [ord::get_db_block]
set trim_count 0
estimate_parasitics -placement

proc trim_register_pins {clock} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set time [late_arrival [get_full_name $pin]]
    if {$time ne ""} {
      lappend found [list [get_full_name $pin] $time $inst]
    }
  }
  return $found
}

foreach clock {mclk cclk nclk} {
  for {set round 0} {$round < $trim_rounds} {incr round} {
    set pins [trim_register_pins $clock]
    set latest [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 1}]]
    set floor [expr {$latest - $trim_window}]
    set groups [dict create]
    foreach entry $pins {
      lassign $entry name time inst
      if {$time < $floor} {
        set iterm [$inst findITerm CLK]
        dict lappend groups [[$iterm getNet] getName] $iterm
      }
    }
    puts [format "Clock trim %s round %d: latest %.1f ps, %d registers on %d nets before %.1f ps" \
      $clock $round $latest [llength [concat {*}[dict values $groups]]] [dict size $groups] $floor]
    if {[dict size $groups] == 0} {
      break
    }
    dict for {net_name iterms} $groups {
      set net [$block findNet $net_name]
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $iterms {
        set box [$iterm getBBox]
        set sum_x [expr {$sum_x + [$box xMin]}]
        set sum_y [expr {$sum_y + [$box yMin]}]
      }
      set master [expr {[llength $iterms] > $trim_large_group ? $trim_master_large : $trim_master}]
      set buffer [odb::dbInst_create $block $master "clock_trim_buffer_$trim_count"]
      set output [odb::dbNet_create $block "clock_trim_$trim_count"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
      }
      place_beside $buffer [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]
      incr trim_count
    }
    estimate_parasitics -placement
  }
}
puts "Clock trim: $trim_count delay buffers"
