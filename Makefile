# ------------------------------------------------------------------------------
# Makefile                  build, checks and sign-off of the cachalote block
# ------------------------------------------------------------------------------
SHELL         := bash
.SHELLFLAGS   := -euo pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:
.SUFFIXES:

# OUTLINE picks the layout: the released block in build/, or a derivative
# (compact) in build/OUTLINE/ with its outline settings and sign-off level
OUTLINE ?= released
ifeq ($(OUTLINE),released)
BUILD := build
LEVEL := cachalote
else
BUILD := build/$(OUTLINE)
LEVEL := cachalote_$(OUTLINE)
endif
LAYOUT_OUTLINE := $(OUTLINE)
export LAYOUT_OUTLINE

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# The layout reads the one SDC of both modes
FUNC_SDC := constraints/cachalote.sdc

include tools/tools.mk
-include flow/layout.mk
-include flow/handoff.mk
-include flow/metal_eco.mk

# Entries of design.json: TOP, RTL_FILES, CLOCK_PORTS, RESET_PORTS, BENCH_*
include $(BUILD)/design.mk

$(BUILD)/design.mk: design.json scripts/design_make.py
	@mkdir -p $(@D)
	python3 scripts/design_make.py design.json > $@

comma := ,
empty :=
space := $(empty) $(empty)

SIGNOFF_CONFIG := signoff/$(LEVEL).toml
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

# $(call bench_list,RTL FILES,LIST)
define bench_list
printf '%s\n' -DFUNCTIONAL $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_MODELS) \
    $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(1) $(BENCH_FILES) > $(2)
endef

# Every run of the bench at the base grade's core period, BENCH_JOBS at a time
BASE_PERIOD    := 8.695
BENCH_BASE_DIR := $(BUILD)/bench-base
BENCH_JOBS     := 4

.PHONY: bench-base
bench-base: $(MACRO_SET)
	rm -rf $(BENCH_BASE_DIR)
	mkdir -p $(BENCH_BASE_DIR)
	@[[ -n "$(BENCH_RUNS)" ]] || { echo "bench-base: design.json lists no run"; exit 1; }
	$(call bench_list,$(RTL_FILES),$(BENCH_BASE_DIR)/files.f)
	@launch() { \
	    local status=0; \
	    $(SIMULATOR) -f $(BENCH_BASE_DIR)/files.f --top $(BENCH_TOP) --seed $$2 \
	        $$1 +period_ns=$(BASE_PERIOD) > $(BENCH_BASE_DIR)/run_$$2.log 2>&1 || status=$$?; \
	    echo $$status > $(BENCH_BASE_DIR)/run_$$2.status; \
	}; \
	$(foreach run,$(BENCH_RUNS),while (( $$(jobs -rp | wc -l) >= $(BENCH_JOBS) )); do wait -n || true; done; \
	    launch "$(BENCH_PLUSARGS_$(run))" $(run) &) \
	wait; \
	failed=0; \
	verdict() { \
	    local log=$(BENCH_BASE_DIR)/run_$$2.log status=$$(cat $(BENCH_BASE_DIR)/run_$$2.status 2>/dev/null || echo missing); \
	    if [[ $$status == 0 ]] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "bench-base: $$1 passed"; \
	    else \
	        echo "bench-base: $$1 FAILED (exit $$status, $$log)"; grep -m 3 'ERROR\|BENCH FAIL' $$log; failed=$$((failed + 1)); \
	    fi; \
	}; \
	$(foreach run,$(BENCH_RUNS),verdict "$(BENCH_PLUSARGS_$(run))" $(run);) \
	echo "bench-base: $$failed runs failed at $(BASE_PERIOD) ns"; \
	(( failed == 0 ))

# Default stack factors of 16 and 16, 257 windows: too long for CI
.PHONY: bench-long
bench-long: $(BENCH_DIR)/passed
	$(SIMULATOR) -f $(BENCH_DIR)/files.f --top $(BENCH_TOP) --seed 1 \
	    +test=long +period_ns=$(MAIN_PERIOD_NS) > $(BENCH_DIR)/long.log 2>&1 || true
	@tail -n 3 $(BENCH_DIR)/long.log
	@grep -q '^BENCH PASS' $(BENCH_DIR)/long.log && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/long.log

# The 1.024 s stack driven past -2^26 and held at its floor: 371 windows of
# 524,288 cycles with an event in every fe_clk cycle, about 1.7 s of core time
# that no run of the bench can reach. The simulator of the other runs ran out
# of its own heap on this one (tools/README.rst), so this run is built by
# Verilator, as sign-off builds benches. It took 13 to 16 minutes alone and
# about two hours beside other jobs. The 371 windows reach the floor only at
# the base grade's period, since at 7.692 ns a window holds fewer fe_clk
# cycles; bench-floor-130 below sizes the same run for 7.692 ns.
FLOOR_DIR       := $(BUILD)/bench-floor
FLOOR_FAULT_DIR := $(BUILD)/bench-floor-fault
FLOOR_ARGS      := +test=floor +seed=1 +period_ns=$(BASE_PERIOD)

# $(call floor_build,FILE LIST,FOLDER)
define floor_build
verilator --binary --timing -Wno-fatal -j 4 --top-module $(BENCH_TOP) -f $(1) \
    --Mdir $(2) -o $(BENCH_TOP) > $(2)/build.log 2>&1 || { tail -n 20 $(2)/build.log; exit 1; }
endef

.PHONY: bench-floor
bench-floor: $(BENCH_DIR)/passed
	rm -rf $(FLOOR_DIR)
	mkdir -p $(FLOOR_DIR)
	$(call floor_build,$(BENCH_DIR)/files.f,$(FLOOR_DIR))
	$(FLOOR_DIR)/$(BENCH_TOP) $(FLOOR_ARGS) > $(FLOOR_DIR)/floor.log 2>&1 || true
	@grep -E '^(NOTE .*(driven down|saturated stack|records offered)|ERROR|BENCH)' $(FLOOR_DIR)/floor.log || true
	@grep -q '^BENCH PASS' $(FLOOR_DIR)/floor.log && ! grep -q 'BENCH FAIL' $(FLOOR_DIR)/floor.log

