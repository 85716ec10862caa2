# ------------------------------------------------------------------------------
# layout.mk                    floorplan to GDS of the block
# ------------------------------------------------------------------------------
# ROUTER_RUN, the router's command line that runs one Tcl script, comes from
# tools/tools.mk.

# Set here, not taken from the environment, since a level's make exports them
# to the make of another level; the command line still overrides them
LAYOUT_DIR := $(BUILD)/pnr
NETLIST    := $(BUILD)/synth/cachalote.v
MACRO_DIR  := $(BUILD)/macros
FUNC_SDC   ?= constraints/cachalote.sdc
IMAGE_RUN  ?= QT_QPA_PLATFORM=offscreen openroad -no_splash -exit
GDS_RUN    ?= klayout -b
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export LAYOUT_DIR NETLIST MACRO_DIR FUNC_SDC

LAYOUT_LOGS   := $(LAYOUT_DIR)/logs
FINAL_TARGET  := final
LAYOUT_COMMON := flow/settings.tcl $(filter-out flow/outline_released.tcl,flow/outline_$(OUTLINE).tcl)

# ------------------------------------------------------------------------------
# Stage runner
# ------------------------------------------------------------------------------
# Runs flow/$(1).tcl, logs it and appends its wall time to times.txt
define layout_stage
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(LAYOUT_LOGS)
	@echo "layout: $(1)"
	@start=$$(date +%s.%N); status=0; \
	$(ROUTER_RUN) flow/$(1).tcl > $(LAYOUT_LOGS)/$(1).log 2>&1 || status=$$?; \
	echo "$(1) $$(echo "$$(date +%s.%N) - $$start" | bc) s" >> $(LAYOUT_LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -25 $(LAYOUT_LOGS)/$(1).log; exit $$status; fi
endef

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# $(LAYOUT_DIR)/stamps/STAGE holds the sums of a stage's inputs and moves only
# when one of them changes in content, so that a checkout or a touched file
# redoes nothing. The inputs named after | are built first.
# $(call layout_stamp,STAGE,FILES,BUILT FIRST)
define layout_stamp
$(LAYOUT_DIR)/stamps/$(1): FORCE | $(3)
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
FLOORPLAN_INPUTS := flow/floorplan.tcl $(LAYOUT_COMMON) $(NETLIST)
SCAN_INPUTS      := flow/scan_insert.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/floorplan.odb
PDN_INPUTS       := flow/pdn.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/scan.odb
PLACE_INPUTS     := flow/place.tcl flow/scan_stitch.tcl flow/trace.tcl $(LAYOUT_COMMON) \
                    $(LAYOUT_DIR)/pdn.odb $(FUNC_SDC)
GROUTE_INPUTS    := flow/groute.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/place.odb
CTS_INPUTS       := flow/cts.tcl flow/scan_order.tcl flow/trace.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/place.odb $(FUNC_SDC)
SPARES_INPUTS    := flow/spares.tcl flow/spare_geometry.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/cts.odb $(FUNC_SDC)
ROUTE_INPUTS     := flow/route.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/spares.odb
ECO_INPUTS       := flow/eco.tcl tools/tools.mk $(LAYOUT_COMMON) $(LAYOUT_DIR)/route.odb
FILL_INPUTS      := flow/fill.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/eco.odb
FINAL_INPUTS     := flow/final.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/fill.odb
GDS_INPUTS       := flow/merge_gds.py $(LAYOUT_DIR)/final.def

$(eval $(call layout_stamp,floorplan,$(FLOORPLAN_INPUTS),$(NETLIST)))
$(eval $(call layout_stamp,scan_insert,$(SCAN_INPUTS),$(LAYOUT_DIR)/floorplan.odb))
$(eval $(call layout_stamp,pdn,$(PDN_INPUTS),$(LAYOUT_DIR)/scan.odb))
$(eval $(call layout_stamp,place,$(PLACE_INPUTS),$(LAYOUT_DIR)/pdn.odb))
$(eval $(call layout_stamp,groute,$(GROUTE_INPUTS),$(LAYOUT_DIR)/place.odb))
$(eval $(call layout_stamp,cts,$(CTS_INPUTS),$(LAYOUT_DIR)/place.odb))
$(eval $(call layout_stamp,spares,$(SPARES_INPUTS),$(LAYOUT_DIR)/cts.odb))
$(eval $(call layout_stamp,route,$(ROUTE_INPUTS),$(LAYOUT_DIR)/spares.odb))
$(eval $(call layout_stamp,eco,$(ECO_INPUTS),$(LAYOUT_DIR)/route.odb))
$(eval $(call layout_stamp,fill,$(FILL_INPUTS),$(LAYOUT_DIR)/eco.odb))
$(eval $(call layout_stamp,final,$(FINAL_INPUTS),$(LAYOUT_DIR)/fill.odb))
$(eval $(call layout_stamp,gds,$(GDS_INPUTS),$(LAYOUT_DIR)/final.def))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/stamps/floorplan
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/scan.odb: $(LAYOUT_DIR)/stamps/scan_insert
	$(call layout_stage,scan_insert)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/stamps/pdn
	$(call layout_stage,pdn)

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def &: $(LAYOUT_DIR)/stamps/place
	$(call layout_stage,place)

$(LAYOUT_DIR)/spares.odb $(LAYOUT_DIR)/spares.def &: $(LAYOUT_DIR)/stamps/spares
	$(call layout_stage,spares)

$(LAYOUT_DIR)/groute.odb: $(LAYOUT_DIR)/stamps/groute
	$(call layout_stage,groute)

$(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/scan_order.odb $(LAYOUT_DIR)/scan_order.txt &: $(LAYOUT_DIR)/stamps/cts
	$(call layout_stage,cts)

$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.def &: $(LAYOUT_DIR)/stamps/route
	$(call layout_stage,route)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/stamps/eco
	$(call layout_stage,eco)

$(LAYOUT_DIR)/fill.odb $(LAYOUT_DIR)/fill.def &: $(LAYOUT_DIR)/stamps/fill
	$(call layout_stage,fill)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/stamps/final
	$(call layout_stage,final)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/stamps/gds
	@mkdir -p $(LAYOUT_LOGS)
	$(GDS_RUN) -rd design=$(LAYOUT_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) \
	    -rd macros=$(MACRO_DIR) -r flow/merge_gds.py > $(LAYOUT_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(LAYOUT_LOGS)/merge_gds.log; exit 1; }

CHECK_INPUTS := flow/check_floorplan.tcl flow/trace.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/place.odb
IMAGE_INPUTS := flow/layout_image.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/place.def

$(eval $(call layout_stamp,check_floorplan,$(CHECK_INPUTS),$(LAYOUT_DIR)/place.odb))
$(eval $(call layout_stamp,layout_image,$(IMAGE_INPUTS),$(LAYOUT_DIR)/place.def))

$(LAYOUT_DIR)/check_floorplan.ok: $(LAYOUT_DIR)/stamps/check_floorplan
	$(call layout_stage,check_floorplan)
	@touch $@

$(LAYOUT_DIR)/layout.png: $(LAYOUT_DIR)/stamps/layout_image
	@mkdir -p $(LAYOUT_LOGS)
	$(IMAGE_RUN) flow/layout_image.tcl > $(LAYOUT_LOGS)/layout_image.log 2>&1

FINAL_IMAGE_INPUTS := flow/layout_image.tcl $(LAYOUT_COMMON) $(LAYOUT_DIR)/final.def
$(eval $(call layout_stamp,layout_image_final,$(FINAL_IMAGE_INPUTS),$(LAYOUT_DIR)/final.def))

$(LAYOUT_DIR)/layout_final.png: $(LAYOUT_DIR)/stamps/layout_image_final
	@mkdir -p $(LAYOUT_LOGS)
	IMAGE_STAGE=final $(IMAGE_RUN) flow/layout_image.tcl > $(LAYOUT_LOGS)/layout_image_final.log 2>&1

layout_image_final: $(LAYOUT_DIR)/layout_final.png

# The routed layout with a red mark on each spare group, from the spare report
SPARE_MARKS := $(LAYOUT_DIR)/reports/spares_groups.tsv

$(LAYOUT_DIR)/layout_spares.png: $(LAYOUT_DIR)/stamps/layout_image_final $(SPARE_MARKS)
	@mkdir -p $(LAYOUT_LOGS)
	IMAGE_STAGE=final IMAGE_DIE_FIT=1 $(IMAGE_RUN) flow/layout_image.tcl > $(LAYOUT_LOGS)/layout_image_spares.log 2>&1
	scale=$$(awk '/^DIEAREA/ {print $$7 / 1000.0 / 1000.0; exit}' $(LAYOUT_DIR)/final.def); \
	height=$$(awk '/^DIEAREA/ {print $$8 / 1000.0; exit}' $(LAYOUT_DIR)/final.def); \
	marks=$$(awk -v s=$$scale -v h=$$height 'NR > 1 {x = $$2 / s; y = (h - $$3) / s; \
	    printf "circle %.1f,%.1f %.1f,%.1f ", x, y, x + 5, y}' $(SPARE_MARKS)); \
	$(SHRINK_RUN) $(LAYOUT_DIR)/layout_final_die.png -fill red -stroke white -strokewidth 1 -draw "$$marks" $@

$(SPARE_MARKS): $(LAYOUT_DIR)/fill.odb
	$(MAKE) --no-print-directory spare_report

.PHONY: spare-image
spare-image: $(LAYOUT_DIR)/layout_spares.png
	$(SHRINK_RUN) $< -colors 64 PNG8:doc/layout_spares$(DOC_IMAGE_SUFFIX).png

# The README's picture: the routed layout, 800 pixels across in 64 colours,
# doc/layout_compact.png for the compact derivative
SHRINK_RUN       ?= convert
DOC_IMAGE_SUFFIX := $(if $(filter released,$(OUTLINE)),,_$(OUTLINE))

.PHONY: doc-image
doc-image: $(LAYOUT_DIR)/layout_final.png
	$(SHRINK_RUN) $< -resize 800x -colors 64 PNG8:doc/layout$(DOC_IMAGE_SUFFIX).png

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
.PHONY: floorplan scan_insert pdn place spares groute check_floorplan check_floorplan_fault \
        layout_image layout_image_final layout cts route eco fill final clock_report clock_report_fault \
        gating_report gating_report_fault spare_report spare_report_fault hold_cells

floorplan:       $(LAYOUT_DIR)/floorplan.odb
scan_insert:     $(LAYOUT_DIR)/scan.odb
pdn:             $(LAYOUT_DIR)/pdn.odb
place:           $(LAYOUT_DIR)/place.odb
spares:          $(LAYOUT_DIR)/spares.odb
groute:          $(LAYOUT_DIR)/groute.odb
check_floorplan: $(LAYOUT_DIR)/check_floorplan.ok
layout_image:    $(LAYOUT_DIR)/layout.png
layout:          groute check_floorplan layout_image
cts:             $(LAYOUT_DIR)/cts.odb
route:           $(LAYOUT_DIR)/route.odb
eco:             $(LAYOUT_DIR)/eco.odb
fill:            $(LAYOUT_DIR)/fill.odb
final:           $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds

# ------------------------------------------------------------------------------
# Clock tree check
# ------------------------------------------------------------------------------
# Insertion delay and skew of core_clk on CLOCK_STAGE's database, against
# the limits of the specification unless CLOCK_*_LIMIT say otherwise.
CLOCK_STAGE ?= fill
export CLOCK_STAGE

clock_report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	$(call layout_stage,clock_report)
	@grep -E '^(ok|FAIL) ' $(LAYOUT_LOGS)/clock_report.log

# The check must fail on the same tree against a skew limit of 50 ps
clock_report_fault: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	@if CLOCK_SKEW_LIMIT=0.05 $(ROUTER_RUN) flow/clock_report.tcl \
	    > $(LAYOUT_LOGS)/clock_report_fault.log 2>&1; then \
	  echo "clock_report passed a skew limit of 50 ps"; exit 1; \
	fi
	@grep -q '^FAIL  skew .* is over 0.050 ns' $(LAYOUT_LOGS)/clock_report_fault.log
	@grep '^FAIL' $(LAYOUT_LOGS)/clock_report_fault.log
	@echo "clock_report failed on the 50 ps limit, as it must"

# ------------------------------------------------------------------------------
# Clock gating report
# ------------------------------------------------------------------------------
# Gates, the registers behind each and their share, on the filled database,
# against the share of 75% unless GATING_SHARE_LIMIT says otherwise.
gating_report: $(LAYOUT_DIR)/fill.odb
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call layout_stage,gating_report)
	@grep -E '^(ok|FAIL) ' $(LAYOUT_LOGS)/gating_report.log

# The check must fail on the same database with every gate's output cut
gating_report_fault: $(LAYOUT_DIR)/fill.odb
	@mkdir -p $(LAYOUT_DIR)/reports
	@if GATING_FAULT=1 GATING_REPORT=$(LAYOUT_DIR)/reports/gating_fault.rpt $(ROUTER_RUN) flow/gating_report.tcl \
	    > $(LAYOUT_LOGS)/gating_report_fault.log 2>&1; then \
	  echo "gating_report passed a block whose gates clock nothing"; exit 1; \
	fi
	@grep -q '^FAIL  0.0% of the registers are behind a clock gate' $(LAYOUT_LOGS)/gating_report_fault.log
	@grep '^FAIL  0.0%' $(LAYOUT_LOGS)/gating_report_fault.log
	@echo "gating_report failed on the cut gates, as it must"

# ------------------------------------------------------------------------------
# Spare cell report
# ------------------------------------------------------------------------------
# Groups, kinds, share, reach, channels, edges, ties and open outputs on the
# filled database
spare_report: $(LAYOUT_DIR)/fill.odb
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call layout_stage,spare_report)
	@grep -E '^(ok|FAIL) ' $(LAYOUT_LOGS)/spare_report.log

