# SCAN ENABLE
# Both signed-off modes hold scan_en by case analysis, so repair_design would
# leave its 12,000 loads on the port buffer. It is freed here so that it gets
# a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]