# A copy of the test pipe whose negative saturation gives -1 instead of -2^26
# must fail the same run on the status of the frame after the saturation.
.PHONY: bench-floor-fault
bench-floor-fault: $(BENCH_DIR)/passed
	rm -rf $(FLOOR_FAULT_DIR)
	mkdir -p $(FLOOR_FAULT_DIR)
	sed 's/{26{!b_stack_sum\[27\]}}/{26{1'"'"'b1}}/' rtl/test_pipe.sv > $(FLOOR_FAULT_DIR)/test_pipe.sv
	@! cmp -s rtl/test_pipe.sv $(FLOOR_FAULT_DIR)/test_pipe.sv
	sed 's#^rtl/test_pipe.sv$$#$(FLOOR_FAULT_DIR)/test_pipe.sv#' $(BENCH_DIR)/files.f > $(FLOOR_FAULT_DIR)/files.f
	@grep -qx '$(FLOOR_FAULT_DIR)/test_pipe.sv' $(FLOOR_FAULT_DIR)/files.f
	$(call floor_build,$(FLOOR_FAULT_DIR)/files.f,$(FLOOR_FAULT_DIR))
	$(FLOOR_FAULT_DIR)/$(BENCH_TOP) $(FLOOR_ARGS) > $(FLOOR_FAULT_DIR)/floor.log 2>&1 || true
	@grep -E '^(ERROR|BENCH)' $(FLOOR_FAULT_DIR)/floor.log | head -n 4 || true
	@grep -Eq '^ERROR .* frame [0-9]+ status: expected 0x[0-9a-f]*[0-9a-f]{2}' $(FLOOR_FAULT_DIR)/floor.log
	@grep -q '^BENCH FAIL' $(FLOOR_FAULT_DIR)/floor.log
	@echo "bench-floor-fault: the run fails on a stack that leaves its floor"

# At 7.692 ns the stack falls about 161,240 a window, so a stack as long as
# the run would first saturate in frame 416. The locked bench's stack spans
# 371 windows (F1 7, F2 53) and restarts there, so both runs fail on frame 372
# and stay in as a listed miss (signoff/pending, floor_130).
FLOOR_WINDOWS_130 := 420
FLOOR_130_DIR     := $(BUILD)/bench-floor-130
FLOOR_130_ARGS    := +test=floor +seed=1 +period_ns=$(MAIN_PERIOD_NS) +floor_windows=$(FLOOR_WINDOWS_130)

.PHONY: bench-floor-130
bench-floor-130: $(MACRO_SET)
	rm -rf $(FLOOR_130_DIR)
	mkdir -p $(FLOOR_130_DIR)
	$(call bench_list,$(RTL_FILES),$(FLOOR_130_DIR)/files.f)
	$(call floor_build,$(FLOOR_130_DIR)/files.f,$(FLOOR_130_DIR))
	@status=0; start=$$SECONDS; \
	$(FLOOR_130_DIR)/$(BENCH_TOP) $(FLOOR_130_ARGS) > $(FLOOR_130_DIR)/floor.log 2>&1 || status=$$?; \
	grep -E '^(NOTE .*(driven down|saturated stack|records offered)|ERROR|BENCH)' $(FLOOR_130_DIR)/floor.log || true; \
	echo "bench-floor-130: exit $$status after $$((SECONDS - start)) s"; \
	grep -q '^BENCH PASS' $(FLOOR_130_DIR)/floor.log && ! grep -q 'BENCH FAIL' $(FLOOR_130_DIR)/floor.log

# Three windows of 520,000 cycles, 4 ms at the fast grade, with events across
# every close and two exports, checked against the model as the runs of
# design.json are. About 15 ms of core time keeps it out of design.json.
WINDOW_DIR       := $(BUILD)/bench-window
WINDOW_FAULT_DIR := $(BUILD)/bench-window-fault
WINDOW_ARGS      := +test=window +seed=1 +period_ns=$(MAIN_PERIOD_NS)

.PHONY: bench-window bench-window-fault
bench-window: $(MACRO_SET)
	rm -rf $(WINDOW_DIR)
	mkdir -p $(WINDOW_DIR)
	$(call bench_list,$(RTL_FILES),$(WINDOW_DIR)/files.f)
	@status=0; start=$$SECONDS; \
	$(SIMULATOR) -f $(WINDOW_DIR)/files.f --top $(BENCH_TOP) --seed 1 $(WINDOW_ARGS) \
	    > $(WINDOW_DIR)/window.log 2>&1 || status=$$?; \
	grep -E '^(NOTE .*windows of|ERROR|BENCH)' $(WINDOW_DIR)/window.log | head -n 6 || true; \
	echo "bench-window: exit $$status after $$((SECONDS - start)) s"; \
	(( status == 0 )) && grep -Eq '^NOTE .* [3-9] windows of 520000 cycles closed' $(WINDOW_DIR)/window.log && \
	    grep -q '^BENCH PASS' $(WINDOW_DIR)/window.log && ! grep -q 'BENCH FAIL' $(WINDOW_DIR)/window.log

# A copy of frame control whose windows are one cycle short must fail the
# same run on the first record after close 0, and on the export of frame 2,
# two cycles early against that of frame 0.
bench-window-fault: $(MACRO_SET)
	rm -rf $(WINDOW_FAULT_DIR)
	mkdir -p $(WINDOW_FAULT_DIR)
	sed "s/window_m1 <= window - 20'd1;/window_m1 <= window - 20'd2;/" rtl/frame_ctrl.sv \
	    > $(WINDOW_FAULT_DIR)/frame_ctrl.sv
	@! cmp -s rtl/frame_ctrl.sv $(WINDOW_FAULT_DIR)/frame_ctrl.sv
	$(call bench_list,$(patsubst rtl/frame_ctrl.sv,$(WINDOW_FAULT_DIR)/frame_ctrl.sv,$(RTL_FILES)),$(WINDOW_FAULT_DIR)/files.f)
	@grep -qx '$(WINDOW_FAULT_DIR)/frame_ctrl.sv' $(WINDOW_FAULT_DIR)/files.f
	$(SIMULATOR) -f $(WINDOW_FAULT_DIR)/files.f --top $(BENCH_TOP) --seed 1 $(WINDOW_ARGS) \
	    > $(WINDOW_FAULT_DIR)/window.log 2>&1 || true
	@grep -E '^(ERROR|BENCH)' $(WINDOW_FAULT_DIR)/window.log | head -n 4 || true
	@awk '/record timing: record 0x[0-9a-f]+ offered [0-9]+ cycles after close 0, before any the model gives/ \
	    { if ($$10 >= 520000) found = 1 } END { exit !found }' $(WINDOW_FAULT_DIR)/window.log \
	    || { echo "bench-window-fault: no record after close 0 came before the model's"; exit 1; }
	@grep -q 'export of frame 2 began 1039998 cycles after that of frame 0, expected 1040000' $(WINDOW_FAULT_DIR)/window.log \
	    || { echo "bench-window-fault: the export of frame 2 was not found two cycles early"; exit 1; }
	@grep -q '^BENCH FAIL' $(WINDOW_FAULT_DIR)/window.log
	@echo "bench-window-fault: the run fails on windows one cycle short"

