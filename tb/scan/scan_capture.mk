# ------------------------------------------------------------------------------
# scan_capture.mk           scan capture of a netlist and its fault
# ------------------------------------------------------------------------------
CAPTURE_DIR       := $(BUILD)/scan/capture
CAPTURE_FAULT_DIR := $(BUILD)/scan/capture-fault
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CAPTURE_LIBERTY   ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CAPTURE_PATTERNS  ?= 32
CAPTURE_SCRIPT    := python3 scripts/scan_capture.py
CAPTURE_WORDS      = --liberty $(CAPTURE_LIBERTY) $(addprefix --model ,$(SCAN_MODELS)) --seed $(SCAN_SEED) \
                     --clocks $(subst $(space),$(comma),$(CLOCK_PORTS)) \
                     --resets $(subst $(space),$(comma),$(RESET_PORTS))
CAPTURE_RUN        = $(CAPTURE_SCRIPT) run $(CAPTURE_WORDS) --reference $(CAPTURE_REFERENCE) \
                     --simulator '$(SIMULATOR_GATES)' --harness tb/scan/scan_capture_tb.sv \
                     --patterns $(CAPTURE_PATTERNS)

.PHONY: scan-capture scan-capture-fault
scan-capture: $(MACRO_SET)
	rm -rf $(CAPTURE_DIR)
	mkdir -p $(CAPTURE_DIR)
	$(CAPTURE_RUN) --netlist $(SCAN_NETLIST) --out $(CAPTURE_DIR)

# Tying a gate's test enable high lets its registers capture while the gate is
# closed, so the run must fail on registers behind that gate and on no others.
scan-capture-fault: $(MACRO_SET)
	rm -rf $(CAPTURE_FAULT_DIR)
	mkdir -p $(CAPTURE_FAULT_DIR)
	$(CAPTURE_SCRIPT) tie-gate $(CAPTURE_WORDS) --netlist $(SCAN_NETLIST) \
	    --out $(CAPTURE_FAULT_DIR)/tied.v --gate-file $(CAPTURE_FAULT_DIR)/gate.txt
	@! cmp -s $(SCAN_NETLIST) $(CAPTURE_FAULT_DIR)/tied.v
	@if $(CAPTURE_RUN) --netlist $(CAPTURE_FAULT_DIR)/tied.v --out $(CAPTURE_FAULT_DIR) \
	    > $(CAPTURE_FAULT_DIR)/result.txt 2>&1; then \
	  cat $(CAPTURE_FAULT_DIR)/result.txt; echo "scan-capture passed a gate whose test enable is tied high"; exit 1; \
	fi
	@cat $(CAPTURE_FAULT_DIR)/result.txt
	@grep -qx 'SCAN CAPTURE FAIL' $(CAPTURE_FAULT_DIR)/result.txt
	@grep -qx 'scan-capture: failed on mismatches' $(CAPTURE_FAULT_DIR)/result.txt \
	    || { echo "scan-capture-fault: the run failed for another reason than mismatches"; exit 1; }
	@gate=$$(cat $(CAPTURE_FAULT_DIR)/gate.txt); \
	groups=$$(grep '^mismatches behind ' $(CAPTURE_FAULT_DIR)/result.txt | cut -d: -f1); \
	[[ "$$groups" == "mismatches behind gate $$gate" ]] \
	    || { echo "scan-capture-fault: mismatches are not all behind $$gate: $$groups"; exit 1; }; \
	echo "scan-capture failed behind $$gate alone, as it must"
