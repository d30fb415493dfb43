# CLOCKS
create_clock -name mclk -period 1000 [get_ports mclk]
create_clock -name cclk -period 833.3 [get_ports cclk]
create_clock -name nclk -period 1250 [get_ports nclk]
create_clock -name rclk -period 10000 [get_ports rclk]

set_clock_uncertainty -setup 30 [get_clocks mclk]
set_clock_uncertainty -setup 25 [get_clocks cclk]
set_clock_uncertainty -setup 37.5 [get_clocks nclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% each way.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# MODE
# Functional operation holds scan shift off.
set_case_analysis 0 [get_ports scan_en]
# Every reset synchronizer runs, rather than passing its raw pin to scan.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# CPU DOMAIN, WEST TAPS AND EAST OUTPUTS
set cpu_inputs [get_ports {cpu_tap_ptr[*] cpu_start}]
set cpu_outputs [get_ports {cpu_force_ptr[*] cpu_force_en[*] cpu_match cpu_stall}]
set outside [at_mean_arrival cclk]
set_input_delay {*}$outside -max [expr {0.45 * 833.3}] $cpu_inputs
set_input_delay {*}$outside -min 0 $cpu_inputs
set_output_delay {*}$outside -max [expr {0.50 * 833.3}] $cpu_outputs
set_output_delay {*}$outside -min 0 $cpu_outputs

# NOC DOMAIN, WEST TAPS AND EAST OUTPUTS
set noc_inputs [get_ports {noc_tap_ptr[*] noc_start}]
set noc_outputs [get_ports {noc_force_ptr[*] noc_force_en[*] noc_match noc_stall}]
set outside [at_mean_arrival nclk]
set_input_delay {*}$outside -max [expr {0.45 * 1250}] $noc_inputs
set_input_delay {*}$outside -min 0 $noc_inputs
set_output_delay {*}$outside -max [expr {0.50 * 1250}] $noc_outputs
set_output_delay {*}$outside -min 0 $noc_outputs

# MEM DOMAIN AND AXI4, MCLK
set mem_inputs [get_ports {mem_tap_ptr[*] mem_start}]
set mem_outputs [get_ports {mem_force_ptr[*] mem_force_en[*] mem_match mem_stall}]
set axi_inputs [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set axi_outputs [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arvalid axi_rready}]
set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max [expr {0.45 * 1000}] $mem_inputs
set_input_delay {*}$outside -min 0 $mem_inputs
set_output_delay {*}$outside -max [expr {0.50 * 1000}] $mem_outputs
set_output_delay {*}$outside -min 0 $mem_outputs
set_input_delay {*}$outside -max [expr {0.45 * 1000}] $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max [expr {0.45 * 1000}] $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# REGISTER PORT, RCLK
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival rclk]
set_input_delay {*}$outside -max [expr {0.40 * 10000}] $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max [expr {0.40 * 10000}] $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs

# SCAN CHAINS
# Chains 0 to 3 run on mclk, 4 and 5 on cclk, 6 on nclk and 7 on rclk.
set scan_clocks {mclk mclk mclk mclk cclk cclk nclk rclk}
set scan_periods {1000 1000 1000 1000 833.3 833.3 1250 10000}
for {set chain 0} {$chain < 8} {incr chain} {
  set outside [at_mean_arrival [lindex $scan_clocks $chain]]
  set budget [expr {0.40 * [lindex $scan_periods $chain]}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# CLOCK DOMAIN CROSSINGS
# Gray pointers, held levels and held words from cclk enter mclk through
# masan_sync. The bound is the shorter period, so that the bits of a pointer
# land within one cycle of each other.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks mclk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks cclk] -to [get_clocks mclk]
# Pointers and levels from mclk into cclk, bounded by the cclk period as above.
set_max_delay 833.3 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks cclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks cclk]

# NoC pointers, levels and words into mclk, bounded by the mclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks nclk] -to [get_clocks mclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks nclk] -to [get_clocks mclk]
# Pointers and levels from mclk into nclk, bounded by the mclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks nclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks nclk]

# The register request and its held address and data enter mclk through
# masan_sync, bounded by the mclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks mclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks rclk] -to [get_clocks mclk]
# The acknowledge and held read data return to rclk, bounded by the mclk period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks rclk]
# Asynchronous clocks, no hold check.
set_false_path -hold -from [get_clocks mclk] -to [get_clocks rclk]

# RESETS
# Each reset pin is referred to its own clock with no budget of its own. The
# bound below limits every path from it, and an input delay would count
# against that bound (4 ns of rclk alone would exceed it).
foreach {reset clock} {mrst_n mclk crst_n cclk nrst_n nclk rrst_n rclk} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 0 [get_ports $reset]
  set_input_delay {*}$outside -min 0 [get_ports $reset]
}
set reset_ports [get_ports {mrst_n crst_n nrst_n rrst_n}]
# Reset pins are asserted asynchronously and released through a reset
# synchronizer in each domain that they clear. The bound is the shortest
# period, so that a release reaches every synchronizer within one cycle.
set_max_delay 833.3 -ignore_clock_latency -from $reset_ports
# The pins are asynchronous, so they have no hold check.
set_false_path -hold -from $reset_ports