# ------------------------------------------------------------------------------
# Memory test on faulty banks
# ------------------------------------------------------------------------------
# The bench's bist_fault run, built with a copy of the kit's array model into
# which tb/bist_fault_hook.svh plants one fault in each of four banks: a stuck
# bit in the last word of the farthest bank, a cell that fails to rise, an
# address that reaches another word, and an aggressor above its victim, which
# only the down elements find. A fifth bank has a bit of its read capture
# flop forced. The run checks each bank alone and then all ten against the
# bench's own March C- model of the faulty banks.
BIST_FAULT_DIR     := $(BUILD)/bist-faults
BIST_KIT_ARRAY     := $(MACRO_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BIST_CAPTURE       := sg_b1,12,0
BIST_FAULTS        := +bist_stuck=sky2_1,511,45,1 +bist_transition=sky0_0,200,3,1 \
                      +bist_decoder=sg_a1,300,44 +bist_coupling=sky1_0,400,7,100,7,1 \
                      +bist_capture=$(BIST_CAPTURE)
BIST_FAULT_ARGS    := +test=bist_fault +period_ns=$(MAIN_PERIOD_NS)
BIST_GATE_NETLISTS ?= $(SYNTH_NETLIST) $(FINAL_NETLIST)

bist_capture_bank := $(word 1,$(subst $(comma),$(space),$(BIST_CAPTURE)))
bist_capture_bit  := $(word 2,$(subst $(comma),$(space),$(BIST_CAPTURE)))
bist_capture_zero := $(filter 0,$(word 3,$(subst $(comma),$(space),$(BIST_CAPTURE))))

# $(call bist_array,FOLDER)
define bist_array
sed -e '/^reg \[P_DATA_WIDTH-1:0\] *dr_r;$$/a `include "bist_fault_hook.svh"' \
    -e 's/^\([[:space:]]*\)memory\[ADDR_MUX\] <= (memory\[ADDR_MUX\] & ~BM_MUX) | (DIN_MUX & BM_MUX);$$/\1`BIST_FAULT_WRITE/' \
    -e 's/^\([[:space:]]*\)dr_r<=memory\[ADDR_MUX\];$$/\1`BIST_FAULT_READ/' \
    $(BIST_KIT_ARRAY) > $(1)/$(notdir $(BIST_KIT_ARRAY))
@[[ $$(grep -c 'bist_fault_hook.svh\|`BIST_FAULT_WRITE\|`BIST_FAULT_READ' $(1)/$(notdir $(BIST_KIT_ARRAY))) == 3 ]] \
    || { echo "$@: the kit's array model lacks the write or read that the hook replaces"; exit 1; }
endef

# $(call bist_capture_force,FILE,SIGNAL): a module bound into the bench that
# forces the flop's output from the start
define bist_capture_force
printf '%s\n' 'module bist_capture_force;' '  initial begin' \
    "    force cachalote_tb.dut.$(2) = 1'b$(if $(bist_capture_zero),0,1);" \
    '    $$display("FAULT planted in $(bist_capture_bank) capture bit $(bist_capture_bit): stuck at $(if $(bist_capture_zero),0,1)");' \
    '  end' 'endmodule' 'bind cachalote_tb bist_capture_force u_bist_capture_force ();' > $(1)
endef

# $(call bist_list,LIST,ARRAY MODEL,DESIGN FILES)
define bist_list
printf '%s\n' -DFUNCTIONAL $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(2) \
    $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(3) $(BENCH_FILES) > $(1)
endef

# $(call bist_verdict,LOG,EXIT STATUS)
bist_verdict = (( $(2) == 0 )) && [[ $$(grep -c '^FAULT planted' $(1)) == 5 ]] && \
               grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

.PHONY: bist-faults bist-faults-gates bist-faults-fault
bist-faults: $(MACRO_SET)
	rm -rf $(BIST_FAULT_DIR)/rtl
	mkdir -p $(BIST_FAULT_DIR)/rtl
	$(call bist_array,$(BIST_FAULT_DIR)/rtl)
	$(call bist_capture_force,$(BIST_FAULT_DIR)/rtl/capture_force.sv,$(bist_capture_bank).rdata[$(bist_capture_bit)])
	$(call bist_list,$(BIST_FAULT_DIR)/rtl/files.f,$(BIST_FAULT_DIR)/rtl/$(notdir $(BIST_KIT_ARRAY)),$(RTL_FILES) \
	    $(BIST_FAULT_DIR)/rtl/capture_force.sv)
	@status=0; \
	$(SIMULATOR) -f $(BIST_FAULT_DIR)/rtl/files.f --top $(BENCH_TOP) --seed 1 $(BIST_FAULT_ARGS) $(BIST_FAULTS) \
	    > $(BIST_FAULT_DIR)/rtl/faults.log 2>&1 || status=$$?; \
	grep -E '^(FAULT planted|NOTE .*(fault:|the model gives)|ERROR|BENCH)' $(BIST_FAULT_DIR)/rtl/faults.log || true; \
	$(call bist_verdict,$(BIST_FAULT_DIR)/rtl/faults.log,$$status) \
	    || { echo "bist-faults: the RTL run failed (exit $$status)"; exit 1; }

# The synthesized and the routed netlist, from X, with the cells' functional
# models. The capture flop keeps its name in both, and its Q net is forced.
bist-faults-gates: $(MACRO_SET)
	rm -rf $(BIST_FAULT_DIR)/gates
	mkdir -p $(BIST_FAULT_DIR)/gates
	$(call bist_array,$(BIST_FAULT_DIR)/gates)
	@failed=0; \
	for netlist in $(BIST_GATE_NETLISTS); do \
	    folder=$(BIST_FAULT_DIR)/gates/$$(basename $$netlist .v); \
	    mkdir -p $$folder; \
	    if [[ ! -f $$netlist ]]; then \
	        echo "bist-faults-gates: $$netlist is missing"; failed=$$((failed + 1)); continue; \
	    fi; \
	    flop_q=$$(awk -v flop='\\$(bist_capture_bank).rdata[$(bist_capture_bit)]$$' \
	        'index($$0, flop) { found = 1 } \
	         found && (at = index($$0, ".Q(")) { rest = substr($$0, at + 3); print substr(rest, 1, index(rest, ")") - 1); exit }' \
	        $$netlist); \
	    if [[ -z $$flop_q ]]; then \
	        echo "bist-faults-gates: $$netlist has no flop $(bist_capture_bank).rdata[$(bist_capture_bit)]"; \
	        failed=$$((failed + 1)); continue; \
	    fi; \
	    $(call bist_capture_force,$$folder/capture_force.sv,$$flop_q); \
	    $(call bist_list,$$folder/files.f,$(BIST_FAULT_DIR)/gates/$(notdir $(BIST_KIT_ARRAY)),$$netlist \
	        $$folder/capture_force.sv); \
	    status=0; start=$$SECONDS; \
	    $(SIMULATOR_GATES) -f $$folder/files.f --top $(BENCH_TOP) --seed 1 $(BIST_FAULT_ARGS) $(BIST_FAULTS) \
	        > $$folder/faults.log 2>&1 || status=$$?; \
	    grep -E '^(FAULT planted|ERROR|BENCH)' $$folder/faults.log || true; \
	    if $(call bist_verdict,$$folder/faults.log,$$status); then \
	        echo "bist-faults-gates: $$netlist passed in $$((SECONDS - start)) s"; \
	    else \
	        echo "bist-faults-gates: $$netlist FAILED (exit $$status, $$folder/faults.log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	(( failed == 0 ))

# The check must fail on a fault plusarg that names no bank, and on the kit's
# own model with no forced flop, where the five faults are absent.
bist-faults-fault: $(MACRO_SET)
	rm -rf $(BIST_FAULT_DIR)/fault
	mkdir -p $(BIST_FAULT_DIR)/fault
	$(call bist_array,$(BIST_FAULT_DIR)/fault)
	$(call bist_list,$(BIST_FAULT_DIR)/fault/hooked.f,$(BIST_FAULT_DIR)/fault/$(notdir $(BIST_KIT_ARRAY)),$(RTL_FILES))
	$(call bist_list,$(BIST_FAULT_DIR)/fault/kit.f,$(BIST_KIT_ARRAY),$(RTL_FILES))
	$(SIMULATOR) -f $(BIST_FAULT_DIR)/fault/hooked.f --top $(BENCH_TOP) --seed 1 $(BIST_FAULT_ARGS) \
	    +bist_stuck=sky2_9,511,45,1 > $(BIST_FAULT_DIR)/fault/no_bank.log 2>&1 || true
	$(SIMULATOR) -f $(BIST_FAULT_DIR)/fault/kit.f --top $(BENCH_TOP) --seed 1 $(BIST_FAULT_ARGS) $(BIST_FAULTS) \
	    > $(BIST_FAULT_DIR)/fault/absent.log 2>&1 || true
	@grep -E '^(FAULT planted|ERROR|BENCH)' $(BIST_FAULT_DIR)/fault/no_bank.log || true
	@! grep -q '^FAULT planted' $(BIST_FAULT_DIR)/fault/no_bank.log
	@grep -q '^ERROR .* +bist_stuck=sky2_9,511,45,1 names no bank' $(BIST_FAULT_DIR)/fault/no_bank.log
	@grep -q '^BENCH FAIL' $(BIST_FAULT_DIR)/fault/no_bank.log
	@grep -E '^ERROR .*MBIST_STAT of' $(BIST_FAULT_DIR)/fault/absent.log || true
	@for bank in sky2_1 sky0_0 sg_a1 sky1_0 $(bist_capture_bank); do \
	    grep -q "^ERROR .* MBIST_STAT of $$bank 0x0c8: expected" $(BIST_FAULT_DIR)/fault/absent.log \
	        || { echo "bist-faults-fault: the missing fault of $$bank went unseen"; exit 1; }; \
	done
	@grep -q '^BENCH FAIL' $(BIST_FAULT_DIR)/fault/absent.log
	@echo "bist-faults-fault: the run fails on a bank that does not exist and on banks without their faults"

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
# Equivalence of the routed netlist with the RTL
# ------------------------------------------------------------------------------
# Proved in three steps, as the chains are stitched twice: the placed netlist
# equals the RTL with scan held off (equiv above); the netlist of the clock
# tree stage right after the chains were stitched again in clock order equals
# the placed one under the same holds; and the routed netlist equals that one
# with no input held, so its chains are the clock-ordered ones. The tree,
# repair, ECO and fill cells come after placement, and a direct proof against
# the RTL loses synthesis's hints on the datapath.
ORDER_DB      := $(LAYOUT_DIR)/scan_order.odb
ORDER_NETLIST := $(BUILD)/netlists/scan_order.v

$(eval $(call content_stamp,order-netlist,$(ORDER_DB) scripts/write_netlist.tcl,,$(ORDER_DB)))

$(ORDER_NETLIST): $(BUILD)/stamps/order-netlist
	@mkdir -p $(@D)
	LAYOUT_DB=$(ORDER_DB) NETLIST_OUT=$@ $(ROUTER_RUN) scripts/write_netlist.tcl > $(@D)/scan_order.log 2>&1 \
	    || { tail -20 $(@D)/scan_order.log; exit 1; }

EQUIV_ORDER_DIR    := $(BUILD)/equiv-order
EQUIV_ORDER_INPUTS := $(ORDER_NETLIST) $(PLACED_NETLIST) tools/equiv_netlists.sh tools/tools.mk

$(eval $(call content_stamp,equiv-order,$(EQUIV_ORDER_INPUTS),$(EQUIV_BUDGET),$(ORDER_NETLIST) $(PLACED_NETLIST)))

$(EQUIV_ORDER_DIR)/passed: $(BUILD)/stamps/equiv-order $(EQUIV_DIR)/passed
	$(EQUIVALENCE_NETLISTS) out=$(EQUIV_ORDER_DIR) golden=$(PLACED_NETLIST) netlist=$(ORDER_NETLIST) \
	    top=$(TOP) macros=$(MACRO_DIR) budget=$(EQUIV_BUDGET) clocks=$(subst $(space),$(comma),$(CLOCK_PORTS)) \
	    hold=scan_en=0 removed=scan_out
	touch $@

.PHONY: equiv-order equiv-order-fault
equiv-order: $(EQUIV_ORDER_DIR)/passed

# With scan_en free the two netlists must differ, since only the scan links
# changed between them
equiv-order-fault: $(ORDER_NETLIST) $(PLACED_NETLIST)
	@mkdir -p $(BUILD)/equiv-order-fault
	@if $(EQUIVALENCE_NETLISTS) out=$(BUILD)/equiv-order-fault/run golden=$(PLACED_NETLIST) netlist=$(ORDER_NETLIST) \
	    top=$(TOP) macros=$(MACRO_DIR) budget=$(EQUIV_BUDGET) clocks=$(subst $(space),$(comma),$(CLOCK_PORTS)) \
	    removed=scan_out > $(BUILD)/equiv-order-fault/run.log 2>&1; then \
	  echo "equiv-order-fault: the chains of both stitchings were proved equal"; exit 1; \
	fi
	@grep -q 'differs from' $(BUILD)/equiv-order-fault/run.log
	@tail -1 $(BUILD)/equiv-order-fault/run.log
	@echo "equiv-order-fault: with scan_en free the reordered chains differ from the placed ones, as they must"

FINAL_NETLIST      := $(LAYOUT_DIR)/final.v
EQUIV_FINAL_DIR    := $(BUILD)/equiv-final
EQUIV_FINAL_INPUTS := $(FINAL_NETLIST) $(ORDER_NETLIST) tools/equiv_netlists.sh tools/tools.mk

$(eval $(call content_stamp,equiv-final,$(EQUIV_FINAL_INPUTS),$(EQUIV_BUDGET),$(FINAL_NETLIST) $(ORDER_NETLIST)))

$(EQUIV_FINAL_DIR)/passed: $(BUILD)/stamps/equiv-final $(EQUIV_ORDER_DIR)/passed
	$(EQUIVALENCE_NETLISTS) out=$(EQUIV_FINAL_DIR) golden=$(ORDER_NETLIST) netlist=$(FINAL_NETLIST) \
	    top=$(TOP) macros=$(MACRO_DIR) budget=$(EQUIV_BUDGET) clocks=$(subst $(space),$(comma),$(CLOCK_PORTS))
	touch $@

.PHONY: equiv-final equiv-final-fault
equiv-final: $(EQUIV_FINAL_DIR)/passed

# A copy of the routed netlist with one NAND turned into a NOR must fail
equiv-final-fault: $(FINAL_NETLIST) $(ORDER_NETLIST)
	@mkdir -p $(BUILD)/equiv-final-fault
	awk '/^ sg13g2_nand2_1 / && !done { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
	    $(FINAL_NETLIST) > $(BUILD)/equiv-final-fault/damaged.v
	@! cmp -s $(FINAL_NETLIST) $(BUILD)/equiv-final-fault/damaged.v
	@if $(EQUIVALENCE_NETLISTS) out=$(BUILD)/equiv-final-fault/run golden=$(ORDER_NETLIST) \
	    netlist=$(BUILD)/equiv-final-fault/damaged.v top=$(TOP) macros=$(MACRO_DIR) budget=$(EQUIV_BUDGET) \
	    clocks=$(subst $(space),$(comma),$(CLOCK_PORTS)) > $(BUILD)/equiv-final-fault/run.log 2>&1; then \
	  echo "equiv-final passed a netlist with a NOR for a NAND"; exit 1; \
	fi
	@grep -q 'differs from' $(BUILD)/equiv-final-fault/run.log
	@tail -1 $(BUILD)/equiv-final-fault/run.log
	@echo "equiv-final failed on the damaged netlist, as it must"

# ------------------------------------------------------------------------------
# Store port latencies
# ------------------------------------------------------------------------------
# The workload run of the bench drives the block while tb/latency checks every
# bank access against the figures of the reference model.
LATENCY_DIR   := $(BUILD)/latency
LATENCY_TOP   := latency_tb
LATENCY_ARGS  := +test=workload +period_ns=$(MAIN_PERIOD_NS)
LATENCY_FILES := $(BENCH_FILES) tb/latency/latency_tb.sv
LATENCY_CELLS := $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v
LATENCY_SHOW  := grep -E '^LATENCY ([a-z0-9]|PASS|FAIL)'

# $(call latency_list,RTL FILES,LIST)
define latency_list
printf '%s\n' -DFUNCTIONAL $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_MODELS) $(LATENCY_CELLS) \
    $(1) $(LATENCY_FILES) > $(2)