# The check must fail on the same database with one channel's groups removed
# and one spare input cut from its tie net
spare_report_fault: $(LAYOUT_DIR)/fill.odb
	@mkdir -p $(LAYOUT_DIR)/reports
	@if SPARE_FAULT=1 SPARE_REPORT=$(LAYOUT_DIR)/reports/spares_fault.rpt $(ROUTER_RUN) flow/spare_report.tcl \
	    > $(LAYOUT_LOGS)/spare_report_fault.log 2>&1; then \
	  echo "spare_report passed a block with a channel's groups removed and a spare input cut"; exit 1; \
	fi
	@grep -q '^FAIL  channel of sg_a0 holds 0 groups' $(LAYOUT_LOGS)/spare_report_fault.log
	@grep -q '^FAIL  every spare input is on a tie net of its own group (1 are not' $(LAYOUT_LOGS)/spare_report_fault.log
	@grep -E '^(fault|FAIL)' $(LAYOUT_LOGS)/spare_report_fault.log
	@echo "spare_report failed on the planted faults, as it must"

# ------------------------------------------------------------------------------
# Cells of the ECO stage
# ------------------------------------------------------------------------------
# What the cells that the ECO stage adds serve, by the pins that they reach
hold_cells: $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/route.def
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call layout_stage,hold_cells)
	@sed -n '1,12p' $(LAYOUT_DIR)/reports/hold_cells.rpt

