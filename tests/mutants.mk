# ------------------------------------------------------------------------------
# mutants.mk                runs and proofs of the surviving mutants
# ------------------------------------------------------------------------------
MUTANT_DIR := $(BUILD)/mutants

# $(call mutant_copy,SOURCE,SED SCRIPT,COPY): the copy must differ from SOURCE
define mutant_copy
@mkdir -p $(dir $(3))
sed $(2) $(1) > $(3)
@! cmp -s $(1) $(3) || { echo "$@: the sed left $(1) unchanged"; exit 1; }
endef

# $(call mutant_list,LIST,RTL FILES): the bench's sources for Verilator
define mutant_list
printf '%s\n' -DFUNCTIONAL $(addprefix -I,$(RTL_INC) $(BENCH_INC)) $(MACRO_MODELS) \
    $(KIT_CELL_MODELS)/sg13g2_udp.v $(KIT_CELL_MODELS)/sg13g2_stdcell.v $(2) $(BENCH_FILES) > $(1)
endef

# ------------------------------------------------------------------------------
# Negative saturation of the 1.024 s stack
# ------------------------------------------------------------------------------
# Sign-off's mutant holds b_stack_sum[27] at 0 inside the negation alone, so
# the floor saturates to -1. The run of bench-floor must fail on it as it
# fails on its own fault. It took 117 minutes beside other jobs.
FLOOR_MUTANT_DIR := $(MUTANT_DIR)/floor

.PHONY: bench-floor-mutant
bench-floor-mutant: $(MACRO_SET)
	rm -rf $(FLOOR_MUTANT_DIR)
	$(call mutant_copy,rtl/test_pipe.sv,'356s/{26{!b_stack_sum\[27\]}}/{26{!1'"'"'b0}}/',$(FLOOR_MUTANT_DIR)/test_pipe.sv)
	@[[ $$(grep -c '{26{!1'"'"'b0}}' $(FLOOR_MUTANT_DIR)/test_pipe.sv) == 1 ]]
	$(call mutant_list,$(FLOOR_MUTANT_DIR)/files.f,$(patsubst rtl/test_pipe.sv,$(FLOOR_MUTANT_DIR)/test_pipe.sv,$(RTL_FILES)))
	$(call floor_build,$(FLOOR_MUTANT_DIR)/files.f,$(FLOOR_MUTANT_DIR))
	$(FLOOR_MUTANT_DIR)/$(BENCH_TOP) $(FLOOR_ARGS) > $(FLOOR_MUTANT_DIR)/floor.log 2>&1 || true
	@grep -E '^(ERROR|BENCH)' $(FLOOR_MUTANT_DIR)/floor.log | head -n 4 || true
	@grep -Eq '^ERROR .* frame [0-9]+ status: expected 0x[0-9a-f]*[0-9a-f]{2}' $(FLOOR_MUTANT_DIR)/floor.log
	@grep -q '^BENCH FAIL' $(FLOOR_MUTANT_DIR)/floor.log
	@echo "bench-floor-mutant: the run of the stack floor fails on sign-off's mutant of test_pipe.sv line 356"

# The same mutant at the signed grade, over the windows of bench-floor-130
FLOOR_MUTANT_130_DIR := $(MUTANT_DIR)/floor-130

.PHONY: bench-floor-mutant-130
bench-floor-mutant-130: $(MACRO_SET)
	rm -rf $(FLOOR_MUTANT_130_DIR)
	$(call mutant_copy,rtl/test_pipe.sv,'356s/{26{!b_stack_sum\[27\]}}/{26{!1'"'"'b0}}/',$(FLOOR_MUTANT_130_DIR)/test_pipe.sv)
	@[[ $$(grep -c '{26{!1'"'"'b0}}' $(FLOOR_MUTANT_130_DIR)/test_pipe.sv) == 1 ]]
	$(call mutant_list,$(FLOOR_MUTANT_130_DIR)/files.f,$(patsubst rtl/test_pipe.sv,$(FLOOR_MUTANT_130_DIR)/test_pipe.sv,$(RTL_FILES)))
	$(call floor_build,$(FLOOR_MUTANT_130_DIR)/files.f,$(FLOOR_MUTANT_130_DIR))
	@start=$$SECONDS; \
	$(FLOOR_MUTANT_130_DIR)/$(BENCH_TOP) $(FLOOR_130_ARGS) > $(FLOOR_MUTANT_130_DIR)/floor.log 2>&1 || true; \
	grep -E '^(ERROR|BENCH)' $(FLOOR_MUTANT_130_DIR)/floor.log | head -n 4 || true; \
	echo "bench-floor-mutant-130: run of $$((SECONDS - start)) s"
	@grep -Eq '^ERROR .* frame [0-9]+ status: expected 0x[0-9a-f]*[0-9a-f]{2}' $(FLOOR_MUTANT_130_DIR)/floor.log
	@grep -q '^BENCH FAIL' $(FLOOR_MUTANT_130_DIR)/floor.log
	@echo "bench-floor-mutant-130: the run of the stack floor fails on sign-off's mutant of test_pipe.sv line 356 at $(MAIN_PERIOD_NS) ns"

