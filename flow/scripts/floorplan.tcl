# MACRO FLOORPLAN
# Bands follow the data flow: cpu north, mem and the trace ring in the
# middle, noc south. The trace banks sit in the middle row as two mirrored
# pairs, each facing a channel that holds its registers. The FIFO macros
# face their read side.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height 0.27

set bank_width 16.72
set bank_height 42.0
set fifo_width 8.36
set fifo_height 28.0
set channel_width 12.0                 ;# bank pair registers
set pair_gap 4.0                       ;# back to back, two halos
set edge_clearance 20.0                ;# from the core edge unless flush
set halo 2.0

proc on_row {y} {
  upvar row_height row_height core_y0 core_y0
  return [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Clock port that a macro clock pin hangs on, through buffers and gates.
proc clock_port_of {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# TRACE BANKS
set banks [macros_of fakeram_256x64]
if {[llength $banks] != 4} {
  utl::error FLW 901 "Expected 4 trace banks, found [llength $banks]."
}
set bank_y [on_row [expr {$core_y0 + ($core_height - $bank_height) / 2}]]
set ring_width [expr {4 * $bank_width + 2 * $channel_width + $pair_gap}]
set ring_x [expr {$core_x0 + ($core_width - $ring_width) / 2}]

# The FIFO columns stand 20 um inside the west and east core edges, and the
# ring must fit between them with a halo's clearance on each side.
set fifo_x_record [expr {$core_x0 + $edge_clearance}]
set fifo_x_replay [expr {$core_x1 - $edge_clearance - $fifo_width}]
if {$ring_x < $fifo_x_record + $fifo_width + 2 * $halo
    || $ring_x + $ring_width > $fifo_x_replay - 2 * $halo} {
  utl::error FLW 903 [format "Core %.1f um wide is too narrow for the FIFO columns and the trace ring." $core_width]
}
set bank_x {}
lappend bank_x $ring_x
lappend bank_x [expr {$ring_x + $bank_width + $channel_width}]
lappend bank_x [expr {$ring_x + 2 * $bank_width + $channel_width + $pair_gap}]
lappend bank_x [expr {$ring_x + 3 * $bank_width + 2 * $channel_width + $pair_gap}]

# Pins are on the west edge at R0, so the first bank of a pair is mirrored
# to face its partner across the channel.
foreach inst $banks x $bank_x orient {MY R0 MY R0} {
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orient
}

# FIFO MACROS
# The write clock pin tells record (cclk or nclk) from replay (mclk), and
# the other clock pin gives the domain. Every FIFO reads toward the east:
# record FIFOs into the merge, replay FIFOs into the schedulers.
# The north and south bands are too low for 20 um of clearance, so the FIFO
# macros sit flush with the core edge. place_macro puts their pins on the
# 0.048 um M4 tracks, so the north ones are rounded down to that grid and
# may stop short of the edge by less than a row.
set pin_grid 0.048
set fifo_y_north [expr {floor(($core_y1 - $fifo_height) / $pin_grid) * $pin_grid}]
set fifo_y_south $core_y0
foreach inst [macros_of fakeregfile_64x64] {
  set write_clock [clock_port_of $inst wclk]
  set read_clock [clock_port_of $inst rclk]
  if {$write_clock eq "mclk"} {
    set x $fifo_x_replay
    set domain_clock $read_clock
  } else {
    set x $fifo_x_record
    set domain_clock $write_clock
  }
  switch -- $domain_clock {
    cclk { set y $fifo_y_north }
    nclk { set y $fifo_y_south }
    default {
      utl::error FLW 902 "FIFO macro [$inst getName] has clocks '$write_clock' and '$read_clock'."
    }
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}

# HALOS
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [concat $banks [macros_of fakeregfile_64x64]] {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
}

# CHANNEL BLOCKAGES
# Logic placed between the two bank pairs would crowd the mouths of both
# channels, so only buffers may go there.
set gap_x0 [expr {[lindex $bank_x 1] + $bank_width}]
set gap_x1 [lindex $bank_x 2]
create_blockage -soft -region [list $gap_x0 $bank_y $gap_x1 [expr {$bank_y + $bank_height}]]

# BANK PAIR REGIONS
# Each channel is a region for the registers of its pair, which
# pair_registers.tcl finds and places before global placement. A soft
# blockage keeps other logic out of the channel while the placer spreads it.
# The fence follows the rows that the tap step leaves in the channel, which
# start one row halo from each bank.
set site_width 0.054
foreach pair {0 1} {
  set x0 [expr {[lindex $bank_x [expr {2 * $pair}]] + $bank_width + $halo}]
  set x1 [expr {[lindex $bank_x [expr {2 * $pair + 1}]] - $halo}]
  set x0 [expr {$core_x0 + ceil(($x0 - $core_x0) / $site_width) * $site_width}]
  set x1 [expr {$core_x0 + floor(($x1 - $core_x0) / $site_width) * $site_width}]
  set region [odb::dbRegion_create $block "bank_pair_$pair"]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($bank_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round(($bank_y + $bank_height) * $dbu)}]
  create_blockage -soft -region [list $x0 $bank_y $x1 [expr {$bank_y + $bank_height}]]
}
