SHELL := /bin/bash
.DEFAULT_GOAL := ci

include flow/flow.mk
include scripts/checks.mk
include scripts/views.mk
include eco/eco.mk

SIGNOFF_OUT = build/signoff

.PHONY: ci ci-bench ci-flow bench bench-eco test-model model signoff signoff-base clean

# CI: the bench gates and model tests beside the flow through global
# placement with its checks (the spare cells' among them), each a sequence of its own
CI_FLOW_CORES = 8
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=recurse ci-bench ci-flow

ci-bench:
	$(MAKE) --no-print-directory -j1 bench bench-eco test-model

ci-flow:
	$(MAKE) --no-print-directory -j1 NUM_CORES=$(CI_FLOW_CORES) PLACED_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	  global-place test-check-floorplan test-check-stage metrics-place spares test-spares test-router-check

# The frozen 1.1 RTL keeps its bench gate. Coverage and mutants are judged
# on the patched RTL of release 1.2 with its bench.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-eco: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench_eco

test-model:
	python3 -m pytest -q tests

# Protocol models, outside CI
model:
	bash formal/run_models.sh

# Whole sign-off from a clean checkout: the flow to GDS of release 1.1, the
# release 1.2 ECO on its database, the whole signoff run of the ECO
# configuration, our own checks on the ECO netlist and routed database, and
# the generated views of runs/ (offset schedule, routed picture).
# SIGNOFF_RECORD=--record renews runs/signoff.csv from this run.
SIGNOFF_RECORD ?=
signoff: final
	$(MAKE) --no-print-directory signoff-eco

# Release 1.1's database alone, judged by the base configuration
signoff-base: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/masan_rpe || status=1; \
	$(MAKE) --no-print-directory -k checks RESET_NETLIST=$(FLOW_RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory offset-schedule routed-image || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
