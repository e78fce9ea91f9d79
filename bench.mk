# Bench runs that do not fit the sign-off bench budget

ifndef SIM
include tools/tools.mk
endif

BENCH_EXTRA_OUT ?= build/bench-extra
BENCH_RTL ?= rtl/ddmc_pkg.sv $(filter-out rtl/ddmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODEL ?= model/ddmc_model.sv
BENCH_TB ?= tb/ddmc_tb_pkg.sv tb/ddmc_frontend.sv tb/ddmc_tb.sv
BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_CELLS := $(BENCH_KIT)/primitives.v $(BENCH_KIT)/sky130_fd_sc_hd.v
BENCH_SRAMS := model/sram/sky130_sram_1kbyte_1rw1r_32x256_8.v model/sram/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_PERIOD := +period_ns=9.4339

# one run: $(call bench_run,NAME,PLUSARGS[,TOP,FILES]); passes on exit 0 with
# BENCH PASS last; TOP and FILES default to the main bench
define bench_run
	@mkdir -p $(BENCH_EXTRA_OUT)
	@start=$$(date +%s.%N); \
	$(SIM) $(SIM_THREADS) $(SIM_TOP) $(or $(3),ddmc_tb) -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS) $(BENCH_SRAMS) \
	    $(BENCH_RTL) $(BENCH_MODEL) $(or $(4),$(BENCH_TB)) $(2) $(BENCH_PERIOD) > $(BENCH_EXTRA_OUT)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	grep -E '^(BENCH|FIGURE|period .* fine maximum|PEAK_SUM|coarse map flag|maps with reset settings)' $(BENCH_EXTRA_OUT)/$(1).log; \
	printf '%s: exit %s, %.1f s\n' $(1) $$status $$seconds; \
	test $$status -eq 0 && test "$$(grep -v '$(SIM_WARNING)' $(BENCH_EXTRA_OUT)/$(1).log | tail -1)" = "BENCH PASS"
endef

# R10: 16 blocks of a strong reflection; R8: window sweep at 0.02 chip
.PHONY: bench-extra bench-strong bench-sweep test-bench-extra
bench-extra: bench-strong bench-sweep bench-corner

bench-strong:
	$(call bench_run,strong,+test=strong +seed=10)

bench-sweep:
	$(call bench_run,sweep,+test=sweep +seed=11)

# register reset values after each kind of reset, and a window centre in
# the code period's last chip
CORNER_TB ?= tb/ddmc_tb_pkg.sv tb/ddmc_frontend.sv tests/ddmc_corner_tb.sv

.PHONY: bench-corner bench-register-resets bench-code-wrap
bench-corner: bench-register-resets bench-code-wrap

bench-register-resets:
	$(call bench_run,register_resets,+test=register_resets +seed=21,ddmc_corner_tb,$(CORNER_TB))

bench-code-wrap:
	$(call bench_run,code_wrap,+test=code_wrap +seed=22,ddmc_corner_tb,$(CORNER_TB))

# Each run with +bad_input must fail: the coarse shift is one that keeps
# the strong reflection from clipping, and the swept and the code-wrap
# reflections lie 0.4 chip from where the checks expect them.
test-bench-extra:
	! $(MAKE) --no-print-directory -f bench.mk bench-strong BENCH_EXTRA_OUT=$(BENCH_EXTRA_OUT)/bad BENCH_PERIOD="+period_ns=9.4339 +bad_input"
	grep -q 'coarse map flag 0 with 0 clipped bins' $(BENCH_EXTRA_OUT)/bad/strong.log
	! $(MAKE) --no-print-directory -f bench.mk bench-sweep BENCH_EXTRA_OUT=$(BENCH_EXTRA_OUT)/bad BENCH_PERIOD="+period_ns=9.4339 +bad_input"
	grep -q 'fine peak at' $(BENCH_EXTRA_OUT)/bad/sweep.log
	! $(MAKE) --no-print-directory -f bench.mk bench-code-wrap BENCH_EXTRA_OUT=$(BENCH_EXTRA_OUT)/bad BENCH_PERIOD="+period_ns=9.4339 +bad_input"
	grep -q 'BENCH ERROR.* fine maximum at' $(BENCH_EXTRA_OUT)/bad/code_wrap.log
	@echo "the extra runs failed on their bad input"

