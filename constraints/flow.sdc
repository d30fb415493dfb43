# FUNCTIONAL CONSTRAINTS
source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# Repair runs with scan_en free so that hold repair also sees the shift paths
# into SI. Sign-off reads func.sdc and shift.sdc, which hold it by case
# analysis.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival mclk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival mclk] -min 0 [get_ports scan_en]
# scan_en is static in both signed-off modes and only changes between shift
# and capture, so its own paths are left out of repair.
set_false_path -from [get_ports scan_en]
