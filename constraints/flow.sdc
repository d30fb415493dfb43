# The flow repairs timing with these constraints: the functional ones with
# scan_en left free, so that hold repair also sees the shift paths into SI.
# Sign-off reads func.sdc and shift.sdc, which hold scan_en by case analysis.
source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival mclk] -max 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival mclk] -min 0 [get_ports scan_en]
# scan_en is static in both signed-off modes and only changes between shift
# and capture, so its own paths are left out of repair.
set_false_path -from [get_ports scan_en]