endef

.PHONY: latency latency-verilator latency-fault
latency: $(MACRO_SET)
	@mkdir -p $(LATENCY_DIR)
	@$(call latency_list,$(RTL_FILES),$(LATENCY_DIR)/files.f)
	$(SIMULATOR) -f $(LATENCY_DIR)/files.f --top $(LATENCY_TOP) --seed 1 $(LATENCY_ARGS) \
	    > $(LATENCY_DIR)/latency.log 2>&1 || true
	@$(LATENCY_SHOW) $(LATENCY_DIR)/latency.log || true
	@grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency.log

# The same bench built by Verilator, as sign-off builds benches
latency-verilator: $(MACRO_SET)
	rm -rf $(LATENCY_DIR)/verilator
	mkdir -p $(LATENCY_DIR)/verilator
	verilator --binary --timing -Wno-fatal -j 2 --top-module $(LATENCY_TOP) -DFUNCTIONAL \
	    $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_MODELS) $(LATENCY_CELLS) $(RTL_FILES) $(LATENCY_FILES) \
	    --Mdir $(LATENCY_DIR)/verilator -o $(LATENCY_TOP) > $(LATENCY_DIR)/verilator/build.log 2>&1 \
	    || { tail -n 20 $(LATENCY_DIR)/verilator/build.log; exit 1; }
	$(LATENCY_DIR)/verilator/$(LATENCY_TOP) $(LATENCY_ARGS) > $(LATENCY_DIR)/latency_verilator.log 2>&1 || true
	@$(LATENCY_SHOW) $(LATENCY_DIR)/latency_verilator.log || true
	@grep -q '^LATENCY PASS' $(LATENCY_DIR)/latency_verilator.log

