# ------------------------------------------------------------------------------
# Makefile                  build, checks and sign-off of the cachalote block
# ------------------------------------------------------------------------------
SHELL         := bash
.SHELLFLAGS   := -euo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD    := build
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The layout reads the one SDC of both modes
FUNC_SDC := constraints/cachalote.sdc

include tools/tools.mk
-include flow/layout.mk

# Entries of design.json: TOP, RTL_FILES, CLOCK_PORTS, RESET_PORTS, BENCH_*
include $(BUILD)/design.mk

$(BUILD)/design.mk: design.json scripts/design_make.py
	@mkdir -p $(@D)
	python3 scripts/design_make.py design.json > $@

comma := ,
empty :=
space := $(empty) $(empty)

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_CORES  := 4
SDC            := constraints/$(TOP).sdc

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(BUILD)/stamps/NAME holds the sums of a stage's inputs and the words that
# steer it. Its date moves only when that content changes, so a stage is redone
# for a changed input and never for a touched one.
# $(call content_stamp,NAME,FILES,WORDS,BUILT FIRST)
define content_stamp
$(BUILD)/stamps/$(1): FORCE | $(4)
	@mkdir -p $$(@D)
	@{ printf '%s\n' $(3); sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Macro set
# ------------------------------------------------------------------------------
MACRO_DIR := $(BUILD)/macros
MACRO_SET := $(MACRO_DIR)/shapes.txt

$(eval $(call content_stamp,macros,scripts/make_macro_set.sh,$(PDK_ROOT)))

$(MACRO_SET): $(BUILD)/stamps/macros
	scripts/make_macro_set.sh $(MACRO_DIR)

.PHONY: macros withdrawn
macros: $(MACRO_SET)

# The withdrawn 1024x64 must fail at link against the macro set
withdrawn: $(MACRO_SET)
	$(LINK_REFUSED) top=withdrawn_shape module=RM_IHPSG13_1P_1024x64_c2_bm_bist \
	    macros=$(MACRO_DIR) log=$(BUILD)/withdrawn/link.log tests/cases/withdrawn_shape.sv

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS  := $(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk $(MACRO_SET)

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS),$(TOP) $(RESET_PORTS),$(MACRO_SET)))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) out=$(SYNTH_DIR) top=$(TOP) sdc=$(SDC) macros=$(MACRO_DIR) \
	    resets=$(subst $(space),$(comma),$(RESET_PORTS)) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@echo "cells by unit ($(SYNTH_DIR)/cells_by_unit.rpt):"
	@cat $(SYNTH_DIR)/cells_by_unit.rpt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ------------------------------------------------------------------------------
