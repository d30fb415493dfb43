# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rows take follow-pin rails on M1 and M2. Straps on M5 and M6 run at 5.4 um,
# which keeps the static drop well inside 3% at the block's power density
# and crosses every trace bank with several straps of each rail. The block
# supply pins are the M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 puts cuts 34 nm apart, below the
# 45 nm that the DRC deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# TRACE BANKS
# Their M4 rails join the M5 straps that cross them.
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} -halo {2 2 2 2}
add_pdn_connect -grid bank -layers {M4 M5}

# FIFO MACROS
# At 8.36 um a FIFO macro may fall between core straps of one rail, so each
# gets its own M5 straps of both rails at 2.7 um.
define_pdn_grid -name fifo -voltage_domains CORE -macro -cells fakeregfile_64x64 -orient {R0 MY} -halo {2 2 2 2}
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