# Each fault must fail the port it touches: +latency_fault=1 expects the event
# writes of sg_a1 a cycle late, and the retimed wrapper delays every bank.
LATENCY_RETIMED := $(patsubst rtl/sram_512x64.sv,tests/cases/sram_512x64_retimed.sv,$(RTL_FILES))

latency-fault: $(MACRO_SET)
	@mkdir -p $(LATENCY_DIR)
	@$(call latency_list,$(RTL_FILES),$(LATENCY_DIR)/files.f)
	@$(call latency_list,$(LATENCY_RETIMED),$(LATENCY_DIR)/files_retimed.f)
	$(SIMULATOR) -f $(LATENCY_DIR)/files.f --top $(LATENCY_TOP) --seed 1 $(LATENCY_ARGS) +latency_fault=1 \
	    > $(LATENCY_DIR)/fault_expected.log 2>&1 || true
	$(SIMULATOR) -f $(LATENCY_DIR)/files_retimed.f --top $(LATENCY_TOP) --seed 1 $(LATENCY_ARGS) \
	    > $(LATENCY_DIR)/fault_retimed.log 2>&1 || true
	@grep -E '^LATENCY (sg_a1 +write +fifo-pop|FAIL)' $(LATENCY_DIR)/fault_expected.log
	@grep -Eq '^LATENCY sg_a1 +write +fifo-pop +5 +expected 6 +checked [1-9][0-9]* failed [1-9]' $(LATENCY_DIR)/fault_expected.log
	@grep -q '^LATENCY FAIL' $(LATENCY_DIR)/fault_expected.log
	@grep -E '^LATENCY (sg_a0 +(read|write) +fifo-pop|FAIL)' $(LATENCY_DIR)/fault_retimed.log
	@grep -Eq '^LATENCY sg_a0 +read +fifo-pop +2 +expected 1 +checked [1-9][0-9]* failed [1-9]' $(LATENCY_DIR)/fault_retimed.log
	@grep -Eq '^LATENCY sg_a0 +write +fifo-pop +6 +expected 5 +checked [1-9][0-9]* failed [1-9]' $(LATENCY_DIR)/fault_retimed.log
	@grep -q '^LATENCY FAIL' $(LATENCY_DIR)/fault_retimed.log
	@echo "latency-fault: both faults fail the bench"

