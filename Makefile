# FIREBRAT-DDMC build: synthesis, layout stages, checks
#
# Each layout stage is redone when the content of its inputs changes: a
# stage's .sum file holds the hashes of its script, its settings and the
# database before it, and is rewritten only when they differ.

include tools/tools.mk

FLOW_BUILD ?= build/flow
export FLOW_BUILD
export NETLIST := $(FLOW_BUILD)/synth/ddmc.v

RTL := rtl/ddmc_pkg.sv $(filter-out rtl/ddmc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/ddmc_func.sdc constraints/ddmc_shift.sdc
VIEWS := $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: all synth floorplan grid taps scan place picture check-floorplan test-check-floorplan early FORCE
all: place

$(FLOW_BUILD):
	mkdir -p $@

# SRAM views
$(VIEWS): flow/sram_views.tcl | $(FLOW_BUILD)
	tclsh flow/sram_views.tcl $(FLOW_BUILD)/views

# synthesis
$(FLOW_BUILD)/rtl.f: FORCE | $(FLOW_BUILD)
	@printf '%s\n' $(RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(NETLIST): $(FLOW_BUILD)/rtl.f $(RTL) $(SYNTH_SCRIPT) $(SDC) $(VIEWS)
	$(SYNTH) $(SYNTH_SCRIPT) $(FLOW_BUILD)/synth $(FLOW_BUILD)/rtl.f $(FLOW_BUILD)/views constraints/ddmc_func.sdc \
	    > $(FLOW_BUILD)/synth.log 2>&1 || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^area' $(FLOW_BUILD)/synth.log $(FLOW_BUILD)/synth/results.rpt

synth: $(NETLIST)

# the settings of some stages, one line each
settings = echo 'source flow/settings.tcl; foreach part {$(1)} { puts [list [set part] [lsort -stride 2 [array get [set part]]]] }' | tclsh

# layout stages: $(call stage,NAME,SCRIPT,INPUTS,SETTINGS)
COMMON := flow/common.tcl $(SDC) $(VIEWS)

define stage
$(FLOW_BUILD)/$(1).sum: $(3) flow/$(2).tcl $(COMMON) FORCE | $(FLOW_BUILD)
	@{ sha256sum $(3) flow/$(2).tcl $(COMMON); $(call settings,$(4)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).sum
	$(PNR) flow/$(2).tcl > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/$(1).log; exit 1; }
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST),common floorplan))
$(eval $(call stage,2_grid,grid,$(FLOW_BUILD)/1_floorplan.odb,common floorplan grid))
$(eval $(call stage,3_taps,taps,$(FLOW_BUILD)/2_grid.odb,common floorplan taps))
$(eval $(call stage,4_scan_swap,scan_swap,$(FLOW_BUILD)/3_taps.odb,common scan))
$(eval $(call stage,5_global_place,global_place,$(FLOW_BUILD)/4_scan_swap.odb,common place detail))
$(eval $(call stage,6_scan_stitch,scan_stitch,$(FLOW_BUILD)/5_global_place.odb,common floorplan scan place detail))
$(eval $(call stage,7_detail_place,detail_place,$(FLOW_BUILD)/6_scan_stitch.odb,common detail))

floorplan: $(FLOW_BUILD)/1_floorplan.odb
grid: $(FLOW_BUILD)/2_grid.odb
taps: $(FLOW_BUILD)/3_taps.odb
scan: $(FLOW_BUILD)/6_scan_stitch.odb
place: $(FLOW_BUILD)/7_detail_place.odb

# layout picture
picture: $(FLOW_BUILD)/7_detail_place.odb
	DEF=$(FLOW_BUILD)/7_detail_place.def IMAGE=$(FLOW_BUILD)/7_detail_place.png $(OPENROAD) flow/picture.tcl

# floorplan and scan targets on the placed layout
PLACED_DEF := $(FLOW_BUILD)/7_detail_place.def
check-floorplan: $(FLOW_BUILD)/7_detail_place.odb
	DEF=$(PLACED_DEF) $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The same check on a layout with three faults must fail on each of them.
test-check-floorplan: $(FLOW_BUILD)/7_detail_place.odb
	DEF=$(PLACED_DEF) CASE=tests/cases/floorplan_faults.tcl $(OPENROAD) flow/check_floorplan.tcl \
	    > $(FLOW_BUILD)/check_floorplan_faults.log 2>&1; test $$? -eq 1
	grep -q '^FAIL orientation  u_fine_map_1' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL pins .*map_valid on left' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL coverage' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FLOORPLAN CHECK FAIL' $(FLOW_BUILD)/check_floorplan_faults.log
	@echo "floorplan check caught every fault of tests/cases/floorplan_faults.tcl"
