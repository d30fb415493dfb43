# Hand-off constraints in their generated form that still source the sign-off
# helper and ask it for the reference register, as constraints/func.sdc does.
set_units -time ps -capacitance fF
create_clock -name mclk -period 1000 [get_ports mclk]
create_clock -name cclk -period 833.3 [get_ports cclk]
create_clock -name nclk -period 1250 [get_ports nclk]
create_clock -name rclk -period 10000 [get_ports rclk]
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival mclk]
set_input_delay {*}$outside -max 450 [get_ports {axi_awready axi_wready}]
set_input_delay {*}$outside -min 0 [get_ports {axi_awready axi_wready}]
