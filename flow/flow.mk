# OPENROAD-FLOW-SCRIPTS STAGES
FLOW_HOME ?= /opt/orfs/flow
# Builds pinned to 12 threads repeat exactly through global route. After
# detailed routing a build on another host lands within a few ps (setup +29.8
# against +26.8 ps, mclk insertion 308.2 against 307.0 ps), inside the
# sign-off record's tolerance. CI sets its own count on the command line.
NUM_CORES = 12
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/masan_rpe/base
FLOW_CHECKS = $(FLOW_WORK)/checks
SIGNOFF_CONFIG = signoff/masan_rpe.toml

# DFFHQx4 has no scan twin, so flops must map to DFFHQNx1. The platform's
# list is repeated because a command-line value replaces it.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

# Later stages take the netlist that the synth target made. Their runs treat
# the RTL as old, so that an edit cannot start a second synthesis there with
# the wrong cell list.
AFTER_SYNTH = $(foreach file,$(wildcard $(CURDIR)/rtl/*.sv),-o $(file)) DONT_USE_CELLS='$(FLOW_DONT_USE)'
CHECK_STAGE = python3 scripts/check_stage.py $(FLOW_CHECKS)
CHECK_FLOORPLAN = openroad -python -no_splash -exit scripts/check_floorplan.py

.PHONY: synth floorplan place global-place early route eco final check-floorplan test-check-floorplan test-check-stage placed-image routed-image placed-timing

# Logic is mapped to LVT only. Flops come out RVT from the scan swap, and
# SLVT is left to timing repair.
synth:
	$(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL' synth

floorplan: synth
	$(ORFS) $(AFTER_SYNTH) floorplan
	$(CHECK_STAGE) $(FLOW_RESULTS)/2_floorplan.odb constraints/func.sdc

place: floorplan
	$(ORFS) $(AFTER_SYNTH) place
	$(CHECK_STAGE) $(FLOW_RESULTS)/3_place.odb constraints/func.sdc constraints/shift.sdc
	$(CHECK_FLOORPLAN) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb flow/config.mk
	$(MAKE) --no-print-directory early

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out $(FLOW_WORK)/early

# CI stops after global placement, where the scan chains are stitched, and
# checks that database as the place target checks the legalized one.
GLOBAL_PLACE_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb
global-place: floorplan
	$(ORFS) $(AFTER_SYNTH) $(GLOBAL_PLACE_ODB)
	$(CHECK_STAGE) $(GLOBAL_PLACE_ODB) constraints/func.sdc constraints/shift.sdc
	$(CHECK_FLOORPLAN) $(FLOW_RESULTS)/2_floorplan.odb $(GLOBAL_PLACE_ODB) flow/config.mk
	signoff run $(SIGNOFF_CONFIG) --early $(GLOBAL_PLACE_ODB) --out $(FLOW_WORK)/early

route: place
	$(ORFS) $(AFTER_SYNTH) route

# POST-ROUTE ECO
# Extraction runs in a session of its own that writes no database, because
# extract_parasitics rewrites every routed wire and loses the router's patches.
# The ECO session reads that SPEF for both corners, repairs, reroutes only the
# nets it touched and hands its database to the final stage as 6_1_fill.
ECO_RUN = $(ORFS) $(AFTER_SYNTH) run
$(FLOW_RESULTS)/5_4_eco.spef: $(FLOW_RESULTS)/5_route.odb
	rm -f $@
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	test -s $@

eco: route
	rm -f $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_4_eco.spef
	$(ECO_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(FLOW_RESULTS)/5_4_eco.odb
	cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/6_1_fill.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

final: eco
	$(ORFS) $(AFTER_SYNTH) finish

# FLOORPLAN CHECK
check-floorplan:
	$(CHECK_FLOORPLAN) $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/3_place.odb flow/config.mk

# The settings in tests/cases route signals up to M9, so the check must fail
# on exactly that item.
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
test-check-floorplan:
	mkdir -p $(FLOW_CHECKS)
	$(CHECK_FLOORPLAN) $(FLOW_RESULTS)/2_floorplan.odb $(PLACED_ODB) \
	  tests/cases/floorplan_wrong_layer.mk > $(FLOW_CHECKS)/wrong_layer.txt; test $$? -eq 1
	grep -q "^FAIL layers/MAX_ROUTING_LAYER" $(FLOW_CHECKS)/wrong_layer.txt

# The constraints in tests/cases name a port that does not exist, so the
# stage check must fail on reading them.
test-check-stage:
	mkdir -p $(FLOW_CHECKS)
	$(CHECK_STAGE) $(PLACED_ODB) tests/cases/unmatched_clock_port.sdc \
	  > $(FLOW_CHECKS)/unmatched_port.txt; test $$? -eq 1
	grep -q "^FAIL unmatched_clock_port.sdc: sdc: .*mclk_in" $(FLOW_CHECKS)/unmatched_port.txt

# SLACK BY CLOCK
# Setup at SS on the placed database, ideal clocks, with the signed-off
# functional constraints.
placed-timing:
	mkdir -p $(FLOW_CHECKS)
	TIMING_ODB=$(FLOW_RESULTS)/3_place.odb TIMING_SDC=constraints/func.sdc \
	  TIMING_REPORT=$(FLOW_CHECKS)/clock_timing_place.txt \
	  openroad -no_splash -exit -threads $(NUM_CORES) flow/scripts/clock_timing.tcl
	cat $(FLOW_CHECKS)/clock_timing_place.txt

# PICTURE
placed-image:
	openroad -python -no_splash -exit flow/scripts/placed_image.py $(FLOW_RESULTS)/3_place.odb $(FLOW_WORK)/placed.png

# The same picture of the routed database, committed as runs/routed.png
routed-image:
	openroad -python -no_splash -exit flow/scripts/placed_image.py $(FLOW_RESULTS)/6_final.odb runs/routed.png
