# RELEASE 1.2: METAL-ONLY ECO ON RELEASE 1.1
# The frozen RTL and flow rebuild 1.1's database. The RTL and bench patches
# are applied to a copy under build/eco/src, whose synthesis is the netlist
# that the ECO configuration proves the patched layout against. The ECO
# itself runs on 1.1's final database and writes a flow variant of its own.
ECO_WORK = build/eco
ECO_SRC = $(ECO_WORK)/src
ECO_STAGE = $(ECO_WORK)/stage
ECO_RESULTS = $(FLOW_WORK)/results/asap7/masan_rpe/eco
ECO_SIGNOFF_CONFIG = signoff/masan_rpe_eco.toml
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/masan_rpe_eco
ECO_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
ECO_LEFS = $(ECO_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(ECO_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ECO_LEF_DIR)/fakeram_256x64.lef $(ECO_LEF_DIR)/fakeregfile_64x64.lef
ECO_SPARES = $(ECO_RESULTS)/eco_spares.csv

.PHONY: eco-src eco-synth eco-patch eco-finish eco-timing signoff-eco checks-eco eco-image views-eco test-check-views-eco \
  router-check-eco test-router-check

# PATCHED SOURCES
eco-src: $(ECO_SRC)/design.json

$(ECO_SRC)/rtl.done: eco/rtl.patch $(wildcard rtl/*.sv rtl/macros/*.sv)
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p0 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch
	touch $@

$(ECO_SRC)/design.json: $(ECO_SRC)/rtl.done eco/bench.patch design.json $(wildcard tb/*.sv)
	rm -rf $(ECO_SRC)/tb
	cp -r tb $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p0 --no-backup-if-mismatch < $(CURDIR)/eco/bench.patch
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' design.json > $@.part
	mv $@.part $@

# PATCHED SYNTHESIS
# The base flow's synthesis settings on the patched RTL, as a flow variant
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/rtl.done
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS='$(FLOW_DONT_USE) *_ASAP7_75t_R *_ASAP7_75t_SL' \
	  VERILOG_FILES="$$(echo $(CURDIR)/$(ECO_SRC)/rtl/*.sv)" $@

# SPARE PATCH AND ROUTE
# The patch edits a copy of 1.1's database. The changed nets are routed in
# a scratch design read from its DEF, and the wiring of every net that the
# router made or moved is spliced into the edited DEF, which becomes the
# variant's 6_1_fill.odb for the flow's final report and GDS.
eco-patch: $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.sdc eco/spare_patch.tcl \
  eco/route_changed.py eco/splice_def.py eco/eco_odb.tcl
	rm -rf $(ECO_STAGE)
	mkdir -p $(ECO_STAGE) $(ECO_RESULTS)
	ECO_BASE_ODB=$(FLOW_RESULTS)/6_final.odb ECO_REPORT=$(ECO_STAGE)/patch.txt ECO_NETS=$(ECO_STAGE)/nets.txt \
	  ECO_SPARES=$(ECO_STAGE)/spares.csv ECO_DONT_TOUCH=$(ECO_STAGE)/dont_touch.txt \
	  ECO_EDIT_ODB=$(ECO_STAGE)/edit.odb ECO_EDIT_DEF=$(ECO_STAGE)/edit.def \
	  openroad -no_splash -exit eco/spare_patch.tcl > $(ECO_STAGE)/patch.log 2>&1
	ECO_LEFS='$(ECO_LEFS)' ECO_EDIT_DEF=$(ECO_STAGE)/edit.def ECO_NETS=$(ECO_STAGE)/nets.txt \
	  ECO_ROUTED=$(ECO_STAGE)/routed_nets.txt ECO_THREADS=$(NUM_CORES) ECO_CONGESTION=$(ECO_STAGE)/congestion.rpt \
	  ECO_DRC=$(ECO_STAGE)/route_drc.rpt ECO_BASE_DRC=$(FLOW_WORK)/reports/asap7/masan_rpe/base/5_4_eco_drc.rpt \
	  ECO_SCRATCH_DEF=$(ECO_STAGE)/routed.def \
	  openroad -python -no_splash -exit eco/route_changed.py > $(ECO_STAGE)/route.log 2>&1
	python3 eco/splice_def.py $(ECO_STAGE)/edit.def $(ECO_STAGE)/routed.def $(ECO_STAGE)/routed_nets.txt \
	  $(ECO_STAGE)/spliced.def $(FLOW_RESULTS)/6_final.def > $(ECO_STAGE)/splice.log
	ECO_LEFS='$(ECO_LEFS)' ECO_SPLICED_DEF=$(ECO_STAGE)/spliced.def ECO_DONT_TOUCH=$(ECO_STAGE)/dont_touch.txt \
	  ECO_ODB=$@.part openroad -no_splash -exit eco/eco_odb.tcl > $(ECO_STAGE)/odb.log 2>&1
	cp $(ECO_STAGE)/spares.csv $(ECO_SPARES)
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	mv $@.part $@

# The flow's final report and GDS of the variant
eco-finish: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco $(AFTER_SYNTH) do-6_report do-gds
	test -s $@

# SIGN-OFF OF THE ECO DATABASE
signoff-eco: eco-src eco-synth eco-finish
	status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(ECO_SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory -k checks-eco || status=1; \
	$(MAKE) --no-print-directory eco-timing eco-offset-schedule eco-image || status=1; \
	exit $$status

# New paths and the clock leaves that gained a spare flop, at SS and FF
eco-timing:
	mkdir -p $(ECO_WORK)
	for corner in SS FF; do \
	  ECO_TIMING_ODB=$(ECO_RESULTS)/6_final.odb ECO_TIMING_SPEF=$(ECO_RESULTS)/6_final.spef \
	    ECO_TIMING_CORNER=$$corner ECO_TIMING_SPARES=$(ECO_SPARES) \
	    openroad -no_splash -exit eco/eco_timing.tcl > $(ECO_WORK)/timing_$$corner.txt 2>&1 || exit 1; \
	  grep -q "^Worst through the patch at $$corner: setup -\?[0-9]" $(ECO_WORK)/timing_$$corner.txt || exit 1; \
	  grep "^Worst through\|^Leaf" $(ECO_WORK)/timing_$$corner.txt; \
	done

ECO_CHECK_VARS = CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_SPEF=$(ECO_RESULTS)/6_final.spef \
  RESET_NETLIST=$(ECO_RESULTS)/6_final.v SPARES_USED=$(ECO_SPARES) CHECKS=build/checks_eco

checks-eco:
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS)
	$(CHECK_FLOORPLAN) $(FLOW_RESULTS)/2_floorplan.odb $(ECO_RESULTS)/6_final.odb flow/config.mk

eco-offset-schedule:
	$(MAKE) --no-print-directory offset-schedule $(ECO_CHECK_VARS)

# The routed picture, with the used spares marked
eco-image:
	openroad -python -no_splash -exit flow/scripts/placed_image.py $(ECO_RESULTS)/6_final.odb runs/routed.png $(ECO_SPARES)

# HAND-OFF VIEWS OF RELEASE 1.2
ECO_VIEWS = VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_SIGNOFF=$(ECO_SIGNOFF_OUT)

views-eco:
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

test-check-views-eco:
	$(MAKE) --no-print-directory test-check-views $(ECO_VIEWS)

# ROUTER CHECK OF RELEASE 1.2
# check_drc on 1.1's final database and on the ECO database, compared
# marker by marker. The period is 7 global-route cells of 0.57 um, the grid
# on which the check's markers of r17 lie.
ROUTER_CHECK = $(ECO_WORK)/router_check
ROUTER_CHECK_COMPARE = $(CHECK_PYTHON) scripts/compare_markers.py --changed $(ECO_STAGE)/routed_nets.txt --period 3.99

router-check-eco:
	mkdir -p $(ROUTER_CHECK)
	for database in base eco; do \
	  CHECK_ODB=$(FLOW_WORK)/results/asap7/masan_rpe/$$database/6_final.odb CHECK_REPORT=$(ROUTER_CHECK)/$$database.rpt \
	    CHECK_NDR=on CHECK_MODE=check CHECK_THREADS=$(NUM_CORES) \
	    openroad -no_splash -exit scripts/router_check.tcl > $(ROUTER_CHECK)/$$database.log 2>&1 || exit 1; \
	  grep -q "^Router check markers: [0-9]" $(ROUTER_CHECK)/$$database.log || exit 1; \
	done
	$(ROUTER_CHECK_COMPARE) $(ROUTER_CHECK)/base.rpt $(ROUTER_CHECK)/eco.rpt > $(ROUTER_CHECK)/compare.txt
	cat $(ROUTER_CHECK)/compare.txt

# The garbled box in tests/cases must stop the comparison
test-router-check:
	mkdir -p $(ROUTER_CHECK)
	$(ROUTER_CHECK_COMPARE) tests/cases/markers_garbled_box.rpt tests/cases/markers_garbled_box.rpt \
	  > $(ROUTER_CHECK)/garbled.txt 2>&1; test $$? -eq 1
	grep -q "^ERROR: tests/cases/markers_garbled_box.rpt line 9: expected the box" $(ROUTER_CHECK)/garbled.txt
