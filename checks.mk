# Own checks of what sign-off does not measure, on the layout in FLOW_BUILD

CHECKS ?= build/checks
FLOW_BUILD ?= build/flow
CHECKS_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CELL_MODELS := $(KIT_MODELS)/primitives.v $(KIT_MODELS)/sky130_fd_sc_hd.v
SRAM_MODELS := model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v

# The cell models' flops get one unit of clock-to-output, so zero-delay
# clock buffers never let a chain or a pipeline race through.
CELL_DEFINES := -DFUNCTIONAL '-DUNIT_DELAY=\#1'

# scan shift through every chain
.PHONY: scan-shift test-scan-shift
SCAN_NETLIST ?= $(FLOW_BUILD)/ddmc.v
SCAN_REPORT := $(FLOW_BUILD)/6_scan_stitch.log
SCAN_OUT ?= $(CHECKS)/scan

scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_OUT)
	tclsh scripts/scan_lengths.tcl $(SCAN_REPORT) $(SCAN_NETLIST) $(SCAN_OUT)/lengths.txt
	$(SIM) $(SIM_THREADS) $(SIM_TOP) scan_shift_tb $(SIM_GATES) $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) \
	    $(SCAN_NETLIST) tests/scan_shift_tb.sv $$(cat $(SCAN_OUT)/lengths.txt) > $(SCAN_OUT)/shift.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL) chain|SCAN SHIFT' $(SCAN_OUT)/shift.log; \
	    test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_OUT)/shift.log

# Chain 0 passes on the base layout, so with one of its flops bypassed it
# must fail, and show the input again one cycle early.
test-scan-shift: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(CHECKS)/scan_broken
	tclsh scripts/scan_break.tcl $(SCAN_NETLIST) 0 $(CHECKS)/scan_broken/ddmc.v
	! $(CHECKS_MAKE) scan-shift SCAN_NETLIST=$(CHECKS)/scan_broken/ddmc.v SCAN_OUT=$(CHECKS)/scan_broken
	length=$$(sed -n 's/^+length0=//p' $(CHECKS)/scan_broken/lengths.txt); \
	    grep -q "^FAIL chain  0: .* delayed by $$((length - 1)) cycles" $(CHECKS)/scan_broken/shift.log
	@echo "scan shift caught the bypassed flop of chain 0"

# four-state reset check, on the RTL and on the routed netlist
.PHONY: reset-check reset-check-rtl reset-check-netlist test-reset-check
RESET_RTL ?= rtl/ddmc_pkg.sv $(filter-out rtl/ddmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RESET_NETLIST ?= $(FLOW_BUILD)/ddmc.v
RESET_OUT ?= $(CHECKS)/reset

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	@mkdir -p $(RESET_OUT)
	$(SIM) $(SIM_THREADS) $(SIM_TOP) reset_check_tb $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) \
	    $(RESET_RTL) tests/reset_check_tb.sv > $(RESET_OUT)/rtl.log 2>&1; \
	    status=$$?; grep -E '^unknown|RESET CHECK|^ERROR' $(RESET_OUT)/rtl.log; \
	    test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(RESET_OUT)/rtl.log

reset-check-netlist: $(RESET_NETLIST)
	@mkdir -p $(RESET_OUT)
	$(SIM) $(SIM_THREADS) $(SIM_TOP) reset_check_tb $(SIM_GATES) $(CELL_DEFINES) $(CELL_MODELS) $(SRAM_MODELS) \
	    $(RESET_NETLIST) tests/reset_check_tb.sv > $(RESET_OUT)/netlist.log 2>&1; \
	    status=$$?; grep -E '^unknown|RESET CHECK|^ERROR' $(RESET_OUT)/netlist.log; \
	    test $$status -eq 0 && grep -q '^RESET CHECK PASS' $(RESET_OUT)/netlist.log

test-reset-check:
	rm -rf $(CHECKS)/reset_bad && mkdir -p $(CHECKS)/reset_bad
	cp -r rtl $(CHECKS)/reset_bad/
	patch -d $(CHECKS)/reset_bad -p1 < tests/cases/irq_status_no_reset.patch
	! $(CHECKS_MAKE) reset-check-rtl RESET_OUT=$(CHECKS)/reset_bad \
	    RESET_RTL="$(addprefix $(CHECKS)/reset_bad/,$(RESET_RTL))"
	grep -q '^unknown .* irq x' $(CHECKS)/reset_bad/rtl.log
	@echo "reset check caught the interrupt status register without its reset"

# Utilization of the placed layout, and the starting figure from synthesis
# against the specification's 58%.
.PHONY: utilization test-utilization
START_UTILIZATION := 58.0
UTILIZATION_NETLIST ?= $(FLOW_BUILD)/synth/ddmc.v
UTILIZATION_OUT ?= $(CHECKS)/utilization

