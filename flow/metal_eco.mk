# ------------------------------------------------------------------------------
# metal_eco.mk                 metal-only changes and their rehearsal
# ------------------------------------------------------------------------------
# A change lives in eco/NAME: rtl.patch for a copy of the RTL and metal.patch
# for the routed database. The RTL and the layout scripts stay frozen.
METAL_ECO_NAME  ?= error_flag
METAL_ECO_DIR   ?= $(BUILD)/metal-eco
METAL_PATCH     ?= eco/$(METAL_ECO_NAME)/metal.patch
METAL_ECO_INPUT ?= $(LAYOUT_DIR)/fill.odb

.PHONY: metal-eco metal-eco-fault metal-eco-read-fault metal-eco-mux-fault metal-eco-proof

# The patch on a copy of the routed database, with the patched GDS
metal-eco: $(LAYOUT_DIR)/fill.odb $(LAYOUT_DIR)/final.def
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(METAL_ECO_DIR)
	mkdir -p $(METAL_ECO_DIR)/logs
	cp $(LAYOUT_DIR)/final.def $(METAL_ECO_DIR)/start.def
	METAL_ECO_DIR=$(METAL_ECO_DIR) METAL_PATCH=$(METAL_PATCH) METAL_ECO_INPUT=$(METAL_ECO_INPUT) \
	    $(ROUTER_RUN) flow/metal_eco.tcl > $(METAL_ECO_DIR)/logs/metal_eco.log 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/logs/metal_eco.log; exit 1; }
	$(GDS_RUN) -rd design=$(METAL_ECO_DIR)/final.def -rd out=$(METAL_ECO_DIR)/final.gds -rd platform=$(PLATFORM_DIR) \
	    -rd macros=$(MACRO_DIR) -r flow/merge_gds.py > $(METAL_ECO_DIR)/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(METAL_ECO_DIR)/logs/merge_gds.log; exit 1; }
	@grep -E '^(cells|line|worst|  )' $(METAL_ECO_DIR)/reports/metal_eco.rpt

# The stage must stop, and write nothing, when a spare is out of reach: the
# same patch with a reach of 5 um
METAL_FAULT_DIR := $(BUILD)/metal-eco-fault

metal-eco-fault: $(LAYOUT_DIR)/fill.odb
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(METAL_FAULT_DIR)
	mkdir -p $(METAL_FAULT_DIR)/logs
	sed 's/^reach .*/reach  5/' $(METAL_PATCH) > $(METAL_FAULT_DIR)/near.patch
	@if METAL_ECO_DIR=$(METAL_FAULT_DIR) METAL_PATCH=$(METAL_FAULT_DIR)/near.patch METAL_ECO_INPUT=$(METAL_ECO_INPUT) \
	    $(ROUTER_RUN) flow/metal_eco.tcl > $(METAL_FAULT_DIR)/logs/metal_eco.log 2>&1; then \
	  echo "metal-eco-fault: the stage took a spare beyond its reach"; exit 1; \
	fi
	@grep -q '^stop: line [0-9]*: no free sg13g2_[a-z0-9_]* within 5 um' $(METAL_FAULT_DIR)/reports/metal_eco.rpt
	@test ! -e $(METAL_FAULT_DIR)/fill.odb || { echo "metal-eco-fault: the stage wrote a database"; exit 1; }
	@grep '^stop' $(METAL_FAULT_DIR)/reports/metal_eco.rpt
	@echo "metal-eco-fault: the stage stopped on a spare out of reach, as it must"

# The patch with one input joined to a bank's read data must stop
METAL_READ_FAULT_DIR := $(BUILD)/metal-eco-read-fault
METAL_READ_FAULT_PIN := sg_b0.u_macro.u_macro/A_DOUT[62]

metal-eco-read-fault: $(LAYOUT_DIR)/fill.odb
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(METAL_READ_FAULT_DIR)
	mkdir -p $(METAL_READ_FAULT_DIR)/logs
	sed 's|^join   pin:u_ahb_slave.hrdata\[31\]\$$_DFF_PN0_/D  read_mux  A0$$|join   pin:$(METAL_READ_FAULT_PIN)  read_mux  A0|' \
	    $(METAL_PATCH) > $(METAL_READ_FAULT_DIR)/read.patch
	@grep -qF 'pin:$(METAL_READ_FAULT_PIN)' $(METAL_READ_FAULT_DIR)/read.patch || { echo "metal-eco-read-fault: no line to change"; exit 1; }
	@if METAL_ECO_DIR=$(METAL_READ_FAULT_DIR) METAL_PATCH=$(METAL_READ_FAULT_DIR)/read.patch METAL_ECO_INPUT=$(METAL_ECO_INPUT) \
	    $(ROUTER_RUN) flow/metal_eco.tcl > $(METAL_READ_FAULT_DIR)/logs/metal_eco.log 2>&1; then \
	  echo "metal-eco-read-fault: the stage joined a bank's read data"; exit 1; \
	fi
	@grep -q "^stop: line [0-9]*: .* is a bank's read data" $(METAL_READ_FAULT_DIR)/reports/metal_eco.rpt
	@test ! -e $(METAL_READ_FAULT_DIR)/fill.odb || { echo "metal-eco-read-fault: the stage wrote a database"; exit 1; }
	@grep '^stop' $(METAL_READ_FAULT_DIR)/reports/metal_eco.rpt
	@echo "metal-eco-read-fault: the stage refused a load on a bank's read data, as it must"

