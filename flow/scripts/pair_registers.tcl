# BANK PAIR REGISTERS
# Registers that drive the pins of one pair only (address, write data and
# enables) and registers that take the read data of one pair only, each
# through buffers at most, are placed in the channel of their pair, level
# with the bank pin that they serve and on the side of that bank. They are
# held FIRM through global placement and join their region afterwards
# (global_place_done.tcl). Left to the global placer inside a region, they
# are pulled against the channel edge toward their far inputs, the region's
# overflow stays near 0.2 and the placer stops with GPL-0307. Read data
# meets the other pair in the pair select before any register, so the read
# side has none of these.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return ""
  }
  return [lindex $inputs 0]
}

proc register_behind {net} {
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return ""
    }
    if {[$master isSequential]} {
      return $inst
    }
    set input [single_input $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc registers_ahead {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential]} {
          lappend found $inst
        } elseif {[single_input $inst] ne ""} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Registers of each pair, and the bank pins that each one serves
array set pair_of {}
array set pins_of {}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend banks $inst
  }
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
foreach inst $banks pair {0 0 1 1} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set registers [register_behind $net]
    } else {
      set registers [registers_ahead $net]
    }
    foreach register $registers {
      lappend pair_of([$register getName]) $pair
      lappend pins_of([$register getName]) $iterm
    }
  }
}

set regions [lsort -command {apply {{a b} {expr {[[lindex [$a getBoundaries] 0] xMin] - [[lindex [$b getBoundaries] 0] xMin]}}}} [$block getRegions]]
foreach region $regions pair {0 1} {
  set box [lindex [$region getBoundaries] 0]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set centre [expr {($x0 + $x1) / 2}]

  # Free spans of the channel rows, between taps and endcaps
  set fixed {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst isFixed] && [$inst_box xMax] > $x0 && [$inst_box xMin] < $x1
        && [$inst_box yMax] > [$box yMin] && [$inst_box yMin] < [$box yMax]} {
      lappend fixed $inst_box
    }
  }
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMin] || [$row_box yMax] > [$box yMax]
        || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set lower [expr {max($x0, [$row_box xMin])}]
    set upper [expr {min($x1, [$row_box xMax])}]
    foreach inst_box $fixed {
      if {[$inst_box yMin] != [$row_box yMin]
          || [$inst_box xMax] <= $lower || [$inst_box xMin] >= $upper} {
        continue
      }
      if {[$inst_box xMin] - $lower < $upper - [$inst_box xMax]} {
        set lower [$inst_box xMax]
      } else {
        set upper [$inst_box xMin]
      }
    }
    lappend rows [list [$row_box yMin] $lower $upper [$row getOrient] [[$row getSite] getWidth]]
  }

  # Left side first, then right, then both: each takes the nearest free
  # place to its pin, counted from its side of the channel.
  set wanted {}
  foreach name [array names pair_of] {
    if {[lsort -unique $pair_of($name)] ne $pair} {
      continue
    }
    set sides {}
    set pin_y 0
    foreach pin $pins_of($name) {
      set bank_box [[$pin getInst] getBBox]
      lappend sides [expr {[$bank_box xMax] <= $centre ? "left" : "right"}]
      set pin_box [$pin getBBox]
      set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]
    }
    set sides [lsort -unique $sides]
    set side [expr {[llength $sides] == 1 ? [lindex $sides 0] : "both"}]
    set pin_y [expr {$pin_y / [llength $pins_of($name)]}]
    lappend wanted [list [lsearch {left right both} $side] $pin_y [$block findInst $name] $side]
  }

  set used {}
  foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $wanted]] {
    lassign $entry order pin_y inst side
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      lassign $row y lower upper orient site
      set taken [expr {[dict exists $used $y] ? [dict get $used $y] : {}}]
      set start [expr {$side eq "right" ? $upper - $width : $lower}]
      if {$side eq "both"} {
        set start [expr {$lower + (($upper - $lower - $width) / 2 / $site) * $site}]
      }
      set step [expr {$side eq "right" ? -$site : $site}]
      for {set x $start} {$x >= $lower && $x + $width <= $upper} {incr x $step} {
        set free 1
        foreach span $taken {
          if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($y - $pin_y) + abs($x - $start)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
          break
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 921 "No room for [$inst getName] in [$region getName]."
    }
    lassign $best cost x y orient
    dict lappend used $y [list $x [expr {$x + $width}]]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "Bank pair registers: [llength $wanted] placed in [$region getName]"
}