# ------------------------------------------------------------------------------
# Record timing
# ------------------------------------------------------------------------------
# The bench checks every record's first word against the cycle that the
# reference model gives. With +stream_time_fault=1 it expects each record after
# the first of an enable one cycle late, and the workload run must then fail
# on the first such record.
STREAM_FAULT_DIR := $(BUILD)/stream-time-fault

.PHONY: stream-time-fault
stream-time-fault: $(MACRO_SET)
	@mkdir -p $(STREAM_FAULT_DIR)
	@printf '%s\n' -DFUNCTIONAL $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_MODELS) \
	    $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v \
	    $(RTL_FILES) $(BENCH_FILES) > $(STREAM_FAULT_DIR)/files.f
	$(SIMULATOR) -f $(STREAM_FAULT_DIR)/files.f --top $(BENCH_TOP) --seed 1 +test=workload \
	    +stream_time_fault=1 +period_ns=$(MAIN_PERIOD_NS) > $(STREAM_FAULT_DIR)/workload.log 2>&1 || true
	@grep -m 1 'record timing' $(STREAM_FAULT_DIR)/workload.log || true
	@awk '/record timing: record 0x[0-9a-f]+ offered [0-9]+ cycles after close 0, the model gives/ \
	    { if ($$(NF) == $$10 + 1) found = 1 } END { exit !found }' $(STREAM_FAULT_DIR)/workload.log \
	    || { echo "stream-time-fault: no record was found a cycle early"; exit 1; }
	@grep -q '^BENCH FAIL' $(STREAM_FAULT_DIR)/workload.log
	@echo "stream-time-fault: the bench fails when it expects records a cycle late"

# ------------------------------------------------------------------------------
# Scan shift of a netlist
# ------------------------------------------------------------------------------
# Every chain shifts a pattern in shift mode, from X, with the kit's cell
# models. The routed netlist is the default; SCAN_NETLIST picks another.
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v
SCAN_CHAINS  ?= $(LAYOUT_DIR)/scan_order.txt
SCAN_DIR     := $(BUILD)/scan
SCAN_SEED    ?= 1
SCAN_MODELS  := $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(MACRO_MODELS)
SCAN_RUN      = python3 scripts/scan_shift.py --simulator '$(SIMULATOR_GATES)' \
                --harness tb/scan/scan_shift_tb.sv --seed $(SCAN_SEED) $(addprefix --model ,$(SCAN_MODELS))

.PHONY: scan-shift scan-shift-fault scan-shift-placed scan-shift-ordered scan-shift-spare-fault
scan-shift: $(MACRO_SET)
	@mkdir -p $(SCAN_DIR)/shift
	$(SCAN_RUN) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/shift \
	    | tee $(SCAN_DIR)/shift/result.txt

# The placed netlist with the chains stitched by place, and the clock tree
# stage's netlist with the chains in clock order, as far as CI takes the layout
scan-shift-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(PLACED_NETLIST) SCAN_CHAINS=$(LAYOUT_DIR)/scan_chains.txt

scan-shift-ordered: $(ORDER_NETLIST)
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ORDER_NETLIST) SCAN_CHAINS=$(LAYOUT_DIR)/scan_order.txt

# A spare flop that a metal-only change clocks is on no chain, so the check
# must fail on the netlist of make metal-eco
scan-shift-spare-fault: $(MACRO_SET)
	$(MAKE) --no-print-directory metal-eco
	@mkdir -p $(SCAN_DIR)/spare
	@if $(SCAN_RUN) --netlist $(METAL_ECO_DIR)/final.v --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/spare \
	    > $(SCAN_DIR)/spare/result.txt 2>&1; then \
	  echo "scan-shift-spare-fault: the check passed a clocked spare flop on no chain"; exit 1; \
	fi
	@grep -q '^scan-shift: 1 flops are on no chain, e.g. spare_' $(SCAN_DIR)/spare/result.txt
	@grep 'on no chain' $(SCAN_DIR)/spare/result.txt
	@echo "scan-shift-spare-fault: the check failed on the used spare flop, as it must"

