# ------------------------------------------------------------------------------
# handoff.mk                   hand-off views of the routed block
# ------------------------------------------------------------------------------
# ROUTER_RUN comes from tools/tools.mk and LAYOUT_DIR from flow/layout.mk.

HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_LOGS      := $(HANDOFF_DIR)/logs
HANDOFF_CHECK_DIR := $(BUILD)/handoff-check
HANDOFF_FAULT_DIR := $(BUILD)/handoff-check-fault
EXTRACT_RUN       ?= openroad -no_splash -no_init -threads 4 -exit
HANDOFF_TOP       := cachalote
HANDOFF_MODES     := func shift capture

# Standalone SDC views: each mode at the 130 MHz grade, and func at 115 MHz
HANDOFF_SDC_VIEWS := func func_115 shift capture
handoff_view_mode  = $(firstword $(subst _, ,$(1)))
handoff_view_grade = $(or $(word 2,$(subst _, ,$(1))),130)
handoff_view_env   = HANDOFF_MODE=$(call handoff_view_mode,$(1)) HANDOFF_GRADE=$(call handoff_view_grade,$(1)) HANDOFF_VIEW=$(1)
HANDOFF_CORNERS   := slow typ fast
export HANDOFF_DIR

# Corner names as the kit's Liberty files end, as in flow/handoff_settings.tcl
HANDOFF_NAME_slow := slow_1p08V_125C
HANDOFF_NAME_typ  := typ_1p20V_25C
HANDOFF_NAME_fast := fast_1p32V_m40C

HANDOFF_COMMON  := $(LAYOUT_COMMON) flow/handoff_settings.tcl
HANDOFF_ROUTED  := $(LAYOUT_DIR)/fill.odb
HANDOFF_HELPER  := /opt/signoff/sdc.tcl
HANDOFF_SPEFS   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_NAME_$(corner)).spef)
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_NAME_$(corner)).lib)
HANDOFF_SDCS    := $(foreach view,$(HANDOFF_SDC_VIEWS),$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(view).sdc)
HANDOFF_LEF     := $(HANDOFF_DIR)/$(HANDOFF_TOP).lef
HANDOFF_GDS     := $(HANDOFF_DIR)/$(HANDOFF_TOP).gds
HANDOFF_NETLIST := $(HANDOFF_DIR)/$(HANDOFF_TOP).v
HANDOFF_PG      := $(HANDOFF_DIR)/$(HANDOFF_TOP)_pg.v
HANDOFF_CHAINS  := $(HANDOFF_DIR)/$(HANDOFF_TOP)_scan_chains.txt
HANDOFF_VIEWS   := $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_PG) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) \
                   $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_CHAINS)

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# As in flow/layout.mk, a stamp holds the sums of a view's inputs and moves
# only when their content changes.
# $(call handoff_stamp,NAME,FILES,BUILT FIRST)
define handoff_stamp
$(HANDOFF_DIR)/stamps/$(1): FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Runs a script in the router or in OpenROAD with its log in HANDOFF_LOGS
# $(call handoff_run,COMMAND,SCRIPT,LOG,ENVIRONMENT)
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@echo "handoff: $(3)"
	@$(4) $(1) $(2) > $(HANDOFF_LOGS)/$(3).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(3).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Parasitics, one SPEF for each corner
# ------------------------------------------------------------------------------
# OpenROAD extracts the routed DEF, as sign-off does (flow/handoff_parasitics.tcl)
$(eval $(call handoff_stamp,parasitics,flow/handoff_parasitics.tcl $(HANDOFF_COMMON) $(LAYOUT_DIR)/final.def,$(LAYOUT_DIR)/final.def))

$(HANDOFF_SPEFS) $(HANDOFF_WORK)/ports.txt &: $(HANDOFF_DIR)/stamps/parasitics
	$(call handoff_run,$(EXTRACT_RUN),flow/handoff_parasitics.tcl,parasitics)