# ------------------------------------------------------------------------------
# DROPPED past 2^20
# ------------------------------------------------------------------------------
# Sign-off's mutant of the DROPPED decode reaches only read data bits 23:20:
# a FRAME read returns DROPPED's bits there, and a DROPPED read returns 0.
# The copy below gives both reads exactly that. The run drives DROPPED past
# 2^20 (31 ms of core time at 7.692 ns) and is built by Verilator, as
# bench-floor. Its two periods run side by side.
DROPPED_DIR     := $(MUTANT_DIR)/dropped
DROPPED_ARGS    := +test=dropped +seed=1
DROPPED_PERIODS  = $(MAIN_PERIOD_NS) $(BASE_PERIOD)
DROPPED_SED     := -e '162s/read_value\[23:0\]  = frame_number;/read_value[23:0]  = {dropped_total[23:20], frame_number[19:0]};/' \
                   -e "163s/read_value        = dropped_total;/read_value        = {dropped_total[31:24], 4'd0, dropped_total[19:0]};/"

.PHONY: bench-dropped bench-dropped-fault
bench-dropped: $(MACRO_SET)
	@[[ $(words $(DROPPED_PERIODS)) == 2 ]] || { echo "bench-dropped: two periods expected, got '$(DROPPED_PERIODS)'"; exit 1; }
	rm -rf $(DROPPED_DIR)/rtl
	mkdir -p $(DROPPED_DIR)/rtl
	$(call mutant_list,$(DROPPED_DIR)/rtl/files.f,$(RTL_FILES))
	$(call floor_build,$(DROPPED_DIR)/rtl/files.f,$(DROPPED_DIR)/rtl)
	@for period in $(DROPPED_PERIODS); do \
	    $(DROPPED_DIR)/rtl/$(BENCH_TOP) $(DROPPED_ARGS) +period_ns=$$period \
	        > $(DROPPED_DIR)/rtl/dropped_$$period.log 2>&1 & \
	done; \
	wait
	@failed=0; \
	for period in $(DROPPED_PERIODS); do \
	    log=$(DROPPED_DIR)/rtl/dropped_$$period.log; \
	    grep -E '^(NOTE .*DROPPED|ERROR|BENCH)' $$log || true; \
	    if grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "bench-dropped: passed at $$period ns"; \
	    else \
	        echo "bench-dropped: FAILED at $$period ns ($$log)"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	(( failed == 0 ))

bench-dropped-fault: $(MACRO_SET)
	rm -rf $(DROPPED_DIR)/fault
	$(call mutant_copy,rtl/regfile.sv,$(DROPPED_SED),$(DROPPED_DIR)/fault/regfile.sv)
	@[[ $$(grep -c 'dropped_total\[23:20\], frame_number\[19:0\]\|4'"'"'d0, dropped_total\[19:0\]' \
	    $(DROPPED_DIR)/fault/regfile.sv) == 2 ]] || { echo "$@: the copy lacks one of its two changes"; exit 1; }
	$(call mutant_list,$(DROPPED_DIR)/fault/files.f,$(patsubst rtl/regfile.sv,$(DROPPED_DIR)/fault/regfile.sv,$(RTL_FILES)))
	$(call floor_build,$(DROPPED_DIR)/fault/files.f,$(DROPPED_DIR)/fault)
	$(DROPPED_DIR)/fault/$(BENCH_TOP) $(DROPPED_ARGS) +period_ns=$(MAIN_PERIOD_NS) \
	    > $(DROPPED_DIR)/fault/dropped.log 2>&1 || true
	@grep -E '^(NOTE .*DROPPED|ERROR|BENCH)' $(DROPPED_DIR)/fault/dropped.log | head -n 6 || true
	@grep -Eq '^ERROR .* DROPPED idle: expected [0-9]+\.\.[0-9]+, seen [0-9]+' $(DROPPED_DIR)/fault/dropped.log
	@grep -Eq '^ERROR .* read FRAME idle 0x008: expected' $(DROPPED_DIR)/fault/dropped.log
	@grep -q '^BENCH FAIL' $(DROPPED_DIR)/fault/dropped.log
	@echo "bench-dropped-fault: the run fails on the DROPPED and FRAME reads of sign-off's mutant of regfile.sv line 163"

