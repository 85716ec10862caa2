# ------------------------------------------------------------------------------
# bist_power.mk                power and IR drop during the memory test
# ------------------------------------------------------------------------------
# The Makefile includes this file after the scan and xcheck sections, since
# its rules take the bench, model and macro variables defined there.

BIST_POWER_DIR       := $(BUILD)/bist-power
BIST_POWER_FAULT_DIR := $(BUILD)/bist-power-fault
BIST_POWER_NETLIST   ?= $(LAYOUT_DIR)/final.v
BIST_POWER_DEF       ?= $(LAYOUT_DIR)/final.def
BIST_POWER_SPEF      ?= $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_NAME_typ).spef
BIST_POWER_HARNESS   := tb/power/power_window.sv
BIST_POWER_MACRO     := RM_IHPSG13_1P_512x64_c2_bm_bist
BIST_POWER_VCD       := $(BIST_POWER_DIR)/activity.vcd
BIST_POWER_LOG       := $(BIST_POWER_DIR)/simulation.log
BIST_POWER_PERIOD_NS  = $(MAIN_PERIOD_NS)

# The window is the March C- of BIST_POWER_BANK, which the harness finds at
# the macro pins as that bank takes over from the one before it. Bank 4
# (sky0_0) ends at cycle 51,200 of 102,404, in the middle of a test of all
# ten. BIST_POWER_FROM_NS sets the window by time instead, with no check of
# what runs in it, for a run without the memory test.
BIST_POWER_TEST    ?= +test=bist
BIST_POWER_BANK    ?= 4
BIST_POWER_FROM_NS ?=
BIST_POWER_WINDOW   = $(if $(BIST_POWER_FROM_NS),+power_from_ns=$(BIST_POWER_FROM_NS),+power_bank=$(BIST_POWER_BANK))