# Lint
# ------------------------------------------------------------------------------
KIT_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MACRO_MODELS    := $(MACRO_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(MACRO_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: lint
lint: $(MACRO_SET)
	mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(addprefix -I,$(RTL_INC)) -DFUNCTIONAL \
	    $(RTL_FILES) $(addprefix -v ,$(MACRO_MODELS)) \
	    -v $(KIT_CELL_MODELS)/sg13g2_stdcell.v -v $(KIT_CELL_MODELS)/sg13g2_udp.v \
	    > $(BUILD)/lint/verilator.log 2>&1 || { cat $(BUILD)/lint/verilator.log; exit 1; }
	@grep '^%Warning' $(BUILD)/lint/verilator.log | grep -v '$(KIT_CELL_MODELS)\|$(MACRO_DIR)' || true
	$(SYNTHESIS_LINT) top=$(TOP) macros=$(MACRO_DIR) out=$(BUILD)/lint $(RTL_FILES)

# ------------------------------------------------------------------------------
# Testbench under the simulator
# ------------------------------------------------------------------------------
BENCH_DIR    := $(BUILD)/bench
BENCH_INPUTS := $(RTL_FILES) $(BENCH_FILES) $(wildcard $(addsuffix /*.svh,$(BENCH_INC))) \
                design.json tools/tools.mk $(MACRO_SET)

$(eval $(call content_stamp,bench,$(BENCH_INPUTS),,$(MACRO_SET)))

$(BENCH_DIR)/passed: $(BUILD)/stamps/bench
	rm -rf $(BENCH_DIR)
	mkdir -p $(BENCH_DIR)
	@[[ -n "$(BENCH_RUNS)" ]] || { echo "bench: design.json lists no run"; exit 1; }
	printf '%s\n' -DFUNCTIONAL $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_MODELS) \
	    $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v \
	    $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@failed=0; \
	run() { \
	    local log=$(BENCH_DIR)/run_$$2.log status=0; \
	    $(SIMULATOR) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed $$2 \
	        $$1 +period_ns=$(MAIN_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	    if (( status == 0 )) && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "bench: $$1 passed"; \
	    else \
	        echo "bench: $$1 FAILED (exit $$status, $$log)"; tail -n 20 $$log; failed=$$((failed + 1)); \
	    fi; \
	}; \
	$(foreach run,$(BENCH_RUNS),run "$(BENCH_PLUSARGS_$(run))" $(run);) \
	(( failed == 0 ))
	touch $@

.PHONY: bench
bench: $(BENCH_DIR)/passed

# Default stack factors of 16 and 16, 257 windows: too long for CI
.PHONY: bench-long
bench-long: $(BENCH_DIR)/passed
	$(SIMULATOR) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1 \
	    +test=long +period_ns=$(MAIN_PERIOD_NS) > $(BENCH_DIR)/long.log 2>&1 || true
	@tail -n 3 $(BENCH_DIR)/long.log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/long.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/long.log

# Hand-computed cases of the reference model alone
.PHONY: model-check
model-check:
	@mkdir -p $(BENCH_DIR)
	$(SIMULATOR) model/cachalote_model.sv model/cachalote_model_check.sv \
	    --top cachalote_model_check --seed 1 > $(BENCH_DIR)/model_check.log 2>&1 || true
	@tail -n 3 $(BENCH_DIR)/model_check.log
	@grep -q '^MODEL PASS' $(BENCH_DIR)/model_check.log

# ------------------------------------------------------------------------------
# Layout through global placement
# ------------------------------------------------------------------------------
# flow/layout.mk builds the stages in $(LAYOUT_DIR); the placed database is
# the last one that CI reaches.
PLACE_TARGET   := place
FLOOR_CHECK    := check_floorplan
FINAL_TARGET   ?=
PLACED_DB      := $(LAYOUT_DIR)/place.odb
PLACED_DEF     := $(LAYOUT_DIR)/place.def
PLACED_NETLIST := $(BUILD)/netlists/place.v

define require
@[[ -n "$(strip $($(1)))" ]] || { echo "$@: flow/layout.mk defines no $(1)"; exit 1; }
endef

$(eval $(call content_stamp,netlist,$(PLACED_DB) scripts/write_netlist.tcl,,$(PLACED_DB)))

$(PLACED_NETLIST): $(BUILD)/stamps/netlist
	@mkdir -p $(@D)
	LAYOUT_DB=$(PLACED_DB) NETLIST_OUT=$@ $(ROUTER_RUN) scripts/write_netlist.tcl > $(@D)/place.log 2>&1 \
	    || { tail -20 $(@D)/place.log; exit 1; }

.PHONY: floorplan-check
floorplan-check:
	$(MAKE) --no-print-directory $(FLOOR_CHECK)

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------
# Scan is held off and its outputs are left out of both sides, since the RTL
# ties them low. The budget keeps a hung proof from holding up CI.
EQUIV_DIR    := $(BUILD)/equiv
EQUIV_BUDGET := 900
EQUIV_INPUTS := $(PLACED_NETLIST) $(RTL_FILES) $(SYNTH_DIR)/stages/ladder.txt tools/equiv.sh tools/tools.mk

$(eval $(call content_stamp,equiv,$(EQUIV_INPUTS),$(EQUIV_BUDGET),$(PLACED_NETLIST) $(SYNTH_NETLIST)))

$(EQUIV_DIR)/passed: $(BUILD)/stamps/equiv
	$(EQUIVALENCE) out=$(EQUIV_DIR) netlist=$(PLACED_NETLIST) top=$(TOP) stages=$(SYNTH_DIR)/stages \
	    macros=$(MACRO_DIR) budget=$(EQUIV_BUDGET) clocks=$(subst $(space),$(comma),$(CLOCK_PORTS)) \
	    hold=scan_en=0 removed=scan_out $(RTL_FILES)
	touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/passed

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: signoff-function early signoff

# Locked files, design.json, the bench and its mutants in the sign-off simulator
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the placed design
early:
	@[[ -f $(PLACED_DEF) ]] || { echo "early: $(PLACED_DEF) is missing; run make $(PLACE_TARGET)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

# The whole run needs the routed stages of flow/layout.mk; until they exist
# this target stops here, never with a pass.
SIGNOFF_FILES := $(shell python3 -c 'import tomllib; files = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("files", {}); print(" ".join(files.values()))' 2>/dev/null)

signoff:
	$(call require,FINAL_TARGET)
	$(MAKE) --no-print-directory $(FINAL_TARGET)
	@for file in $(SIGNOFF_FILES); do \
	    [[ -f $$file ]] || { echo "signoff: $$file is missing"; exit 1; }; \
	done
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP) -j $(SIGNOFF_CORES)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
CI_STEPS := signoff-function withdrawn synth $(PLACE_TARGET) equiv early floorplan-check

.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    start=$$SECONDS; status=0; \
	    echo "=== ci: make $$step"; \
	    $(MAKE) --no-print-directory $$step || status=$$?; \
	    if (( status == 0 )); then passed=$$((passed + 1)); word=passed; else failed=$$((failed + 1)); word=FAILED; fi; \
	    echo "=== ci: make $$step $$word in $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	(( failed == 0 ))
