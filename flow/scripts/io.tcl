# PIN EDGES
# Taps enter west and forces leave east, each domain level with its band:
# cpu north, mem middle, noc south. AXI4 faces the memory controller to the
# south and the register and test ports face north. Each reset sits beside
# its clock.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc span {edge length from to} {
  return [format "%s:%.2f-%.2f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# WEST
set_io_pin_constraint -region [span left $die_height 0.70 0.98] -pin_names [ports_like {cpu_tap_ptr* cpu_start}]
set_io_pin_constraint -region [span left $die_height 0.36 0.64] -pin_names [ports_like {mem_tap_ptr* mem_start}]
set_io_pin_constraint -region [span left $die_height 0.02 0.30] -pin_names [ports_like {noc_tap_ptr* noc_start}]

# EAST
set_io_pin_constraint -region [span right $die_height 0.70 0.98] -pin_names [ports_like {cpu_force_* cpu_match cpu_stall}]
set_io_pin_constraint -region [span right $die_height 0.36 0.64] -pin_names [ports_like {mem_force_* mem_match mem_stall}]
set_io_pin_constraint -region [span right $die_height 0.02 0.30] -pin_names [ports_like {noc_force_* noc_match noc_stall}]

# SOUTH
# mclk enters at the middle of the edge, under the centroid of its registers,
# since its tree must reach the west tap registers and the east force
# registers alike.
set_io_pin_constraint -region [span bottom $die_width 0.25 0.47] -pin_names [ports_like {axi_aw* axi_w* axi_b*}]
set_io_pin_constraint -group -order -region [span bottom $die_width 0.49 0.51] -pin_names {mclk mrst_n}
set_io_pin_constraint -region [span bottom $die_width 0.53 0.75] -pin_names [ports_like {axi_ar* axi_r*}]
set_io_pin_constraint -group -order -region [span bottom $die_width 0.78 0.82] -pin_names {nclk nrst_n}

# NORTH
set_io_pin_constraint -region [span top $die_width 0.10 0.28] -pin_names [ports_like {scan_* test_mode}]
set_io_pin_constraint -group -order -region [span top $die_width 0.30 0.34] -pin_names {rclk rrst_n}
set_io_pin_constraint -region [span top $die_width 0.36 0.64] -pin_names [ports_like {reg_*}]
set_io_pin_constraint -group -order -region [span top $die_width 0.66 0.70] -pin_names {cclk crst_n}