# ------------------------------------------------------------------------------
# Activity of the routed netlist
# ------------------------------------------------------------------------------
# The harness ends the run when the window closes, before the bench gives its
# verdict. Any ERROR line up to then fails the dump.
BIST_POWER_SIM_INPUTS := $(BIST_POWER_NETLIST) $(MACRO_MODELS) $(BENCH_FILES) \
                         $(wildcard $(addsuffix /*.svh,$(BENCH_INC))) $(BIST_POWER_HARNESS) tools/tools.mk

$(eval $(call content_stamp,bist-power,$(BIST_POWER_SIM_INPUTS),\
    $(BIST_POWER_TEST) $(BIST_POWER_WINDOW) $(BIST_POWER_PERIOD_NS),$(BIST_POWER_NETLIST) $(MACRO_SET)))

$(BIST_POWER_VCD): $(BUILD)/stamps/bist-power
	rm -rf $(BIST_POWER_DIR)
	mkdir -p $(BIST_POWER_DIR)
	printf '%s\n' -DFUNCTIONAL $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_MODELS) \
	    $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v \
	    $(BIST_POWER_NETLIST) $(BENCH_FILES) $(BIST_POWER_HARNESS) > $(BIST_POWER_DIR)/files.f
	@start=$$SECONDS; status=0; \
	$(SIMULATOR_GATES) -f $(BIST_POWER_DIR)/files.f --top $(BENCH_TOP) --top power_window --seed 1 \
	    $(BIST_POWER_TEST) +period_ns=$(BIST_POWER_PERIOD_NS) $(BIST_POWER_WINDOW) +power_vcd=$(BIST_POWER_VCD) \
	    > $(BIST_POWER_LOG) 2>&1 || status=$$?; \
	echo "bist-power: the gate-level run took $$((SECONDS - start)) s, exit $$status"; \
	grep -E '^(POWER|ERROR|BENCH)' $(BIST_POWER_LOG) | head -n 12 || true; \
	failed=0; \
	fail() { echo "bist-power: $$1"; failed=1; }; \
	(( status == 0 )) || fail "the simulator exited $$status"; \
	grep -q '^POWER window from ' $(BIST_POWER_LOG) || fail "no window was dumped"; \
	! grep -q '^POWER FAIL' $(BIST_POWER_LOG) || fail "the harness failed the window"; \
	[[ -n "$(BIST_POWER_FROM_NS)" ]] || grep -q '^POWER ok ' $(BIST_POWER_LOG) || fail "no March C- was checked"; \
	! grep -q '^ERROR\|BENCH FAIL' $(BIST_POWER_LOG) || fail "the bench reported an error"; \
	if (( failed )); then rm -f $(BIST_POWER_VCD); echo "bist-power: the run is in $(BIST_POWER_LOG)"; exit 1; fi

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------
# $(call bist_power_run,FOLDER,DUMP)
define bist_power_run
BIST_POWER_DIR=$(1) BIST_POWER_VCD=$(2) BIST_POWER_LOG=$(BIST_POWER_LOG) BIST_POWER_DEF=$(BIST_POWER_DEF) \
    BIST_POWER_SPEF=$(BIST_POWER_SPEF) BIST_POWER_BANK=$(if $(BIST_POWER_FROM_NS),,$(BIST_POWER_BANK)) \
    BIST_POWER_PERIOD_NS=$(BIST_POWER_PERIOD_NS) BIST_POWER_SCOPE=$(BENCH_TOP)/dut \
    $(ROUTER_RUN) flow/bist_power.tcl > $(1)/power.log 2>&1
endef

BIST_POWER_INPUTS := $(BIST_POWER_VCD) $(BIST_POWER_DEF) $(BIST_POWER_SPEF) $(MACRO_SET)

.PHONY: bist-power bist-power-fault
bist-power: $(BIST_POWER_INPUTS)
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	@start=$$SECONDS; status=0; \
	$(call bist_power_run,$(BIST_POWER_DIR),$(BIST_POWER_VCD)) || status=$$?; \
	echo "bist-power: the router took $$((SECONDS - start)) s, exit $$status"; \
	grep -E '^(ok|FAIL) ' $(BIST_POWER_DIR)/power.log || true; \
	if [[ -f $(BIST_POWER_DIR)/report.txt ]]; then cat $(BIST_POWER_DIR)/report.txt; else tail -n 20 $(BIST_POWER_DIR)/power.log; fi; \
	(( status == 0 )) && grep -qx PASS $(BIST_POWER_DIR)/report.txt

# The same check on a copy of the dump without the nets on the banks' pins
# must fail on the banks' activity. The nets are taken from the netlist, not
# from the check.
bist-power-fault: $(BIST_POWER_INPUTS)
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(BIST_POWER_FAULT_DIR)
	mkdir -p $(BIST_POWER_FAULT_DIR)
	awk -v master=$(BIST_POWER_MACRO) ' \
	    $$1 == master { inside = 1; $$1 = ""; $$2 = "" } \
	    inside { \
	        line = $$0; gsub(/\.[A-Za-z0-9_]+\(/, " ", line); gsub(/[{}(),;]/, " ", line); \
	        count = split(line, words, " "); for (i = 1; i <= count; i++) print words[i]; \
	        if ($$0 ~ /\);[ \t]*$$/) inside = 0 \
	    }' $(BIST_POWER_NETLIST) | sort -u > $(BIST_POWER_FAULT_DIR)/bank_nets.txt
	@[[ $$(wc -l < $(BIST_POWER_FAULT_DIR)/bank_nets.txt) -ge 1000 ]] \
	    || { echo "bist-power-fault: too few bank nets in $(BIST_POWER_NETLIST)"; exit 1; }
	awk 'FNR == NR { bank[$$1] = 1; next } \
	    !body && /^\$$var / { if ($$5 in bank) next; kept[$$4] = 1 } \
	    /^\$$enddefinitions/ { body = 1 } \
	    body && /^[01xzXZ]/ && !(substr($$0, 2) in kept) { next } \
	    body && /^[bBrR]/ && !($$2 in kept) { next } \
	    { print }' $(BIST_POWER_FAULT_DIR)/bank_nets.txt $(BIST_POWER_VCD) > $(BIST_POWER_FAULT_DIR)/activity.vcd
	@removed=$$(( $$(grep -c '^\$$var ' $(BIST_POWER_VCD)) - $$(grep -c '^\$$var ' $(BIST_POWER_FAULT_DIR)/activity.vcd) )); \
	echo "bist-power-fault: $$removed signals of the banks' nets taken out of the dump"; \
	(( removed > 0 ))
	@if $(call bist_power_run,$(BIST_POWER_FAULT_DIR),$(BIST_POWER_FAULT_DIR)/activity.vcd); then \
	  echo "bist-power-fault: the check passed a dump in which the banks have no activity"; exit 1; \
	fi
	@grep '^FAIL' $(BIST_POWER_FAULT_DIR)/power.log
	@[[ $$(grep -Ec '^FAIL  bank [a-z0-9_]+: [1-9][0-9]* of [0-9]+ pins have no activity from the dump' \
	    $(BIST_POWER_FAULT_DIR)/power.log) -eq 10 ]] \
	    || { echo "bist-power-fault: the check did not fail on all ten banks"; exit 1; }
	@echo "bist-power-fault: the check failed on the dump without the banks' nets, as it must"
