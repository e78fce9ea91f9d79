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