utilization: $(FLOW_BUILD)/7_detail_place.def
	@mkdir -p $(UTILIZATION_OUT)
	PLACED=$(FLOW_BUILD)/7_detail_place.def NETLIST=$(UTILIZATION_NETLIST) VIEWS=$(FLOW_BUILD)/views \
	    LIMIT=$(START_UTILIZATION) $(PNR) scripts/utilization.tcl > $(UTILIZATION_OUT)/utilization.log 2>&1; \
	    status=$$?; grep -E '^(utilization|UTILIZATION)' $(UTILIZATION_OUT)/utilization.log; \
	    test $$status -eq 0 && grep -q '^UTILIZATION PASS' $(UTILIZATION_OUT)/utilization.log

# An eighth more synthesized cells must break the starting limit.
test-utilization: $(FLOW_BUILD)/7_detail_place.def
	@mkdir -p $(CHECKS)/utilization_bad
	tclsh scripts/netlist_grow.tcl $(UTILIZATION_NETLIST) 8 $(CHECKS)/utilization_bad/ddmc.v
	! $(CHECKS_MAKE) utilization UTILIZATION_NETLIST=$(CHECKS)/utilization_bad/ddmc.v \
	    UTILIZATION_OUT=$(CHECKS)/utilization_bad
	grep -q '^UTILIZATION FAIL: starting utilization over the limit' $(CHECKS)/utilization_bad/utilization.log
	@echo "utilization caught the grown netlist"

# clock insertion delay and skew, each mode at each corner
.PHONY: clock-report test-clock-report
CLOCK_DEF ?= $(FLOW_BUILD)/ddmc.def
CLOCK_SDC ?= constraints
CLOCK_OUT ?= $(CHECKS)/clock
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
corner_slow := ss_100C_1v60
corner_typical := tt_025C_1v80
corner_fast := ff_n40C_1v95
rules_slow := max
rules_typical := nom
rules_fast := min
CLOCK_CASES := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)-$(corner)))

clock-report: $(addprefix clock-report-,$(CLOCK_CASES))
	@cat $(addprefix $(CLOCK_OUT)/,$(addsuffix .txt,$(CLOCK_CASES))) > $(CLOCK_OUT)/report.txt
	@echo "clock figures of $(words $(CLOCK_CASES)) cases in $(CLOCK_OUT)/report.txt"

clock-report-%: $(CLOCK_DEF)
	@mkdir -p $(CLOCK_OUT)
	DEF=$(CLOCK_DEF) VIEWS=$(FLOW_BUILD)/views MODE=$(word 1,$(subst -, ,$*)) \
	    SDC=$(CLOCK_SDC)/ddmc_$(word 1,$(subst -, ,$*)).sdc CORNER=$(corner_$(word 2,$(subst -, ,$*))) \
	    LIBERTY=$(CELL_LIBS)/sky130_fd_sc_hd__$(corner_$(word 2,$(subst -, ,$*))).lib \
	    RULES=$(RC_RULES).$(rules_$(word 2,$(subst -, ,$*))).calibre SPEF=$(CLOCK_OUT)/$*.spef \
	    $(PNR) scripts/clock_report.tcl > $(CLOCK_OUT)/$*.log 2>&1; \
	    status=$$?; grep -E '^(func|shift) |^FAIL|^CLOCK REPORT' $(CLOCK_OUT)/$*.log | tee $(CLOCK_OUT)/$*.txt; \
	    test $$status -eq 0 && grep -q '^CLOCK REPORT DONE' $(CLOCK_OUT)/$*.log

# The report measures no clock-path slew, so constraints that limit it
# must stop it.
test-clock-report: $(CLOCK_DEF)
	@mkdir -p $(CHECKS)/clock_bad
	cp constraints/ddmc_func.sdc $(CHECKS)/clock_bad/
	echo 'set_max_transition 0.5 -clock_path [all_clocks]' >> $(CHECKS)/clock_bad/ddmc_func.sdc
	! $(CHECKS_MAKE) clock-report-func-slow CLOCK_SDC=$(CHECKS)/clock_bad CLOCK_OUT=$(CHECKS)/clock_bad
	grep -q '^CLOCK REPORT FAIL .*limit clock-path slew' $(CHECKS)/clock_bad/func-slow.log
	@echo "clock report refused the clock-path slew limit that it cannot measure"

# bench figures against the goals, from the bench's own run
.PHONY: figures test-figures
BENCH_OUT := $(CHECKS)/bench
FIGURES_LOGS ?= $(BENCH_OUT)/bench

