# HAND-OFF VIEWS
VIEWS_RESULTS ?= $(FLOW_RESULTS)
VIEWS_OUT ?= build/views
VIEWS_WORK ?= $(VIEWS_OUT)_work
VIEWS_SIGNOFF ?= build/signoff/masan_rpe
VIEWS_RUN ?= $(notdir $(VIEWS_RESULTS))
# Read once, so that every view of one make names the same commit
ifndef VIEWS_COMMIT
VIEWS_COMMIT := $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain -- constraints scripts/views scripts/views.mk),-dirty)
endif
VIEWS_OPENROAD = openroad -threads 2 -no_splash -exit

VIEWS_CORNERS = SS TT FF
VIEWS_MODES = func shift
VIEWS_MACROS = fakeram_256x64 fakeregfile_64x64
VIEWS_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# The kit's ICG has a when condition on its clock arc, and OpenSTA passes no
# edge through it with SE held at 1 (shift). Every session here reads a
# run-time copy of the SEQ libraries without it, as sign-off does.
views_seq = $(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib
views_libs = $(foreach vt,R L SL,$(VIEWS_NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(VIEWS_NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(VIEWS_NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(call views_seq,$(vt),$(1)) \
  $(VIEWS_NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_NLDM)/$(macro).lib)
VIEWS_SEQ = $(foreach corner,$(VIEWS_CORNERS),$(foreach vt,R L SL,$(call views_seq,$(vt),$(corner))))
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)='$(call views_libs,$(corner))')
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),VIEWS_SPEF_$(corner)=$(VIEWS_OUT)/masan_rpe_$(corner).spef)

VIEWS_FILES = $(addprefix $(VIEWS_OUT)/,masan_rpe.odb masan_rpe.gds masan_rpe.lef \
  masan_rpe.v masan_rpe_physical.v $(foreach corner,$(VIEWS_CORNERS),masan_rpe_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),masan_rpe_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),masan_rpe_$(corner).lib) offset_schedule.csv)

.PHONY: views check-views test-check-views

views: $(VIEWS_OUT)/manifest.csv

$(VIEWS_WORK)/liberty/%.lib: $(VIEWS_NLDM)/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/' $< > $@.part
	! cmp -s $< $@.part
	mv $@.part $@

# LAYOUT AND NETLISTS
$(VIEWS_OUT)/masan_rpe.odb: $(VIEWS_RESULTS)/6_final.odb
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/masan_rpe.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_OUT)/masan_rpe.lef $(VIEWS_OUT)/masan_rpe.v $(VIEWS_OUT)/masan_rpe_physical.v &: $(VIEWS_RESULTS)/6_final.odb \
  scripts/views/layout.tcl
	mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	VIEWS_DB=$< VIEWS_OUT=$(VIEWS_OUT) $(VIEWS_OPENROAD) scripts/views/layout.tcl \
	  > $(VIEWS_WORK)/layout.log 2>&1 || { tail -n 20 $(VIEWS_WORK)/layout.log; exit 1; }

# PARASITICS
# Sign-off's own extraction is taken when its run judged this database, and
# the same extraction is made here otherwise.
$(VIEWS_OUT)/masan_rpe_%.spef: $(VIEWS_RESULTS)/6_final.odb
	mkdir -p $(@D) $(VIEWS_WORK)
	if python3 scripts/views/signoff_run.py $(VIEWS_SIGNOFF) $< $* > $(VIEWS_WORK)/spef_$*.source; then \
	  cp $(VIEWS_SIGNOFF)/parasitics/$*.spef $@; \
	else \
	  test -s $(VIEWS_WORK)/extracted.spef || { VIEWS_DB=$< VIEWS_SPEF=$(VIEWS_WORK)/extracted.spef \
	    $(VIEWS_OPENROAD) scripts/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || exit 1; }; \
	  cp $(VIEWS_WORK)/extracted.spef $@; \
	fi

# CONSTRAINTS
$(VIEWS_OUT)/masan_rpe_%.sdc: constraints/%.sdc $(VIEWS_RESULTS)/6_final.odb scripts/views/sdc.tcl \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/masan_rpe_$(corner).spef) | $(VIEWS_SEQ)
	$(VIEWS_LIBS) $(VIEWS_SPEFS) VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb VIEWS_CONSTRAINTS=$< \
	  VIEWS_MODE=$* VIEWS_SDC=$@ \
	  VIEWS_RUN=$(VIEWS_RUN) VIEWS_COMMIT=$(VIEWS_COMMIT) \
	  $(VIEWS_OPENROAD) scripts/views/sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

