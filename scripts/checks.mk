# OWN CHECKS
CHECKS = build/checks
CELL_MODELS = $(CHECKS)/cells
CHECK_OPENROAD = openroad -threads 2 -no_splash -exit
SIMULATE = iverilog -g2012 -Wno-timescale
CHECK_ODB ?= $(FLOW_RESULTS)/6_final.odb
CHECK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
RESET_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v

.PHONY: checks scan-flush reset-unknowns metrics-place design-metrics \
  test-checks test-scan-flush test-reset-unknowns test-design-metrics

checks: scan-flush reset-unknowns design-metrics

# Icarus copies of the kit's cell models, one for each threshold voltage
$(CELL_MODELS)/cells_R.v: scripts/cell_models.sh
	scripts/cell_models.sh $(CELL_MODELS)

# Chains are traced in the database, and the netlist written from it is shifted
scan-flush: $(CELL_MODELS)/cells_R.v
	SCAN_ODB=$(CHECK_ODB) SCAN_OUT=$(CHECKS)/scan $(CHECK_OPENROAD) scripts/scan_flush.tcl
	$(SIMULATE) -o $(CHECKS)/scan/flush -s masan_scan_flush_tb scripts/scan_flush_tb.sv \
	  $(CHECKS)/scan/netlist.v $(CELL_MODELS)/cells_*.v rtl/macros/*.sv
	vvp -n $(CHECKS)/scan/flush +chains=$(CHECKS)/scan/chains.txt

reset-unknowns: $(CELL_MODELS)/cells_R.v
	mkdir -p $(CHECKS)/reset
	$(SIMULATE) -o $(CHECKS)/reset/sim -s masan_reset_unknowns_tb scripts/reset_unknowns_tb.sv \
	  $(RESET_NETLIST) $(CELL_MODELS)/cells_*.v rtl/macros/*.sv
	vvp -n $(CHECKS)/reset/sim

# Utilization, cell count, hold-buffer area and SLVT share on the placed database
metrics-place:
	METRICS_ODB=$(FLOW_RESULTS)/3_place.odb METRICS_STAGE=place $(CHECK_OPENROAD) scripts/design_metrics.tcl

# The same with insertion, skew and offsets on the routed database and its parasitics
design-metrics:
	METRICS_ODB=$(CHECK_ODB) METRICS_SPEF=$(CHECK_SPEF) METRICS_STAGE=cts $(CHECK_OPENROAD) scripts/design_metrics.tcl

# SEEN TO FAIL
test-checks: test-scan-flush test-reset-unknowns test-design-metrics

# The last flop of chain 0 gets its scan input tied low, so chain 0 must fail.
test-scan-flush: $(CELL_MODELS)/cells_R.v
	SCAN_ODB=$(CHECK_ODB) SCAN_OUT=$(CHECKS)/scan $(CHECK_OPENROAD) scripts/scan_flush.tcl
	python3 scripts/netlist_mutant.py cut $(CHECKS)/scan/netlist.v $(CHECKS)/scan/cut.v \
	  "$$(awk '$$1 == 0 {print $$5}' $(CHECKS)/scan/chains.txt)" SI
	$(SIMULATE) -o $(CHECKS)/scan/cut -s masan_scan_flush_tb scripts/scan_flush_tb.sv \
	  $(CHECKS)/scan/cut.v $(CELL_MODELS)/cells_*.v rtl/macros/*.sv
	vvp -n $(CHECKS)/scan/cut +chains=$(CHECKS)/scan/chains.txt > $(CHECKS)/scan/cut.txt; test $$? -eq 1
	grep -q "^FAIL chain 0: " $(CHECKS)/scan/cut.txt

# reg_ack's flop takes its own QN in place of its reset logic, so reg_ack must stay unknown.
test-reset-unknowns: $(CELL_MODELS)/cells_R.v
	mkdir -p $(CHECKS)/reset
	python3 scripts/netlist_mutant.py loop $(RESET_NETLIST) $(CHECKS)/reset/no_reset.v 'u_reg_port.reg_ack$$*'
	$(SIMULATE) -o $(CHECKS)/reset/no_reset -s masan_reset_unknowns_tb scripts/reset_unknowns_tb.sv \
	  $(CHECKS)/reset/no_reset.v $(CELL_MODELS)/cells_*.v rtl/macros/*.sv
	vvp -n $(CHECKS)/reset/no_reset > $(CHECKS)/reset/no_reset.txt; test $$? -eq 1
	grep -q "^FAIL all resets asserted: reg_ack has 1 unknown" $(CHECKS)/reset/no_reset.txt

# The schedule in tests/cases plans the trace banks past the 120 ps limit, so their offsets must fail.
test-design-metrics:
	mkdir -p $(CHECKS)
	METRICS_ODB=$(FLOW_RESULTS)/4_cts.odb METRICS_STAGE=cts METRICS_OFFSETS=tests/cases/offsets_beyond_limit.csv \
	  $(CHECK_OPENROAD) scripts/design_metrics.tcl > $(CHECKS)/offsets_beyond_limit.txt; test $$? -eq 1
	grep -q '^FAIL offset/u_ring[^ ]*u_bank.u_macro/clk/mclk: .*plan -150.0 ps' $(CHECKS)/offsets_beyond_limit.txt

