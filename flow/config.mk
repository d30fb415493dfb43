export PLATFORM = asap7
export DESIGN_NAME = masan_rpe
export DESIGN_NICKNAME = masan_rpe

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

# SOURCES
# The macro models in rtl/macros are for simulation. Synthesis takes the
# macros as black boxes from their Liberty views.
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

MACRO_NAMES = fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# LIBRARIES AND CORNERS
# The first threshold voltage gives the flops and the tie, hold and fill
# cells. SLVT is kept out of synthesis by flow.mk and left to repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The stock adder map and ABC's generic pass give slow carry chains at this
# size, so adders are left to the Liberty mapping.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
# Registers keep their RTL names and are not merged, so that the final
# netlist can be compared with the RTL register by register.
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_keep_registers.tcl
export ABC_CLOCK_PERIOD_IN_PS = 833
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
# The outline is sized from the frozen netlist and sits on the 0.054 um site
# and 0.27 um row grid.
export DIE_AREA = 0 0 190.674 121.230
export CORE_AREA = 2.160 2.160 188.514 119.070
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)/io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/spares.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/pair_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_scan.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_supply.tcl
export SKIP_REPORT_METRICS ?= 0
# Repair of slew and capacitance aims 15% inside Liberty's limits, since
# routed wires detour from the estimates that placement and global route
# repair on.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# CLOCK TREE
# From the tree on, repair reads constraints/flow.sdc, which leaves scan_en
# free so that the shift paths get hold repair too.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export MASAN_SDC = $(PROJECT_DIR)/constraints/flow.sdc
export MASAN_OFFSETS = $(PROJECT_DIR)/flow/offsets.csv
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Obstruction handling is off because it pulls every level buffer of the mclk
# register tree into the west half of the die and reaches the eastern
# registers over leaf wires of about 120 um. A BUFx12 root gives the
# narrowest spread of mclk register arrivals, and fixed buffer spacing on the
# trunks widens it, so none is set.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware \
  -root_buf BUFx12_ASAP7_75t_L -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 20

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_layers.tcl