# The check must fail on a copy of the placed design with sky1_0 turned to R0.
check_floorplan_fault: $(LAYOUT_DIR)/place.odb
	$(call layout_stage,fault_rotated_macro)
	@if CHECK_DB=$(LAYOUT_DIR)/place_rotated.odb $(ROUTER_RUN) flow/check_floorplan.tcl \
	    > $(LAYOUT_LOGS)/check_floorplan_fault.log 2>&1; then \
	  echo "check_floorplan passed a rotated bank"; exit 1; \
	fi
	@grep -q '^FAIL  sky1_0 is in MX (R0)' $(LAYOUT_LOGS)/check_floorplan_fault.log
	@grep '^FAIL' $(LAYOUT_LOGS)/check_floorplan_fault.log
	@echo "check_floorplan failed on the rotated bank, as it must"

# ------------------------------------------------------------------------------
# ECO stage on a planted miss
# ------------------------------------------------------------------------------
# A copy of the routed database is held to a hold margin of 0.2 ns, which it
# misses at the fast corner. The stage must repair it so that its check of the
# result passes, and the same check must fail on the copy with the stage skipped.
ECO_PROOF_DIR    := $(BUILD)/eco-proof
ECO_FAULT_DIR    := $(BUILD)/eco-proof-fault
ECO_PROOF_MARGIN := 0.2

