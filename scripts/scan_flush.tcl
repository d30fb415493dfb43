# DATABASE
# The netlist for scan_flush_tb.sv is written from this same database, so
# that the simulated chains are the ones traced here.
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out $::env(SCAN_OUT)
file mkdir $out

# SI pins and scan_out ports that a net reaches through buffers, delay cells
# and inverters, each with the number of inversions on the way.
proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inverted + [string match INV* $master]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $inverted]
    }
  }
  return $found
}

# TRACE
set failures 0
array set seen {}
set table [open $out/chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set flops {}
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      puts "FAIL chain $chain: QN of [[lindex $flops end] getName] is not connected"
      break
    }
    set loads [scan_loads $net 0]
    if {[llength $loads] != 1} {
      set after [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$chain\]"}]
      puts "FAIL chain $chain: [llength $loads] scan loads after $after"
      break
    }
    lassign [lindex $loads 0] load inversions
    incr inverted $inversions
    if {[string match *dbBTerm* $load]} {
      set end [$load getName]
      break
    }
    if {[info exists seen($load)]} {
      puts "FAIL chain $chain: reaches [$load getName] of chain $seen($load) again"
      break
    }
    set seen($load) $chain
    lappend flops $load
    incr inverted
    set net [[$load findITerm QN] getNet]
  }
  if {$end eq ""} {
    incr failures
    continue
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "FAIL chain $chain: ends on $end"
    incr failures
    continue
  }
  set length [llength $flops]
  if {!$length} {
    puts "FAIL chain $chain: no flops"
    incr failures
    continue
  }
  puts $table "$chain $length [expr {$inverted % 2}] [[lindex $flops 0] getName] [[lindex $flops end] getName]"
  puts "chain $chain: $length flops, [expr {$inverted % 2 ? "inverting" : "not inverting"}]"
}
close $table

# COVERAGE
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
set chained [array size seen]
if {$chained != $scan_flops} {
  puts "FAIL coverage: $chained of $scan_flops scan flops are on a chain"
  incr failures
} else {
  puts "coverage: all $scan_flops scan flops are on a chain"
}

write_verilog $out/netlist.v
if {$failures} {
  exit 1
}
