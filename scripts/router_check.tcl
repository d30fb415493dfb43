read_db $::env(CHECK_ODB)
set_thread_count $::env(CHECK_THREADS)
set block [ord::get_db_block]

# NON-DEFAULT RULES
set stripped 0
if {$::env(CHECK_NDR) eq "off"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr stripped
    }
  }
} elseif {$::env(CHECK_NDR) ne "on"} {
  utl::error FLW 961 "CHECK_NDR must be on or off, not $::env(CHECK_NDR)."
}
puts "Non-default rule taken off $stripped nets"

# ONE ROUTER PASS
# The pass repairs what it can before it reports, so its markers are those
# it could not clear in one pass. No database is written.
if {$::env(CHECK_MODE) eq "route"} {
  detailed_route -output_drc $::env(CHECK_REPORT) -droute_end_iter 0 -verbose 1
  puts "Router markers after pass 0: [drt::detailed_route_num_drvs]"
  exit
} elseif {$::env(CHECK_MODE) ne "check"} {
  utl::error FLW 962 "CHECK_MODE must be check or route, not $::env(CHECK_MODE)."
}

# CHECK BY TILES
# check_drc over the whole die at once needed more than 25 GB on this block,
# so the die is checked in 20 um tiles, and a marker that two tiles report
# is kept once.
set tile [expr {20 * [$block getDbUnitsPerMicron]}]
set die [$block getDieArea]
set records [dict create]
set scratch [file rootname $::env(CHECK_REPORT)]_tile.rpt
for {set x [$die xMin]} {$x < [$die xMax]} {incr x $tile} {
  for {set y [$die yMin]} {$y < [$die yMax]} {incr y $tile} {
    file delete $scratch
    drt::check_drc -output_file $scratch -box [list $x $y [expr {$x + $tile}] [expr {$y + $tile}]]
    set stream [open $scratch]
    set record ""
    foreach line [split [read $stream] "\n"] {
      if {[string match "violation type:*" $line] && $record ne ""} {
        dict set records $record 1
        set record ""
      }
      if {$line ne ""} {
        append record $line "\n"
      }
    }
    if {$record ne ""} {
      dict set records $record 1
    }
    close $stream
  }
}
file delete $scratch
set stream [open $::env(CHECK_REPORT) w]
puts -nonewline $stream [join [dict keys $records] ""]
close $stream
puts "Router check markers: [dict size $records]"