# A copy of the netlist with chain 3 one flop short and chain 6 cut at a
# flop's D net must fail the shift on those two chains and on no other.
scan-shift-fault: $(MACRO_SET)
	@mkdir -p $(SCAN_DIR)/fault
	python3 scripts/scan_netlist.py damage --netlist $(SCAN_NETLIST) --out $(SCAN_DIR)/fault/damaged.v \
	    --skip 3 --cut 6 $(addprefix --model ,$(SCAN_MODELS))
	@if $(SCAN_RUN) --netlist $(SCAN_DIR)/fault/damaged.v --chains $(SCAN_CHAINS) --out $(SCAN_DIR)/fault \
	    > $(SCAN_DIR)/fault/result.txt 2>&1; then \
	  cat $(SCAN_DIR)/fault/result.txt; echo "scan-shift passed a damaged netlist"; exit 1; \
	fi
	@cat $(SCAN_DIR)/fault/result.txt
	@grep -q '^SCAN FAIL' $(SCAN_DIR)/fault/result.txt
	@grep -q '^chain 3 .* shift FAIL, .* FAIL$$' $(SCAN_DIR)/fault/result.txt
	@grep -q '^chain 6 .* shift FAIL, .* FAIL$$' $(SCAN_DIR)/fault/result.txt
	@[[ "$$(grep -E '^chain [0-9]+ .* FAIL$$' $(SCAN_DIR)/fault/result.txt | cut -d' ' -f2 | xargs)" == "3 6" ]] \
	    || { echo "scan-shift-fault: other chains than 3 and 6 failed"; exit 1; }
	@echo "scan-shift failed on chains 3 and 6 of the damaged netlist, as it must"

include tb/scan/scan_capture.mk
include flow/bist_power.mk
include tests/mutants.mk

# ------------------------------------------------------------------------------
# Unknown outputs after reset, four-state
# ------------------------------------------------------------------------------
# Every control output must be known from the first cycle of its clock after
# the resets assert at power-on, on the RTL and on the routed netlist.
# xcheck-fault never asserts core_rst_n and passes only if the check fails.
XCHECK_DIR     := $(BUILD)/xcheck
XCHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
XCHECK_MODELS  := $(MACRO_MODELS) $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v
XCHECK_RUN     := tb/xcheck/run_xcheck.sh

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-fault
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(MACRO_SET)
	XCHECK_SIMULATOR="$(SIMULATOR)" $(XCHECK_RUN) out=$(XCHECK_DIR)/rtl $(XCHECK_MODELS) $(RTL_FILES)

xcheck-netlist: $(MACRO_SET)
	XCHECK_SIMULATOR="$(SIMULATOR_GATES)" $(XCHECK_RUN) out=$(XCHECK_DIR)/netlist $(XCHECK_MODELS) $(XCHECK_NETLIST)

xcheck-fault: $(MACRO_SET)
	XCHECK_SIMULATOR="$(SIMULATOR)" $(XCHECK_RUN) out=$(XCHECK_DIR)/fault-rtl fault=core_reset runs=together \
	    $(XCHECK_MODELS) $(RTL_FILES)
	XCHECK_SIMULATOR="$(SIMULATOR_GATES)" $(XCHECK_RUN) out=$(XCHECK_DIR)/fault-netlist fault=core_reset runs=together \
	    $(XCHECK_MODELS) $(XCHECK_NETLIST)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
.PHONY: signoff-function early signoff signoff-level

# Locked files, design.json, the bench, its mutants and its coverage in the
# sign-off simulator
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function -j $(SIGNOFF_CORES)