# ------------------------------------------------------------------------------
# Standalone SDC, one for each mode
# ------------------------------------------------------------------------------
# The layout's SDC is resolved at the slow and the fast corner, with the clock
# arrivals at its reference registers.
# $(call handoff_arrivals,VIEW,CORNER)
define handoff_arrivals
$(eval $(call handoff_stamp,arrivals_$(1)_$(2),flow/handoff_arrivals.tcl $(HANDOFF_COMMON) $(FUNC_SDC) \
    $(HANDOFF_HELPER) $(HANDOFF_ROUTED) $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_NAME_$(2)).spef,$(HANDOFF_SPEFS)))

$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt $(HANDOFF_WORK)/project_$(1)_$(2).sdc &: $(HANDOFF_DIR)/stamps/arrivals_$(1)_$(2)
	$$(call handoff_run,$(ROUTER_RUN),flow/handoff_arrivals.tcl,arrivals_$(1)_$(2),$(call handoff_view_env,$(1)) HANDOFF_CORNER=$(2))
endef

# $(call handoff_sdc,VIEW)
define handoff_sdc
$(eval $(call handoff_stamp,sdc_$(1),scripts/handoff_sdc.py $(HANDOFF_WORK)/project_$(1)_slow.sdc \
    $(HANDOFF_WORK)/arrivals_$(1)_slow.txt $(HANDOFF_WORK)/arrivals_$(1)_fast.txt $(HANDOFF_WORK)/ports.txt,\
    $(HANDOFF_WORK)/arrivals_$(1)_slow.txt $(HANDOFF_WORK)/arrivals_$(1)_fast.txt))

$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1).sdc: $(HANDOFF_DIR)/stamps/sdc_$(1)
	python3 scripts/handoff_sdc.py --mode $(call handoff_view_mode,$(1)) --grade $(call handoff_view_grade,$(1)) \
	    --resolved $(HANDOFF_WORK)/project_$(1)_slow.sdc \
	    --slow $(HANDOFF_WORK)/arrivals_$(1)_slow.txt --fast $(HANDOFF_WORK)/arrivals_$(1)_fast.txt \
	    --ports $(HANDOFF_WORK)/ports.txt --out $$@
endef

$(foreach view,$(HANDOFF_SDC_VIEWS),$(foreach corner,slow fast,$(eval $(call handoff_arrivals,$(view),$(corner)))))
$(foreach view,$(HANDOFF_SDC_VIEWS),$(eval $(call handoff_sdc,$(view))))

# ------------------------------------------------------------------------------
# Liberty, one for each corner
# ------------------------------------------------------------------------------
# Each mode and corner is modelled in a session of its own, from the
# standalone SDC. The scan ports take their arcs from shift, scan_en from
# capture, the rest from func.
# $(call handoff_model,MODE,CORNER)
define handoff_model
$(eval $(call handoff_stamp,model_$(1)_$(2),flow/handoff_model.tcl $(HANDOFF_COMMON) $(HANDOFF_ROUTED) \
    $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(HANDOFF_NAME_$(2)).spef $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1).sdc,\
    $(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1).sdc))

$(HANDOFF_WORK)/$(HANDOFF_TOP)_$(1)_$(HANDOFF_NAME_$(2)).lib $(HANDOFF_WORK)/cell_$(1)_$(HANDOFF_NAME_$(2)).txt &: \
    $(HANDOFF_DIR)/stamps/model_$(1)_$(2)
	$$(call handoff_run,$(ROUTER_RUN),flow/handoff_model.tcl,model_$(1)_$(2),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2))
endef

# $(call handoff_liberty,CORNER NAME)
define handoff_liberty
$(eval $(call handoff_stamp,liberty_$(1),scripts/handoff_liberty.py $(HANDOFF_WORK)/$(HANDOFF_TOP)_func_$(1).lib \
    $(HANDOFF_WORK)/$(HANDOFF_TOP)_shift_$(1).lib $(HANDOFF_WORK)/$(HANDOFF_TOP)_capture_$(1).lib \
    $(HANDOFF_WORK)/cell_func_$(1).txt,\
    $(HANDOFF_WORK)/$(HANDOFF_TOP)_func_$(1).lib $(HANDOFF_WORK)/$(HANDOFF_TOP)_shift_$(1).lib \
    $(HANDOFF_WORK)/$(HANDOFF_TOP)_capture_$(1).lib))

