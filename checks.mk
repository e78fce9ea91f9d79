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