# Constraints and taps on the placed design
early:
	@[[ -f $(PLACED_DEF) ]] || { echo "early: $(PLACED_DEF) is missing; run make $(PLACE_TARGET)"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early -j $(SIGNOFF_CORES)

# The whole run needs the routed stages of flow/layout.mk; until they exist
# this target stops here, never with a pass.
SIGNOFF_FILES := $(shell python3 -c 'import tomllib; files = tomllib.load(open("$(SIGNOFF_CONFIG)", "rb")).get("files", {}); print(" ".join(files.values()))' 2>/dev/null)

# The project's own checks run beside the command, each whatever the others
# gave, but the two closure path reports, which read the command's
# extraction, and the base grade come after it. The metal-only rehearsal's
# copies are built first, and its sign-off runs last, on PROOF_CORES, since
# with both levels side by side four sign-offs at once overran the
# machine's 48 GB. SIGNOFF_FLAGS may add --record.
# The checks of the RTL alone run with the released level only, and those of
# a layout with every level.
RTL_CHECKS    := bench-base bench-window bench-window-fault latency latency-fault stream-time-fault bist-faults bist-faults-fault xcheck-rtl \
                 equiv-mutant-peak equiv-mutant-peak-fault equiv-mutant-compare equiv-mutant-compare-fault \
                 xcheck-hrdata-fault xcheck-odd xcheck-odd-fault bench-dropped bench-dropped-fault
LAYOUT_CHECKS := bist-faults-gates scan-shift scan-shift-fault scan-shift-spare-fault xcheck-netlist xcheck-fault \
                 scan-capture scan-capture-fault equiv-order-fault equiv-final equiv-final-fault clock_report clock_report_fault gating_report gating_report_fault \
                 floorplan-check check_floorplan_fault eco-proof eco-proof-fault \
                 spare_report spare_report_fault metal-eco-fault metal-eco-read-fault metal-eco-mux-fault bist-power bist-power-fault \
                 handoff-check handoff-check-fault closure-paths closure-paths-base hold_cells
OWN_CHECKS    := $(if $(filter released,$(OUTLINE)),$(RTL_CHECKS)) $(LAYOUT_CHECKS)
OWN_CHECKS_AFTER := closure-paths closure-paths-base
SIGNOFF_FLAGS ?=
PROOF_CORES   := 4

# Each level to GDS and its whole sign-off, the levels side by side
SIGNOFF_LEVELS := released compact

signoff:
	@pids=""; \
	for level in $(SIGNOFF_LEVELS); do \
	    folder=$$([[ $$level == released ]] && echo build || echo build/$$level); \
	    mkdir -p $$folder/signoff; \
	    echo "=== signoff: level $$level ($$folder/signoff/level.log)"; \
	    $(MAKE) --no-print-directory signoff-level OUTLINE=$$level > $$folder/signoff/level.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=""; set -- $(SIGNOFF_LEVELS); \
	for pid in $$pids; do wait $$pid || failed="$$failed $$1"; shift; done; \
	for level in $(SIGNOFF_LEVELS); do \
	    folder=$$([[ $$level == released ]] && echo build || echo build/$$level); \
	    echo "=== signoff: level $$level"; cat $$folder/signoff/level.log; \
	done; \
	echo "signoff: levels failed:$${failed:- none}"; \
	[[ -z $$failed ]]

signoff-level: handoff
	$(call require,FINAL_TARGET)
	$(MAKE) --no-print-directory $(FINAL_TARGET)
	@for file in $(SIGNOFF_FILES); do \
	    [[ -f $$file ]] || { echo "signoff: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/signoff
	@status=0; failed=""; \
	$(MAKE) --no-print-directory metal-eco-proof-build || failed="$$failed metal-eco-proof"; \
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(LEVEL) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	    > $(BUILD)/signoff/command.log 2>&1 & command=$$!; \
	for check in $(filter-out $(OWN_CHECKS_AFTER),$(OWN_CHECKS)); do \
	    echo "=== signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$command || status=$$?; \
	echo "=== signoff: the command ($(BUILD)/signoff/command.log)"; \
	cat $(BUILD)/signoff/command.log; \
	for check in signoff-base $(OWN_CHECKS_AFTER); do \
	    echo "=== signoff: make $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	echo "=== signoff: make metal-eco-proof ($(BUILD)/signoff/metal-eco-proof.log)"; \
	if [[ $$failed != *metal-eco-proof* ]]; then \
	    $(MAKE) --no-print-directory metal-eco-proof-check SIGNOFF_CORES=$(PROOF_CORES) \
	        > $(BUILD)/signoff/metal-eco-proof.log 2>&1 || failed="$$failed metal-eco-proof"; \
	fi; \
	grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF|ok|FAIL)' $(BUILD)/signoff/metal-eco-proof.log || true; \
	echo "signoff: $(LEVEL): the command exited $$status; base grade and own checks failed:$${failed:- none}"; \
	(( status == 0 )) && [[ -z $$failed ]]

# ------------------------------------------------------------------------------
# Released layout unchanged
# ------------------------------------------------------------------------------
# At release 1.7 (commit fa87f94) the released block's routed DEF, netlist
# and GDS had to equal those that run r27 built from commit 0ef025f, whose
# sha256sum is runs/r27_layout.sha256; the check must fail on a copy of the
# netlist with one instance renamed. Release 1.8 lays the block out anew, so
# these two targets run at that commit alone and make signoff leaves them out.
RELEASED_SUMS      := runs/r27_layout.sha256
RELEASED_FAULT_DIR := $(BUILD)/released-unchanged-fault

# $(call released_compare,FOLDER)
define released_compare
grep -v '^#' $(RELEASED_SUMS) | sed 's#  #  $(1)/#' | sha256sum --check --strict
endef

.PHONY: released-unchanged released-unchanged-fault
released-unchanged: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	@[[ $(OUTLINE) == released ]] || { echo "$@: the sums are those of the released block"; exit 1; }
	@$(call released_compare,$(LAYOUT_DIR))
	@echo "released-unchanged: the routed DEF, netlist and GDS equal those of run r27"

released-unchanged-fault: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds
	rm -rf $(RELEASED_FAULT_DIR)
	mkdir -p $(RELEASED_FAULT_DIR)
	cp $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(RELEASED_FAULT_DIR)/
	sed '0,/^ *sg13g2_[a-z0-9_]* [^ ]/s/^\( *sg13g2_[a-z0-9_]*\) \([^ ]\)/\1 renamed_\2/' $(LAYOUT_DIR)/final.v \
	    > $(RELEASED_FAULT_DIR)/final.v
	@! cmp -s $(LAYOUT_DIR)/final.v $(RELEASED_FAULT_DIR)/final.v || { echo "$@: the copy is unchanged"; exit 1; }
	@if $(call released_compare,$(RELEASED_FAULT_DIR)) > $(RELEASED_FAULT_DIR)/check.log 2>&1; then \
	  echo "released-unchanged-fault: the check passed a changed netlist"; exit 1; \
	fi
	@grep -q 'final.v: FAILED$$' $(RELEASED_FAULT_DIR)/check.log
	@grep -q 'final.def: OK$$' $(RELEASED_FAULT_DIR)/check.log
	@cat $(RELEASED_FAULT_DIR)/check.log
	@echo "released-unchanged-fault: the check failed on the changed netlist, as it must"

# ------------------------------------------------------------------------------
# Base grade
# ------------------------------------------------------------------------------
# The routed block of the 130 MHz grade is timed at 115 MHz with sign-off's
# timing, power and IR checks, and its bench runs on the RTL and on the
# netlists at that period, from a copy of design.json at 8.695 ns
BASE_DIR     := $(BUILD)/base-grade
BASE_CONFIG  := signoff/$(LEVEL)_base.toml
BASE_CHECKS  := lock,timing,power,ir,bench,gatesim

.PHONY: signoff-base
$(BASE_DIR)/design.json: design.json
	@mkdir -p $(BASE_DIR)
	python3 -c 'import json; design = json.load(open("design.json")); \
	    clock = next(clock for clock in design["clocks"] if clock["port"] == "core_clk"); \
	    clock["period_ns"] = clock["target_ns"] = $(BASE_PERIOD); \
	    json.dump(design, open("$@", "w"), indent=2)'

signoff-base: $(BASE_DIR)/design.json
	$(call require,FINAL_TARGET)
	$(MAKE) --no-print-directory $(FINAL_TARGET)
	signoff run $(BASE_CONFIG) --only $(BASE_CHECKS) --out $(BUILD)/signoff/base -j $(SIGNOFF_CORES) $(SIGNOFF_BASE_FLAGS)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The compact derivative goes through global placement, its early sign-off
# and its floorplan check. The base grade's bench and the 4 ms window run in
# make signoff only.
CI_STEPS := signoff-function withdrawn latency latency-fault stream-time-fault bist-faults bist-faults-fault xcheck-rtl synth $(PLACE_TARGET) equiv early \
            floorplan-check scan-shift-placed scan-shift-ordered equiv-order \
            equiv-mutant-peak equiv-mutant-compare equiv-mutant-compare-fault xcheck-hrdata-fault \
            xcheck-odd xcheck-odd-fault compact-$(PLACE_TARGET) compact-early compact-floorplan-check

# compact-TARGET makes TARGET for the compact derivative
compact-%:
	$(MAKE) --no-print-directory $* OUTLINE=compact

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