# Each one-line fault of tests/cases, planted in a copy of the RTL, must
# fail the corner run that covers it, with that run's own message.
FAULT_OUT := $(BENCH_EXTRA_OUT)/faults
fault_rtl = $(FAULT_OUT)/$(1)/rtl/ddmc_pkg.sv \
    $(filter-out %/ddmc_pkg.sv,$(addprefix $(FAULT_OUT)/$(1)/,$(sort $(wildcard rtl/*.sv))))
define fault_run
	rm -rf $(FAULT_OUT)/$(1)
	mkdir -p $(FAULT_OUT)/$(1)
	cp -r rtl $(FAULT_OUT)/$(1)/
	patch -s -d $(FAULT_OUT)/$(1) -p1 < tests/cases/$(1).patch
	! $(MAKE) --no-print-directory -f bench.mk $(2) BENCH_EXTRA_OUT=$(FAULT_OUT)/$(1) BENCH_RTL="$(call fault_rtl,$(1))"
endef

.PHONY: test-bench-faults
test-bench-faults:
	$(call fault_run,scale_fine_no_reset,bench-register-resets)
	grep -q 'after a core reset: SCALE reads' $(FAULT_OUT)/scale_fine_no_reset/register_resets.log
	$(call fault_run,fine_wrap_reversed,bench-code-wrap)
	grep -q 'period 0 fine maximum at' $(FAULT_OUT)/fine_wrap_reversed/code_wrap.log
	@echo "each corner run failed on its fault"

# Revision C's edge run, on the patched copy that make revc-sources writes
REVC_BUILD ?= build/revc/src
REVB_BUILD ?= build/revb/src
patched_rtl = $(1)/rtl/ddmc_pkg.sv $(filter-out %/ddmc_pkg.sv,$(sort $(wildcard $(1)/rtl/*.sv)))
REVC_RTL = $(call patched_rtl,$(REVC_BUILD))
REVC_BENCH = BENCH_RTL="$(REVC_RTL)" BENCH_MODEL=$(REVC_BUILD)/model/ddmc_model.sv \
    BENCH_TB="$(addprefix $(REVC_BUILD)/tb/,ddmc_tb_pkg.sv ddmc_frontend.sv ddmc_tb.sv)"
REVC_BAD_OUT := $(BENCH_EXTRA_OUT)/revc-bad
REVC_BAD_RUN = $(MAKE) --no-print-directory -f bench.mk bench-edge-run BENCH_EXTRA_OUT=$(REVC_BAD_OUT)/$(1) \
    BENCH_PERIOD="+period_ns=9.4339 $(2)"

.PHONY: bench-edge bench-edge-run test-bench-revc
bench-edge:
	@$(MAKE) --no-print-directory -f bench.mk bench-edge-run $(REVC_BENCH)

bench-edge-run:
	$(call bench_run,edge,+test=edge +seed=13)

# The edge run must fail on each of its bad inputs with that input's own
# message, and on revision B's design and model, which agree with each
# other but have no EDGE bit and read revision 0x0B.
test-bench-revc:
	! $(call REVC_BAD_RUN,1,+bad_input=1) $(REVC_BENCH)
	grep -q 'block 2: PEAK is .*, expected pair 22/' $(REVC_BAD_OUT)/1/edge.log
	! $(call REVC_BAD_RUN,2,+bad_input=2) $(REVC_BENCH)
	grep -q 'block 1: irq not 0 up to W + 5 and 0 from W + 6' $(REVC_BAD_OUT)/2/edge.log
	! $(call REVC_BAD_RUN,3,+bad_input=3) $(REVC_BENCH)
	grep -q 'block 2: irq not 0 up to W + 5 and 1 from W + 6' $(REVC_BAD_OUT)/3/edge.log
	grep -q 'clearing write not in the cycle of the EDGE event' $(REVC_BAD_OUT)/3/edge.log
	! $(call REVC_BAD_RUN,4,+bad_input=4) $(REVC_BENCH)
	grep -q 'block 1: IRQ_STATUS.EDGE is 1 in W + 4' $(REVC_BAD_OUT)/4/edge.log
	! $(call REVC_BAD_RUN,5,+bad_input=5) $(REVC_BENCH)
	grep -q 'block 1: IRQ_STATUS.EDGE after a clearing write reads' $(REVC_BAD_OUT)/5/edge.log
	grep -q 'block 1: irq high after EDGE is cleared' $(REVC_BAD_OUT)/5/edge.log
	! $(call REVC_BAD_RUN,revb,) $(REVC_BENCH) BENCH_RTL="$(call patched_rtl,$(REVB_BUILD))" \
	    BENCH_MODEL=$(REVB_BUILD)/model/ddmc_model.sv
	grep -q 'ID reads dd3c0b' $(REVC_BAD_OUT)/revb/edge.log
	grep -q 'IRQ_ENABLE field width reads 0000001f' $(REVC_BAD_OUT)/revb/edge.log
	grep -q 'block 1: IRQ_STATUS.EDGE is 0, expected 1 for pair 0' $(REVC_BAD_OUT)/revb/edge.log
	grep -q 'irq does not follow IRQ_ENABLE.EDGE' $(REVC_BAD_OUT)/revb/edge.log
	@echo "the edge run failed on each bad input and on revision B"
