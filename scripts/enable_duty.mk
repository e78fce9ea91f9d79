# Enable duty of the clock gates over the bench's workload run:
# make -f scripts/enable_duty.mk enable-duty [DUTY_OUT=folder]

include tools/tools.mk
include bench.mk

DUTY_OUT ?= build/enable-duty
DUTY_GATES ?= scripts/enable_duty.tsv

.PHONY: enable-duty test-enable-duty
enable-duty:
	@mkdir -p $(DUTY_OUT)
	$(SIM) $(SIM_THREADS) $(SIM_TOP) ddmc_tb -DFUNCTIONAL -DUNIT_DELAY= $(BENCH_CELLS) $(BENCH_SRAMS) \
	    $(BENCH_RTL) $(BENCH_MODEL) $(BENCH_TB) scripts/enable_duty.sv +test=workload +seed=1 $(BENCH_PERIOD) \
	    > $(DUTY_OUT)/workload.log 2>&1
	grep -q '^BENCH PASS' $(DUTY_OUT)/workload.log
	tclsh scripts/enable_duty.tcl $(DUTY_OUT)/workload.log $(DUTY_GATES) | tee $(DUTY_OUT)/enable_duty.txt
	@tail -1 $(DUTY_OUT)/enable_duty.txt | grep -q '^ENABLE DUTY PASS'

# A list with a gate that the design lacks must fail, and so must the
# array gate, which is open in about half of the cycles and has no bank
# of its own to judge.
test-enable-duty: enable-duty
	{ cat $(DUTY_GATES); printf 'u_sequencer.u_missing_gate\tsequencer\tnone\t8\tnone\n'; } > $(DUTY_OUT)/bad_gates.tsv
	! tclsh scripts/enable_duty.tcl $(DUTY_OUT)/workload.log $(DUTY_OUT)/bad_gates.tsv > $(DUTY_OUT)/bad.txt
	grep -q '^FAIL u_sequencer.u_missing_gate not found' $(DUTY_OUT)/bad.txt
	{ cat $(DUTY_GATES); printf 'u_coarse_array.u_array_gate\tcoarse array\twhole array\t0\tbusy\n'; } > $(DUTY_OUT)/open_gates.tsv
	! tclsh scripts/enable_duty.tcl $(DUTY_OUT)/workload.log $(DUTY_OUT)/open_gates.tsv > $(DUTY_OUT)/open.txt
	grep -q '^FAIL u_coarse_array.u_array_gate is open in' $(DUTY_OUT)/open.txt
	@echo "the duty table failed on a missing gate and on a gate open in over half of the cycles"
