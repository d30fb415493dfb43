# SCAN CHAINS
# Eight chains by clock, stitched by location after global placement:
# mclk 0 to 3, cclk 4 and 5, nclk 6, rclk 7. SDFHx1 has QN only and SI takes
# the previous QN, so the data inverts at every flop. A pattern bit that
# enters scan_in reaches flop k of its chain (counted from 0) inverted k+1
# times, and scan_out carries the last flop's QN.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chain_clocks {mclk mclk mclk mclk cclk cclk nclk rclk}
set band_height 10.0                   ;# serpentine rows within a chain

# Clock port behind a register clock pin, through buffers and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# First stage of a masan_sync (its register meta): D comes from another
# clock domain.
proc sync_first_stage {inst} {
  return [regexp {\.meta(\\?\[|\$|$)} [$inst getName]]
}

# Output net of a port, or the tie behind its output buffers.
proc tie_behind_port {bterm} {
  set net [$bterm getNet]
  set sink ""
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return [list $inst $net $sink]
    }
    set sink [$inst findITerm A]
    if {$sink eq "NULL"} {
      return ""
    }
    set net [$sink getNet]
  }
  return ""
}

# REGISTERS BY CLOCK
array set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {$clock ni $chain_clocks} {
    utl::error FLW 911 "Scan flop [$inst getName] has no chain clock ($clock)."
  }
  lappend flops_of($clock) $inst
}

# CHAIN ORDER
# A domain's flops are cut into vertical slices of equal count, one chain a
# slice, and each slice is walked in bands from north to south, alternating
# direction. A chain never ends on a synchronizer's first stage, so such a
# last flop trades places with the nearest ordinary one.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {-int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set count [llength [lsearch -all $chain_clocks $clock]]
  set flops {}
  foreach inst $flops_of($clock) {
    lappend flops [list [lindex [centre $inst] 0] $inst]
  }
  set flops [lsort -index 0 -integer $flops]
  set total [llength $flops]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $flops $first $last] {
      lappend members [lindex $entry 1]
    }
    set ordered [serpentine $members [expr {round($band_height * $dbu)}]]
    for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
      if {![sync_first_stage [lindex $ordered $index]]} {
        break
      }
    }
    if {$index != [llength $ordered] - 1} {
      set tail [lindex $ordered $index]
      set ordered [lreplace $ordered $index $index]
      lappend ordered $tail
    }
    dict lappend chains $clock $ordered
  }
}

# STITCH
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "chain clock flops first last"
foreach clock $chain_clocks {
  set position [llength [lsearch -all [lrange $chain_clocks 0 $chain] $clock]]
  set ordered [lindex [dict get $chains $clock] [expr {$position - 1}]]

  # Placement buffered only the ports that had loads, so an unused scan_in
  # gets its buffer here.
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous ""
  foreach iterm [[$scan_in getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set previous [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$previous eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect [$scan_in getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $previous
    set box [$scan_in getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  foreach inst $ordered {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low. The last QN takes the place of the tie, on
  # the port buffer if there is one, else on a buffer of its own.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set found [tie_behind_port $scan_out]
  if {$found eq ""} {
    utl::error FLW 912 "scan_out\[$chain\] is not driven by a tie cell."
  }
  lassign $found tie tie_net sink
  if {$sink eq ""} {
    [$tie findITerm L] disconnect
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $tie_net
    set box [$scan_out getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $sink disconnect
    $sink connect $previous
  }
  set tie_net [[$tie findITerm L] getNet]
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $tie
  } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report "$chain $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
  incr chain
}
close $report
global_connect
puts "Scan stitch: 8 chains, see scan_chains.txt"
