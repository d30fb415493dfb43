# SCAN ORDER BY CLOCK LEAF
# Chains are stitched by location before the tree exists. A shift from a
# flop on one leaf buffer to a flop on another then carries that skew, and
# at FF nearly every such link took hold buffers. Each chain keeps its flops,
# its scan_in and its scan_out, and is walked again leaf by leaf: leaves in
# bands from north to south, alternating direction, and the flops of a leaf
# in the same way.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]

# Next scan flop on a net, directly or through buffers
proc next_scan_flop {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $current]
        }
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return ""
}

proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {-int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set links 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set head ""
  while {[set found [next_scan_flop $net]] ne ""} {
    lassign $found flop feed
    if {$head eq ""} {
      set head $feed
    }
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  # The point where the chain is cut from scan_out: the scan_out port, or
  # the input of the buffer nearest to the last flop whose way to scan_out
  # drives nothing else. A buffer that repair put on the last flop's output
  # can also drive functional loads; taking its input to the new last flop
  # would change the logic, so the cut stays below such a buffer.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tail $port
  set exclusive 1
  set toward [$port getNet]
  for {set depth 0} {$depth < 12 && $toward ne $net} {incr depth} {
    set driver [$toward getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set sinks [expr {[llength [$toward getITerms]] - 1 + [llength [$toward getBTerms]]}]
    if {$exclusive && $sinks == 1} {
      set tail [[$driver getInst] findITerm A]
    } else {
      set exclusive 0
    }
    set toward [[[$driver getInst] findITerm A] getNet]
  }
  if {$toward ne $net} {
    utl::error FLW 941 "Chain $chain: no buffer path from [[lindex $flops end] getName] to scan_out."
  }

  # Leaves in order of their flops' centre, then flops along each leaf
  array unset leaf_of
  foreach flop $flops {
    lappend leaf_of([[[$flop findITerm CLK] getNet] getName]) $flop
  }
  set leaves {}
  foreach name [array names leaf_of] {
    set sum_x 0
    set sum_y 0
    foreach flop $leaf_of($name) {
      lassign [centre $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $leaf_of($name)]
    lappend leaves [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $name]
  }
  set ordered {}
  foreach leaf [serpentine $leaves $band] {
    set members {}
    foreach flop $leaf_of([lindex $leaf 2]) {
      lappend members [concat [centre $flop] [list $flop]]
    }
    foreach member [serpentine $members $band] {
      lappend ordered [lindex $member 2]
    }
  }

  # A chain never ends on a synchronizer's first stage
  for {set index [expr {[llength $ordered] - 1}]} {$index > 0} {incr index -1} {
    if {![regexp {\.meta(\\?\[|\$|$)} [[lindex $ordered $index] getName]]} {
      break
    }
  }
  set last [lindex $ordered $index]
  set ordered [concat [lreplace $ordered $index $index] [list $last]]

  # Stitch again; buffers left without a load go
  set old_drivers {}
  foreach flop $ordered {
    set si [$flop findITerm SI]
    set driver [[$si getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      lappend old_drivers [$driver getInst]
    }
    $si disconnect
  }
  set previous $head
  foreach flop $ordered {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
  foreach inst [lsort -unique $old_drivers] {
    while {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        break
      }
      set feed [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      set driver [$feed getFirstOutput]
      if {$driver eq "NULL" || [llength [$feed getITerms]] > 1} {
        break
      }
      set inst [$driver getInst]
    }
  }
  incr links [llength $ordered]
  puts "Scan chain $chain: [llength $ordered] flops on [llength $leaves] clock leaves"
}