# The patch with one input joined to a bank's data input, after the memory
# test's multiplexer, must stop
METAL_MUX_FAULT_DIR := $(BUILD)/metal-eco-mux-fault
METAL_MUX_FAULT_PIN := sg_b0.u_macro.u_macro/A_DIN[5]

metal-eco-mux-fault: $(LAYOUT_DIR)/fill.odb
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(METAL_MUX_FAULT_DIR)
	mkdir -p $(METAL_MUX_FAULT_DIR)/logs
	sed 's|^join   pin:u_ahb_slave.hrdata\[31\]\$$_DFF_PN0_/D  read_mux  A0$$|join   pin:$(METAL_MUX_FAULT_PIN)  read_mux  A0|' \
	    $(METAL_PATCH) > $(METAL_MUX_FAULT_DIR)/mux.patch
	@grep -qF 'pin:$(METAL_MUX_FAULT_PIN)' $(METAL_MUX_FAULT_DIR)/mux.patch || { echo "metal-eco-mux-fault: no line to change"; exit 1; }
	@if METAL_ECO_DIR=$(METAL_MUX_FAULT_DIR) METAL_PATCH=$(METAL_MUX_FAULT_DIR)/mux.patch METAL_ECO_INPUT=$(METAL_ECO_INPUT) \
	    $(ROUTER_RUN) flow/metal_eco.tcl > $(METAL_MUX_FAULT_DIR)/logs/metal_eco.log 2>&1; then \
	  echo "metal-eco-mux-fault: the stage joined a net after the memory test's multiplexer"; exit 1; \
	fi
	@grep -q "^stop: line [0-9]*: .* lies between the memory test's multiplexer and a bank input" $(METAL_MUX_FAULT_DIR)/reports/metal_eco.rpt
	@test ! -e $(METAL_MUX_FAULT_DIR)/fill.odb || { echo "metal-eco-mux-fault: the stage wrote a database"; exit 1; }
	@grep '^stop' $(METAL_MUX_FAULT_DIR)/reports/metal_eco.rpt
	@echo "metal-eco-mux-fault: the stage refused a join after the memory test's multiplexer, as it must"

# ------------------------------------------------------------------------------
# Rehearsal
# ------------------------------------------------------------------------------
# The planted change on a copy of the RTL, resynthesized for the equivalence
# check, and the patch on a copy of the routed database, signed off with the
# frozen table against the database before the patch.
PROOF_DIR    := $(BUILD)/metal-eco-proof
PROOF_CONFIG := signoff/metal_eco_proof$(if $(filter released,$(OUTLINE)),,_$(OUTLINE)).toml
PROOF_CHECKS := lock,frozen,equiv,rtl,routing,antenna,drc,lvs,slack,electrical,parasitics,corners,clocks,placement

# metal-eco-proof-build makes the copies; metal-eco-proof-check reads only
# them and runs no make step, so make signoff can run it beside other targets.
.PHONY: metal-eco-proof-build metal-eco-proof-check
metal-eco-proof: metal-eco-proof-build
	$(MAKE) --no-print-directory metal-eco-proof-check

metal-eco-proof-build: $(LAYOUT_DIR)/fill.odb $(LAYOUT_DIR)/final.def $(MACRO_SET)
	rm -rf $(PROOF_DIR)
	mkdir -p $(PROOF_DIR)/synth
	cp -r rtl $(PROOF_DIR)/rtl
	patch -p1 -d $(PROOF_DIR) < eco/$(METAL_ECO_NAME)/rtl.patch
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	    design["files"] = ["$(PROOF_DIR)/" + name for name in design["files"]]; \
	    json.dump(design, open("$(PROOF_DIR)/design.json", "w"), indent=2)'
	$(SYNTHESIS) out=$(PROOF_DIR)/synth top=$(TOP) sdc=$(SDC) macros=$(MACRO_DIR) \
	    resets=$(subst $(space),$(comma),$(RESET_PORTS)) $(addprefix $(PROOF_DIR)/,$(RTL_FILES)) \
	    > $(PROOF_DIR)/synth/synth.log 2>&1 || { tail -20 $(PROOF_DIR)/synth/synth.log; exit 1; }
	$(MAKE) --no-print-directory metal-eco METAL_ECO_DIR=$(PROOF_DIR)/layout

metal-eco-proof-check:
	@[[ -f $(PROOF_DIR)/layout/fill.odb && -f $(PROOF_DIR)/synth/$(TOP).v ]] \
	    || { echo "metal-eco-proof-check: run make metal-eco-proof-build first"; exit 1; }
	signoff run $(PROOF_CONFIG) --only $(PROOF_CHECKS) --out $(BUILD)/signoff/metal-eco-proof -j $(SIGNOFF_CORES)
	LAYOUT_DIR=$(PROOF_DIR)/layout CLOCK_STAGE=fill $(ROUTER_RUN) flow/clock_report.tcl \
	    > $(PROOF_DIR)/layout/logs/clock_report.log 2>&1 || { tail -20 $(PROOF_DIR)/layout/logs/clock_report.log; exit 1; }
	@grep -E '^(ok|FAIL) ' $(PROOF_DIR)/layout/logs/clock_report.log