.PHONY: eco-proof eco-proof-fault
eco-proof: $(LAYOUT_DIR)/route.odb
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(ECO_PROOF_DIR)
	mkdir -p $(ECO_PROOF_DIR)/logs
	cp $(LAYOUT_DIR)/route.odb $(ECO_PROOF_DIR)/route.odb
	LAYOUT_DIR=$(ECO_PROOF_DIR) ECO_HOLD_MARGIN=$(ECO_PROOF_MARGIN) $(ROUTER_RUN) flow/eco.tcl \
	    > $(ECO_PROOF_DIR)/logs/eco.log 2>&1 || { tail -20 $(ECO_PROOF_DIR)/logs/eco.log; exit 1; }
	@grep -q '^repair: hold' $(ECO_PROOF_DIR)/reports/eco.rpt \
	    || { echo "eco-proof: the stage repaired no hold"; exit 1; }
	@grep -E '^(eco on|changed|repair|still|nothing)' $(ECO_PROOF_DIR)/reports/eco.rpt
	LAYOUT_DIR=$(ECO_PROOF_DIR) ECO_HOLD_MARGIN=$(ECO_PROOF_MARGIN) ECO_INPUT=eco ECO_CHECK_ONLY=1 \
	    $(ROUTER_RUN) flow/eco.tcl > $(ECO_PROOF_DIR)/logs/check.log 2>&1 \
	    || { cat $(ECO_PROOF_DIR)/reports/eco_check.rpt; echo "eco-proof: the repaired copy still misses"; exit 1; }
	@grep -q '^ok  nothing misses' $(ECO_PROOF_DIR)/reports/eco_check.rpt
	@echo "eco-proof: the stage repaired the planted hold miss of $(ECO_PROOF_MARGIN) ns"