$(HANDOFF_DIR)/$(HANDOFF_TOP)_$(1).lib: $(HANDOFF_DIR)/stamps/liberty_$(1)
	python3 scripts/handoff_liberty.py --func $(HANDOFF_WORK)/$(HANDOFF_TOP)_func_$(1).lib \
	    --shift $(HANDOFF_WORK)/$(HANDOFF_TOP)_shift_$(1).lib --capture $(HANDOFF_WORK)/$(HANDOFF_TOP)_capture_$(1).lib \
	    --cell $(HANDOFF_WORK)/cell_func_$(1).txt --out $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(HANDOFF_NAME_$(corner)))))

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
$(eval $(call handoff_stamp,lef,flow/handoff_lef.tcl scripts/handoff_lef.py $(HANDOFF_COMMON) $(HANDOFF_ROUTED),$(HANDOFF_ROUTED)))

$(HANDOFF_LEF): $(HANDOFF_DIR)/stamps/lef
	$(call handoff_run,$(ROUTER_RUN),flow/handoff_lef.tcl,lef)
	python3 scripts/handoff_lef.py --lef $(HANDOFF_WORK)/$(HANDOFF_TOP).lef --out $@

# ------------------------------------------------------------------------------
# GDS and netlists
# ------------------------------------------------------------------------------
# The merged GDS already holds the banks' layouts; TopMetal2 must be empty.
$(eval $(call handoff_stamp,gds,scripts/handoff_gds.py $(LAYOUT_DIR)/final.gds,$(LAYOUT_DIR)/final.gds))