# TIMING MODELS
# One corner a session, from the functional constraints less the driving
# cell and the case analysis.
$(VIEWS_OUT)/masan_rpe_%.lib: $(VIEWS_OUT)/masan_rpe_func.sdc $(VIEWS_OUT)/masan_rpe_%.spef scripts/views/liberty.tcl \
  | $(VIEWS_SEQ)
	$(VIEWS_LIBS) $(VIEWS_SPEFS) VIEWS_CORNERS=$* VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb \
	  VIEWS_SDC=$< VIEWS_LIBERTY=$@ VIEWS_WORK=$(VIEWS_WORK) \
	  $(VIEWS_OPENROAD) scripts/views/liberty.tcl > $(VIEWS_WORK)/liberty_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_WORK)/liberty_$*.log; exit 1; }

# OFFSET SCHEDULE
# The project's own target, pointed at this run and at the package
$(VIEWS_OUT)/offset_schedule.csv: $(VIEWS_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory offset-schedule CHECK_ODB=$< CHECK_SPEF=$(VIEWS_RESULTS)/6_final.spef \
	  CHECKS=$(VIEWS_WORK)/offsets OFFSET_SCHEDULE=$@

# MANIFEST
$(VIEWS_OUT)/manifest.csv: $(VIEWS_FILES) scripts/views/manifest.py
	python3 scripts/views/manifest.py $(VIEWS_OUT) $(VIEWS_WORK) $(VIEWS_RUN) $(VIEWS_COMMIT) \
	  $(VIEWS_SIGNOFF) $(VIEWS_RESULTS)

# READ-BACK
VIEWS_CHECK = $(VIEWS_LIBS) FLOW_HOME=$(FLOW_HOME) python3 scripts/views/check_views.py

check-views: | $(VIEWS_SEQ)
	$(VIEWS_CHECK) $(VIEWS_OUT) $(VIEWS_WORK)/check

# SEEN TO FAIL
# The SDC in tests/cases sources the sign-off procedures, and an FF view
# written with SS loaded as well keeps the slow clock-to-output, so the check
# must fail on each.
VIEWS_TEST = $(VIEWS_WORK)/test

test-check-views: $(VIEWS_OUT)/manifest.csv | $(VIEWS_SEQ)
	rm -rf $(VIEWS_TEST)
	mkdir -p $(VIEWS_TEST)/package
	ln -s $(abspath $(VIEWS_FILES) $(VIEWS_OUT)/manifest.csv) $(VIEWS_TEST)/package/
	ln -sf $(abspath tests/cases/views_sourced_helper.sdc) $(VIEWS_TEST)/package/masan_rpe_func.sdc
	$(VIEWS_CHECK) $(VIEWS_TEST)/package $(VIEWS_TEST)/check --only sdc_text \
	  > $(VIEWS_TEST)/sourced_helper.txt; test $$? -eq 1
	grep -q "^FAIL sdc/func/text: line [0-9]* reads another file: source " $(VIEWS_TEST)/sourced_helper.txt
	$(VIEWS_LIBS) $(VIEWS_SPEFS) VIEWS_CORNERS='SS FF' VIEWS_DB=$(VIEWS_RESULTS)/6_final.odb \
	  VIEWS_SDC=$(VIEWS_OUT)/masan_rpe_func.sdc VIEWS_LIBERTY=$(VIEWS_TEST)/masan_rpe_FF_two_corners.lib \
	  VIEWS_WORK=$(VIEWS_TEST) $(VIEWS_OPENROAD) scripts/views/liberty.tcl > $(VIEWS_TEST)/two_corners.log 2>&1
	$(VIEWS_CHECK) $(VIEWS_OUT) $(VIEWS_TEST)/check --only liberty --liberty SS $(VIEWS_OUT)/masan_rpe_SS.lib \
	  --liberty FF $(VIEWS_TEST)/masan_rpe_FF_two_corners.lib > $(VIEWS_TEST)/two_corners.txt; test $$? -eq 1
	grep -q "^FAIL liberty/FF_faster_than_SS: " $(VIEWS_TEST)/two_corners.txt
