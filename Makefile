SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk

SIGNOFF_OUT = build/signoff

.PHONY: ci ci-bench ci-flow bench test-model model signoff clean

# CI: the bench gates and model tests beside the flow through global
# placement with its checks (the spare cells' among them), each a sequence of its own
CI_FLOW_CORES = 8
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-bench ci-flow

ci-bench:
	$(MAKE) --no-print-directory -j1 bench test-model

ci-flow:
	$(MAKE) --no-print-directory -j1 NUM_CORES=$(CI_FLOW_CORES) PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  global-place test-check-floorplan test-check-stage metrics-place spares test-spares

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

test-model:
	python3 -m pytest -q tests

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# Whole sign-off from a clean checkout: the flow to GDS, the whole signoff
# run, our own checks on the final netlist and routed database, and the
# generated views of runs/ (offset schedule, routed picture).
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run.
SIGNOFF_RECORD ?=
signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/masan_rpe || status=1; \
	$(MAKE) --no-print-directory -k checks RESET_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory offset-schedule routed-image || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