# ------------------------------------------------------------------------------
# hrdata without its reset
# ------------------------------------------------------------------------------
# Sign-off's mutant leaves hrdata's flops with no reset. The copy takes the
# reset out of their block alone, and the four-state check must then find
# hrdata unknown after the resets, while every other output stays known.
XCHECK_HRDATA_DIR := $(MUTANT_DIR)/hrdata
XCHECK_HRDATA_SED := -e '/always_ff @(posedge read_clk or negedge ahb_rst_n)/,/^  end$$/{s/ or negedge ahb_rst_n//;s/if (!ahb_rst_n)/if (1'"'"'b0)/}'

.PHONY: xcheck-hrdata-fault
xcheck-hrdata-fault: $(MACRO_SET)
	rm -rf $(XCHECK_HRDATA_DIR)
	$(call mutant_copy,rtl/ahb_slave.sv,$(XCHECK_HRDATA_SED),$(XCHECK_HRDATA_DIR)/ahb_slave.sv)
	@[[ $$(grep -c "always_ff @(posedge read_clk) begin\|if (1'b0) begin" $(XCHECK_HRDATA_DIR)/ahb_slave.sv) == 2 ]] \
	    || { echo "$@: the copy lacks one of its two changes"; exit 1; }
	@if XCHECK_SIMULATOR="$(SIMULATOR)" $(XCHECK_RUN) out=$(XCHECK_HRDATA_DIR)/run runs=together \
	    $(XCHECK_MODELS) $(patsubst rtl/ahb_slave.sv,$(XCHECK_HRDATA_DIR)/ahb_slave.sv,$(RTL_FILES)) \
	    > $(XCHECK_HRDATA_DIR)/run.txt 2>&1; then \
	  cat $(XCHECK_HRDATA_DIR)/run.txt; echo "$@: the four-state check passed hrdata without its reset"; exit 1; \
	fi
	@grep -E '^together: XCHECK (hrdata|FAIL)' $(XCHECK_HRDATA_DIR)/run.txt || true
	@grep -Eq '^together: XCHECK hrdata +ahb_clk +data .* unknown [1-9]' $(XCHECK_HRDATA_DIR)/run.txt
	@[[ $$(grep -Ec '^together: XCHECK [a-z_0-9]+ .* unknown [1-9]' $(XCHECK_HRDATA_DIR)/run.txt) == 1 ]] \
	    || { echo "$@: other outputs than hrdata were unknown"; exit 1; }
	@echo "xcheck-hrdata-fault: the four-state check finds hrdata unknown without its reset"

# ------------------------------------------------------------------------------
# Proofs from reset
# ------------------------------------------------------------------------------
# Each survivor below is proved equal to the release RTL by the equivalence
# checker, in mode reset, at the level of its module: rst_n low for two
# ticks of clk, as the core reset synchronizer gives it at least, and scan_en
# held at 0. The module's inputs are otherwise free, so each proof also
# covers every state that the rest of the block can give them.
# $(call mutant_proof,NAME,MODULE FILES,COPIED FILE,SED SCRIPT,TOP,CHECK)
define mutant_proof
rm -rf $(MUTANT_DIR)/$(1)
$(call mutant_copy,$(3),$(4),$(MUTANT_DIR)/$(1)/$(notdir $(3)))
@$(6) $(MUTANT_DIR)/$(1)/$(notdir $(3)) || { echo "$@: the copy lacks its change"; exit 1; }
@printf '%s\n' $(2) > $(MUTANT_DIR)/$(1)/golden.f
@printf '%s\n' $(patsubst $(3),$(MUTANT_DIR)/$(1)/$(notdir $(3)),$(2)) > $(MUTANT_DIR)/$(1)/candidate.f
endef

MUTANT_EQUIV = $(EQUIVALENCE_RTL) golden=$(MUTANT_DIR)/$(1)/golden.f candidate=$(MUTANT_DIR)/$(1)/candidate.f \
               out=$(MUTANT_DIR)/$(1)/run top=$(2) macros=$(MACRO_DIR) budget=$(MUTANT_BUDGET) clocks=clk \
               resets=rst_n=0 cycles=2 hold=scan_en=0
MUTANT_BUDGET := 900

