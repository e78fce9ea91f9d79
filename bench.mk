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

# one run: $(call bench_run,NAME,PLUSARGS); passes on exit 0 with BENCH PASS last
define bench_run
	@mkdir -p $(BENCH_EXTRA_OUT)
	@start=$$(date +%s.%N); \
	$(SIM) $(SIM_THREADS) $(SIM_TOP) ddmc_tb -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS) $(BENCH_SRAMS) \
	    $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_TB) $(2) $(BENCH_PERIOD) > $(BENCH_EXTRA_OUT)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	grep -E '^(BENCH|FIGURE|period .* fine maximum|PEAK_SUM|coarse map flag)' $(BENCH_EXTRA_OUT)/$(1).log; \
	printf '%s: exit %s, %.1f s\n' $(1) $$status $$seconds; \
	test $$status -eq 0 && test "$$(grep -v '$(SIM_WARNING)' $(BENCH_EXTRA_OUT)/$(1).log | tail -1)" = "BENCH PASS"
endef

# R10: 16 blocks of a strong reflection; R8: window sweep at 0.02 chip
.PHONY: bench-extra bench-strong bench-sweep test-bench-extra
bench-extra: bench-strong bench-sweep

bench-strong:
	$(call bench_run,strong,+test=strong +seed=10)

bench-sweep:
	$(call bench_run,sweep,+test=sweep +seed=11)

# Each run with +bad_input must fail: the coarse shift is one that keeps
# the strong reflection from clipping, and the swept reflection lies 0.4 chip
# from where the checks expect it.
test-bench-extra:
	! $(MAKE) --no-print-directory -f bench.mk bench-strong BENCH_EXTRA_OUT=$(BENCH_EXTRA_OUT)/bad BENCH_PERIOD="+period_ns=9.4339 +bad_input"
	grep -q 'coarse map flag 0 with 0 clipped bins' $(BENCH_EXTRA_OUT)/bad/strong.log
	! $(MAKE) --no-print-directory -f bench.mk bench-sweep BENCH_EXTRA_OUT=$(BENCH_EXTRA_OUT)/bad BENCH_PERIOD="+period_ns=9.4339 +bad_input"
	grep -q 'fine peak at' $(BENCH_EXTRA_OUT)/bad/sweep.log
	@echo "both extra runs failed on their bad input"
