# ------------------------------------------------------------------------------
# bench.mk                  testbench builds and runs outside sign-off
# ------------------------------------------------------------------------------
# Included by the Makefile after RTL_FILES, RTL_INC, MACRO_MODELS,
# KIT_CELL_MODELS, MACRO_SET and SIMULATOR are set.

TB_DIR       := $(BUILD)/tb
TB_FILES     := model/cachalote_model.sv tb/cachalote_tb_pkg.sv tb/cachalote_tb.sv
TB_HEADERS   := $(wildcard tb/*.svh)
TB_RUNS      := workload closes pipeline peaks stall config bridge fifo saturation random
TB_PERIOD_NS ?= 8.695
TB_SEED      ?= 1
TB_JOBS      ?= 4

TB_SOURCES := -DFUNCTIONAL --timescale 1ns/1ps $(addprefix -I,$(RTL_INC)) -Itb \
              $(MACRO_MODELS) $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v \
              $(RTL_FILES) $(TB_FILES)

# ------------------------------------------------------------------------------
# Reference model on its own
# ------------------------------------------------------------------------------
.PHONY: model-check
model-check:
	mkdir -p $(TB_DIR)
	$(SIMULATOR) model/cachalote_model.sv model/cachalote_model_check.sv \
	    --top cachalote_model_check --seed 1 > $(TB_DIR)/model_check.log 2>&1 || true
	@cat $(TB_DIR)/model_check.log
	@grep -q '^MODEL PASS' $(TB_DIR)/model_check.log

# ------------------------------------------------------------------------------
# Verilator build, as sign-off runs the bench
# ------------------------------------------------------------------------------
$(TB_DIR)/verilator/bench: $(RTL_FILES) $(TB_FILES) $(TB_HEADERS) $(MACRO_SET)
	rm -rf $(TB_DIR)/verilator
	verilator --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module cachalote_tb -Mdir $(TB_DIR)/verilator -o bench $(TB_SOURCES) \
	    > $(TB_DIR)/verilator_build.log 2>&1 || { tail -n 40 $(TB_DIR)/verilator_build.log; exit 1; }

# each run with its wall time; the sum must stay under 40 s
.PHONY: bench-verilator
bench-verilator: $(TB_DIR)/verilator/bench
	@failed=0; \
	for run in $(TB_RUNS); do \
	    start=$$(date +%s.%N); \
	    $< +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$run.log 2>&1; \
	    end=$$(date +%s.%N); \
	    result=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$$run.log | tail -n 1); \
	    printf "%-12s %-10s %s s\n" $$run "$${result:-CRASH}" $$(awk "BEGIN { printf \"%.2f\", $$end - $$start }"); \
	    [ "$$result" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# default stack factors of 16 and 16: 257 windows, kept out of CI
.PHONY: bench-long
bench-long: $(TB_DIR)/verilator/bench
	$< +test=long +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/long.log 2>&1 || true
	@tail -n 3 $(TB_DIR)/long.log
	@grep -q '^BENCH PASS' $(TB_DIR)/long.log

# one run under the four-state simulator: make bench-sim-closes TB_SEED=3
bench-sim-%: $(MACRO_SET)
	mkdir -p $(TB_DIR)
	$(SIMULATOR) $(TB_SOURCES) --top cachalote_tb --seed $(TB_SEED) \
	    +test=$* +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/sim_$*.log 2>&1 || true
	@tail -n 3 $(TB_DIR)/sim_$*.log
	@grep -q '^BENCH PASS' $(TB_DIR)/sim_$*.log