eco-proof-fault: $(LAYOUT_DIR)/route.odb
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	rm -rf $(ECO_FAULT_DIR)
	mkdir -p $(ECO_FAULT_DIR)/logs
	cp $(LAYOUT_DIR)/route.odb $(ECO_FAULT_DIR)/route.odb
	@if LAYOUT_DIR=$(ECO_FAULT_DIR) ECO_HOLD_MARGIN=$(ECO_PROOF_MARGIN) ECO_INPUT=route ECO_CHECK_ONLY=1 \
	    $(ROUTER_RUN) flow/eco.tcl > $(ECO_FAULT_DIR)/logs/check.log 2>&1; then \
	  echo "eco-proof-fault: the copy passed with the stage skipped"; exit 1; \
	fi
	@grep -q '^FAIL  misses: hold' $(ECO_FAULT_DIR)/reports/eco_check.rpt
	@grep -E '^(  hold|FAIL)' $(ECO_FAULT_DIR)/reports/eco_check.rpt
	@echo "eco-proof-fault: the check failed with the stage skipped, as it must"

# ------------------------------------------------------------------------------
# Worst paths for the closure record
# ------------------------------------------------------------------------------
# Each mode and corner in a session of its own, on sign-off's extraction of
# the routed block, which must have run first; then the insertion delay of
# each clock at the slow, typical and fast corners
# GRADE gives the speed grade, 130 or 115 MHz
GRADE        ?= 130
CLOSURE_DIR  := $(BUILD)/closure$(if $(filter 130,$(GRADE)),,_$(GRADE))
CLOSURE_SPEF ?= $(BUILD)/signoff/$(LEVEL)/parasitics

.PHONY: closure-paths closure-paths-base
closure-paths-base:
	@$(MAKE) --no-print-directory closure-paths GRADE=115

closure-paths: $(LAYOUT_DIR)/fill.odb
	@test -n "$(ROUTER_RUN)" || { echo "ROUTER_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(CLOSURE_DIR)
	@for mode in func shift capture; do \
	  for corner in slow fast; do \
	    CACHALOTE_GRADE=$(GRADE) CLOSURE_MODE=$$mode CLOSURE_CORNER=$$corner CLOSURE_SPEF=$(CLOSURE_SPEF) CLOSURE_OUT=$(CLOSURE_DIR) \
	      $(ROUTER_RUN) flow/closure_paths.tcl > $(CLOSURE_DIR)/$${mode}_$$corner.log 2>&1 \
	      || { tail -20 $(CLOSURE_DIR)/$${mode}_$$corner.log; exit 1; }; \
	    echo "=== $$mode $$corner"; \
	    sed -n '1,/^$$/p' $(CLOSURE_DIR)/$${mode}_$$corner.summary; \
	  done; \
	done
	@for corner in slow typ fast; do \
	  CACHALOTE_GRADE=$(GRADE) CLOSURE_CORNER=$$corner CLOSURE_SPEF=$(CLOSURE_SPEF) CLOSURE_OUT=$(CLOSURE_DIR) \
	    $(ROUTER_RUN) flow/clock_insertion.tcl > $(CLOSURE_DIR)/clocks_$$corner.log 2>&1 \
	    || { tail -20 $(CLOSURE_DIR)/clocks_$$corner.log; exit 1; }; \
	done
	@echo "=== clock insertion from each clock pin"
	@cat $(CLOSURE_DIR)/clocks_slow.txt; tail -n +2 $(CLOSURE_DIR)/clocks_typ.txt; tail -n +2 $(CLOSURE_DIR)/clocks_fast.txt