$(HANDOFF_GDS): $(HANDOFF_DIR)/stamps/gds
	@mkdir -p $(HANDOFF_LOGS)
	$(GDS_RUN) -rd gds=$(LAYOUT_DIR)/final.gds -r scripts/handoff_gds.py > $(HANDOFF_LOGS)/gds.log 2>&1 \
	    || { cat $(HANDOFF_LOGS)/gds.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/gds.log
	cp $(LAYOUT_DIR)/final.gds $@

$(eval $(call handoff_stamp,netlists,$(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final_pg.v,$(LAYOUT_DIR)/final.def))

$(HANDOFF_NETLIST) $(HANDOFF_PG) &: $(HANDOFF_DIR)/stamps/netlists
	cp $(LAYOUT_DIR)/final.v $(HANDOFF_NETLIST)
	cp $(LAYOUT_DIR)/final_pg.v $(HANDOFF_PG)

# ------------------------------------------------------------------------------
# Scan chain order
# ------------------------------------------------------------------------------
# Traced in the routed netlist, for the chip's test program
$(eval $(call handoff_stamp,chains,scripts/scan_netlist.py $(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/final.def))

$(HANDOFF_CHAINS): $(HANDOFF_DIR)/stamps/chains | $(MACRO_SET)
	python3 scripts/scan_netlist.py order --netlist $(LAYOUT_DIR)/final.v --out $@ \
	    $(addprefix --model ,$(SCAN_MODELS))

# ------------------------------------------------------------------------------
# Sums
# ------------------------------------------------------------------------------
$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	@{ printf '%-34s %12s  %s\n' file bytes sha256; \
	   for file in $(sort $(notdir $^)); do \
	       printf '%-34s %12s  %s\n' $$file $$(stat -c %s $(HANDOFF_DIR)/$$file) \
	           $$(sha256sum $(HANDOFF_DIR)/$$file | cut -d' ' -f1); \
	   done; } > $@
	@cat $@

.PHONY: handoff
handoff: $(HANDOFF_DIR)/SHA256SUMS

# ------------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------------
# A stand-in top holds the block by its LEF and Liberty with the standalone
# SDC, at every corner, against the flat extracted block in the same run; the
# layout's SDC is timed where each check binds. The LEF is held against the
# routed DEF and the netlist with supplies against the kit's CDL.
HANDOFF_BANK        := RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_CDL         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
                       $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/$(HANDOFF_BANK).cdl
HANDOFF_CHECK_VIEWS ?= $(HANDOFF_DIR)
HANDOFF_CHECK_OUT   ?= $(HANDOFF_CHECK_DIR)

.PHONY: handoff-check handoff-check-run handoff-check-fault
handoff-check: $(HANDOFF_VIEWS)
	@$(MAKE) --no-print-directory handoff-check-run

handoff-check-run:
	@rm -rf $(HANDOFF_CHECK_OUT)
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@python3 scripts/handoff_top.py --lef $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_TOP).lef --block $(HANDOFF_TOP) \
	    --top $(HANDOFF_TOP)_top --out $(HANDOFF_CHECK_OUT)/$(HANDOFF_TOP)_top.v \
	    || echo "FAIL  top: no stand-in top from $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_TOP).lef"
	@start=$$SECONDS; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CORNERS); do \
	        views="top flat"; [[ $$corner == typ ]] || views="$$views project"; \
	        for view in $$views; do \
	            log=$(HANDOFF_CHECK_OUT)/$${view}_$${mode}_$${corner}.log; \
	            HANDOFF_VIEW=$$view HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	            HANDOFF_VIEWS=$(HANDOFF_CHECK_VIEWS) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_OUT) \
	                $(ROUTER_RUN) flow/handoff_check.tcl > $$log 2>&1 \
	                || echo "FAIL  $$view $$mode $$corner: the session stopped ($$log)"; \
	        done; \
	    done; \
	done; \
	echo "handoff-check: timing sessions took $$((SECONDS - start)) s"
	@python3 scripts/handoff_check.py --slacks $(HANDOFF_CHECK_OUT) --work $(HANDOFF_WORK) \
	    --corners $(HANDOFF_CORNERS) --lef $(HANDOFF_CHECK_VIEWS)/$(HANDOFF_TOP).lef \
	    --def $(LAYOUT_DIR)/final.def --netlist $(HANDOFF_PG) --cdl $(HANDOFF_CDL) \
	    | tee $(HANDOFF_CHECK_OUT)/result.txt

# A copy of the views with the setup arc of evt_valid taken out of the slow
# Liberty and trg_ready moved 10 um along its edge in the LEF must fail the
# check on both.
handoff-check-fault: $(HANDOFF_VIEWS)
	@rm -rf $(HANDOFF_FAULT_DIR)
	@mkdir -p $(HANDOFF_FAULT_DIR)/views
	cp $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_FAULT_DIR)/views/
	python3 scripts/handoff_damage.py \
	    --liberty $(HANDOFF_FAULT_DIR)/views/$(HANDOFF_TOP)_$(HANDOFF_NAME_slow).lib --pin evt_valid --arc setup_rising \
	    --lef $(HANDOFF_FAULT_DIR)/views/$(HANDOFF_TOP).lef --move trg_ready --by 10
	@if $(MAKE) --no-print-directory handoff-check-run HANDOFF_CHECK_VIEWS=$(HANDOFF_FAULT_DIR)/views \
	    HANDOFF_CHECK_OUT=$(HANDOFF_FAULT_DIR)/check > $(HANDOFF_FAULT_DIR)/check.log 2>&1; then \
	  cat $(HANDOFF_FAULT_DIR)/check.log; echo "handoff-check passed the damaged views"; exit 1; \
	fi
	@grep '^FAIL' $(HANDOFF_FAULT_DIR)/check.log
	@grep -q '^FAIL  model func slow evt: evt_valid in setup has no path through the model$$' $(HANDOFF_FAULT_DIR)/check.log
	@grep -q '^FAIL  lef   pin trg_ready differs: ' $(HANDOFF_FAULT_DIR)/check.log
	@echo "handoff-check failed on the missing arc and on the moved pin, as it must"