# Sign-off's mutant sets bit 12 of the default arm of replay_odd's bank_word,
# which only the idle timescale 3 selects. The fault sets the same bit in the
# arm of timescale 2, which the replay reaches.
PEAK_FILES      := rtl/cachalote_pkg.sv rtl/clk_gate.sv rtl/peak_find.sv
PEAK_MUTANT_SED := "1202s/bank_word(sky_rdata, {replay_timescale, 1'b1});/(replay_timescale == 2'd3) ? 48'h0000_0000_1000 : bank_word(sky_rdata, {replay_timescale, 1'b1});/"
PEAK_FAULT_SED  := "1202s/bank_word(sky_rdata, {replay_timescale, 1'b1});/bank_word(sky_rdata, {replay_timescale, 1'b1}) ^ ((replay_timescale == 2'd2) ? 48'h0000_0000_1000 : 48'h0);/"
PEAK_MUTANT_CHECK := grep -qF "(replay_timescale == 2'd3) ? 48'h0000_0000_1000 : bank_word"
PEAK_FAULT_CHECK  := grep -qF "((replay_timescale == 2'd2) ? 48'h0000_0000_1000 : 48'h0)"

.PHONY: equiv-mutant-peak equiv-mutant-peak-fault
equiv-mutant-peak: $(MACRO_SET)
	$(call mutant_proof,peak,$(PEAK_FILES),rtl/peak_find.sv,$(PEAK_MUTANT_SED),peak_find,$(PEAK_MUTANT_CHECK))
	$(call MUTANT_EQUIV,peak,peak_find)

equiv-mutant-peak-fault: $(MACRO_SET)
	$(call mutant_proof,peak-fault,$(PEAK_FILES),rtl/peak_find.sv,$(PEAK_FAULT_SED),peak_find,$(PEAK_FAULT_CHECK))
	@status=0; $(call MUTANT_EQUIV,peak-fault,peak_find) > $(MUTANT_DIR)/peak-fault/run.txt 2>&1 || status=$$?; \
	tail -n 2 $(MUTANT_DIR)/peak-fault/run.txt; \
	(( status == 1 )) || { echo "$@: the proof gave exit $$status, not a difference"; exit 1; }
	@echo "equiv-mutant-peak-fault: the proof finds the reachable bit, as it must"

# Sign-off's mutant takes the reset off compare_read_q of one bank. The copy
# of sram_if gives the flop a block of its own with no reset, and the fault
# does the same to check_read_q, which loads a free input in reset.
SRAM_IF_FILES      := rtl/cachalote_pkg.sv rtl/clk_gate.sv rtl/sram_512x64.sv rtl/sram_if.sv
COMPARE_MUTANT_SED := -e "/^      compare_read_q  <= 1'b0;$$/d" -e '/^      compare_read_q  <= check_read_q;$$/d' \
                      -e '/^  assign expected = /i\  always_ff @(posedge test_clk)\n    compare_read_q <= check_read_q;\n'
COMPARE_FAULT_SED  := -e "/^      check_read_q    <= 1'b0;$$/d" -e '/^      check_read_q    <= test.select & ~test.we;$$/d' \
                      -e '/^  assign expected = /i\  always_ff @(posedge test_clk)\n    check_read_q <= test.select \& ~test.we;\n'

.PHONY: equiv-mutant-compare equiv-mutant-compare-fault
equiv-mutant-compare: $(MACRO_SET)
	$(call mutant_proof,compare,$(SRAM_IF_FILES),rtl/sram_if.sv,$(COMPARE_MUTANT_SED),sram_if,[[ $$(grep -c 'compare_read_q  <=' $(MUTANT_DIR)/compare/sram_if.sv) == 0 ]] && grep -q '^    compare_read_q <= check_read_q;$$')
	$(call MUTANT_EQUIV,compare,sram_if)

equiv-mutant-compare-fault: $(MACRO_SET)
	$(call mutant_proof,compare-fault,$(SRAM_IF_FILES),rtl/sram_if.sv,$(COMPARE_FAULT_SED),sram_if,[[ $$(grep -c 'check_read_q    <=' $(MUTANT_DIR)/compare-fault/sram_if.sv) == 0 ]] && grep -q '^    check_read_q <= test.select & ~test.we;$$')
	@status=0; $(call MUTANT_EQUIV,compare-fault,sram_if) > $(MUTANT_DIR)/compare-fault/run.txt 2>&1 || status=$$?; \
	tail -n 2 $(MUTANT_DIR)/compare-fault/run.txt; \
	(( status == 1 )) || { echo "$@: the proof gave exit $$status, not a difference"; exit 1; }
	@echo "equiv-mutant-compare-fault: the proof finds check_read_q free after reset, as it must"