$(BENCH_OUT)/report.json: $(wildcard rtl/*.sv tb/*.sv model/*.sv) design.json signoff/ddmc.toml signoff/ddmc.limits.toml
	@mkdir -p $(CHECKS)
	signoff run signoff/ddmc.toml -j 4 --only bench --out $(BENCH_OUT) > $(CHECKS)/bench.log 2>&1 || { tail -20 $(CHECKS)/bench.log; rm -f $@; exit 1; }

figures: $(if $(filter $(BENCH_OUT)/bench,$(FIGURES_LOGS)),$(BENCH_OUT)/report.json)
	tclsh scripts/figures.tcl signoff/ddmc.limits.toml $(FIGURES_LOGS)

# A handoff over its limit and a missing figure must each fail.
test-figures: $(BENCH_OUT)/report.json
	rm -rf $(CHECKS)/figures_bad && mkdir -p $(CHECKS)/figures_bad/over $(CHECKS)/figures_bad/missing
	for log in $(BENCH_OUT)/bench/run.*.log; do \
	    sed 's/^FIGURE handoff_cycles .*/FIGURE handoff_cycles 11/' "$$log" > $(CHECKS)/figures_bad/over/$$(basename "$$log"); \
	    grep -v '^FIGURE block_cycles' "$$log" > $(CHECKS)/figures_bad/missing/$$(basename "$$log"); \
	done
	! $(CHECKS_MAKE) figures FIGURES_LOGS=$(CHECKS)/figures_bad/over > $(CHECKS)/figures_bad/over.log 2>&1
	grep -q '^FAIL handoff_cycles .* 11, at most 10' $(CHECKS)/figures_bad/over.log
	! $(CHECKS_MAKE) figures FIGURES_LOGS=$(CHECKS)/figures_bad/missing > $(CHECKS)/figures_bad/missing.log 2>&1
	grep -q '^FAIL block_cycles .* missing' $(CHECKS)/figures_bad/missing.log
	@echo "figures caught the handoff over its limit and the missing block figure"

# spare clusters of the final layout: present, tied, open, clocked and chained
.PHONY: spares test-spares
SPARES_DEF ?= $(FLOW_BUILD)/ddmc.def
SPARES_LIST ?= $(FLOW_BUILD)/spares.txt
SPARES_OUT ?= $(CHECKS)/spares

# $(call spare_check,OUT,REFERENCE,CASE)
spare_check = mkdir -p $(1) && DEF=$(SPARES_DEF) SPARES=$(SPARES_LIST) REFERENCE=$(2) USED=$(SPARES_USED) CASE=$(3) \
    $(OPENROAD) flow/check_spares.tcl > $(1)/spares.log 2>&1; \
    status=$$?; grep -E '^(PASS|FAIL|SPARE)' $(1)/spares.log; \
    test $$status -eq 0 && grep -q '^SPARE CHECK PASS' $(1)/spares.log

spares: $(SPARES_DEF)
	$(call spare_check,$(SPARES_OUT),$(SPARES_REFERENCE),)

# A layout with one spare gone, one moved, one untied, one driving, a
# spare flop off the clock and one on a gated leaf must fail on each. The
# check runs here, not through another make, which would rebuild the
# layout that it reads.
test-spares: $(SPARES_DEF)
	! { $(call spare_check,$(CHECKS)/spares_bad,$(SPARES_DEF),tests/cases/spare_faults.tcl); }
	grep -q '^FAIL spares .*missing spare_2_mux2' $(CHECKS)/spares_bad/spares.log
	grep -q '^FAIL spare_ties .*spare_3_nor2/B' $(CHECKS)/spares_bad/spares.log
	grep -q '^FAIL spare_outs .*spare_4_inv_0/Y' $(CHECKS)/spares_bad/spares.log
	grep -q '^FAIL spare_clock .*spare_5_flop_1' $(CHECKS)/spares_bad/spares.log
	grep -q '^FAIL spare_gating .*spare_7_flop_0 behind u_fine_array.u_array_gate.u_gate' $(CHECKS)/spares_bad/spares.log
	grep -q '^FAIL spare_places .*spare_6_buf' $(CHECKS)/spares_bad/spares.log
	@echo "spare check caught every fault of tests/cases/spare_faults.tcl"

# every check above, one line each
.PHONY: own-checks
OWN_CHECK_TARGETS := scan-shift test-scan-shift reset-check test-reset-check utilization test-utilization \
    clock-report test-clock-report figures test-figures spares test-spares

own-checks:
	@mkdir -p $(CHECKS); passed=0; failed=0; \
	for check in $(OWN_CHECK_TARGETS); do \
	    start=$$(date +%s); \
	    if $(CHECKS_MAKE) $$check > $(CHECKS)/$$check.log 2>&1; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%s %-18s %4d s  %s\n' $$result $$check $$(($$(date +%s) - start)) $(CHECKS)/$$check.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