# ------------------------------------------------------------------------------
# odd_column without its reset
# ------------------------------------------------------------------------------
# Sign-off's mutant takes the reset off odd_column, the column counter of the
# find's odd slots. A job start clears it, and before the first job slot_odd
# stays 0 and no find read is issued, so its value after reset is never seen.
# The copy gives the counter a block of its own with no reset, and the
# four-state runs, through reset and one frame with its jobs, must keep every
# output known. The fault also leaves out the clear at a job start, so the
# first job counts from an unknown column, never ends, and the frame's record
# never comes: the check must fail. The proof from reset of the copy
# (equiv-mutant-odd, 900 s) ends with no answer.
ODD_BLOCK       := '/^  \/\/ Find: read data$$/i\  always_ff @(posedge job_clk)\n    if (rst_n \&\& !frame_reset) begin\n      if (job_start)\n        odd_column <= '"'"'0;\n      else if (slot_advance \&\& find_grant \&\& slot_odd \&\& odd_row == 3'"'"'d4)\n        odd_column <= odd_column + 4'"'"'d1;\n    end\n'
ODD_FAULT_BLOCK := '/^  \/\/ Find: read data$$/i\  always_ff @(posedge job_clk)\n    if (rst_n \&\& !frame_reset) begin\n      if (slot_advance \&\& find_grant \&\& slot_odd \&\& odd_row == 3'"'"'d4)\n        odd_column <= odd_column + 4'"'"'d1;\n    end\n'
ODD_SED         := -e "/^      odd_column    <= '0;$$/d" -e "/^        odd_column    <= '0;$$/d" \
                   -e "/^            odd_column <= odd_column + 4'd1;$$/d"
ODD_CHECK        = [[ $$(grep -c 'odd_column *<=' $(MUTANT_DIR)/$(1)/peak_find.sv) == $(2) ]] && grep -q '^  always_ff @(posedge job_clk)$$'

ODD_DIR := $(MUTANT_DIR)/odd

# The proof from reset of the copy; it ends with no answer (exit 2), so it
# stands outside make signoff and CI
.PHONY: equiv-mutant-odd
equiv-mutant-odd: $(MACRO_SET)
	$(call mutant_proof,odd/proof,$(PEAK_FILES),rtl/peak_find.sv,$(ODD_SED) -e $(ODD_BLOCK),peak_find,$(call ODD_CHECK,odd/proof,2))
	$(call MUTANT_EQUIV,odd/proof,peak_find)

.PHONY: xcheck-odd xcheck-odd-fault
xcheck-odd: $(MACRO_SET)
	rm -rf $(ODD_DIR)/copy
	$(call mutant_copy,rtl/peak_find.sv,$(ODD_SED) -e $(ODD_BLOCK),$(ODD_DIR)/copy/peak_find.sv)
	@$(call ODD_CHECK,odd/copy,2) $(ODD_DIR)/copy/peak_find.sv || { echo "$@: the copy lacks its change"; exit 1; }
	XCHECK_SIMULATOR="$(SIMULATOR)" $(XCHECK_RUN) out=$(ODD_DIR)/copy/run runs="together frame" \
	    $(XCHECK_MODELS) $(patsubst rtl/peak_find.sv,$(ODD_DIR)/copy/peak_find.sv,$(RTL_FILES))
	@echo "xcheck-odd: every output stays known through reset and a frame with odd_column unknown at power-up"

xcheck-odd-fault: $(MACRO_SET)
	rm -rf $(ODD_DIR)/fault
	$(call mutant_copy,rtl/peak_find.sv,$(ODD_SED) -e $(ODD_FAULT_BLOCK),$(ODD_DIR)/fault/peak_find.sv)
	@$(call ODD_CHECK,odd/fault,1) $(ODD_DIR)/fault/peak_find.sv || { echo "$@: the copy lacks its change"; exit 1; }
	@if XCHECK_SIMULATOR="$(SIMULATOR)" $(XCHECK_RUN) out=$(ODD_DIR)/fault/run runs=frame \
	    $(XCHECK_MODELS) $(patsubst rtl/peak_find.sv,$(ODD_DIR)/fault/peak_find.sv,$(RTL_FILES)) \
	    > $(ODD_DIR)/fault/run.txt 2>&1; then \
	  cat $(ODD_DIR)/fault/run.txt; echo "$@: the four-state check passed the counter without its clear"; exit 1; \
	fi
	@grep -E '^frame: XCHECK (FAIL|ERROR)' $(ODD_DIR)/fault/run.txt | head -n 4 || true
	@grep -q '^frame: XCHECK ERROR .* no frame record within' $(ODD_DIR)/fault/run.txt
	@grep -q '^frame: XCHECK FAIL' $(ODD_DIR)/fault/run.txt
	@echo "xcheck-odd-fault: the four-state check fails when the first job counts from an unknown column, as it must"
