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

.PHONY: all synth floorplan grid taps scan place cts global-route size-down route finish post-route picture check-floorplan test-check-floorplan early FORCE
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

# Sign-off's parasitics of the first routed layout, for the post-route repair.
# They go beside the build folder, so each FLOW_BUILD needs a parent folder
# of its own: a shared one would hand one layout's parasitics to another.
POST_ROUTE_INPUT := $(dir $(FLOW_BUILD))signoff/post_route_input
export SIGNOFF_PARASITICS := $(POST_ROUTE_INPUT)/parasitics
POST_ROUTE_SPEF := $(SIGNOFF_PARASITICS)/ss_100C_1v60.spef $(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef
$(POST_ROUTE_SPEF) &: $(FLOW_BUILD)/11_finish.odb
	rm -rf $(POST_ROUTE_INPUT) && mkdir -p $(dir $(POST_ROUTE_INPUT))
	signoff run signoff/ddmc.toml -j $(SIGNOFF_CORES) --only electrical -D layout=$(FLOW_BUILD)/11_finish.def \
	    --out $(POST_ROUTE_INPUT) > $(POST_ROUTE_INPUT).log 2>&1 || true
	@test -s $(SIGNOFF_PARASITICS)/ss_100C_1v60.spef && test -s $(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef || \
	    { tail -20 $(POST_ROUTE_INPUT).log; exit 1; }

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
$(eval $(call stage,5_spares,spares,$(FLOW_BUILD)/5_global_place.odb,common scan spares))
$(eval $(call stage,6_scan_stitch,scan_stitch,$(FLOW_BUILD)/5_spares.odb,common floorplan scan place detail))
$(eval $(call stage,7_detail_place,detail_place,$(FLOW_BUILD)/6_scan_stitch.odb,common place detail))
$(eval $(call stage,8_clock_tree,clock_tree,$(FLOW_BUILD)/7_detail_place.odb,common place detail cts))
$(eval $(call stage,9_global_route,global_route,$(FLOW_BUILD)/8_clock_tree.odb,common place detail cts route))
$(eval $(call stage,9_size_down,size_down,$(FLOW_BUILD)/9_global_route.odb,common place detail cts route sizing))
$(eval $(call stage,10_detail_route,detail_route,$(FLOW_BUILD)/9_size_down.odb,common))
$(eval $(call stage,11_finish,finish,$(FLOW_BUILD)/10_detail_route.odb,common finish))
$(eval $(call stage,12_post_route,post_route,$(FLOW_BUILD)/11_finish.odb $(POST_ROUTE_SPEF),common place detail cts finish post))

floorplan: $(FLOW_BUILD)/1_floorplan.odb
grid: $(FLOW_BUILD)/2_grid.odb
taps: $(FLOW_BUILD)/3_taps.odb
scan: $(FLOW_BUILD)/6_scan_stitch.odb
place: $(FLOW_BUILD)/7_detail_place.odb
cts: $(FLOW_BUILD)/8_clock_tree.odb
global-route: $(FLOW_BUILD)/9_global_route.odb
size-down: $(FLOW_BUILD)/9_size_down.odb
route: $(FLOW_BUILD)/10_detail_route.odb
finish: $(FLOW_BUILD)/11_finish.odb
post-route: $(FLOW_BUILD)/12_post_route.odb

# layout picture of a stage
PICTURE_STAGE ?= 7_detail_place
picture: $(FLOW_BUILD)/$(PICTURE_STAGE).odb
	DEF=$(FLOW_BUILD)/$(PICTURE_STAGE).def IMAGE=$(FLOW_BUILD)/$(PICTURE_STAGE).png $(OPENROAD) flow/picture.tcl

# floorplan and scan targets on the placed layout
PLACED_DEF := $(FLOW_BUILD)/7_detail_place.def
check-floorplan: $(FLOW_BUILD)/7_detail_place.odb
	DEF=$(PLACED_DEF) $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|FLOORPLAN)' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# The same check on a layout with seven faults must fail on each of them.
test-check-floorplan: $(FLOW_BUILD)/7_detail_place.odb
	tclsh scripts/netlist_grow.tcl $(NETLIST) 8 $(FLOW_BUILD)/check_floorplan_grown.v
	DEF=$(PLACED_DEF) CASE=tests/cases/floorplan_faults.tcl NETLIST=$(FLOW_BUILD)/check_floorplan_grown.v \
	    $(OPENROAD) flow/check_floorplan.tcl > $(FLOW_BUILD)/check_floorplan_faults.log 2>&1; test $$? -eq 1
	grep -q '^FAIL orientation  u_fine_map_1' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL pins .*map_valid on left' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL coverage' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL utilization' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL fixed_outline' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL spares .*missing spare_0_nand2' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FAIL spare_ties .*spare_1_xor2/A' $(FLOW_BUILD)/check_floorplan_faults.log
	grep -q '^FLOORPLAN CHECK FAIL' $(FLOW_BUILD)/check_floorplan_faults.log
	@echo "floorplan check caught every fault of tests/cases/floorplan_faults.tcl"

# equivalence of the last netlist with the RTL, scan held off and the
# spares that nothing uses left out
EQ_NETLIST ?= $(FLOW_BUILD)/ddmc.v
EQ_TAKEN ?=
EQ_NAMES ?=
EQ_DIR = $(realpath $(FLOW_BUILD))/equivalence
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS = $(wildcard $(FLOW_BUILD)/views/*.lib)

.PHONY: equivalence
equivalence: $(NETLIST) $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(EQUIV_REF) --top ddmc --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) --remove-port scan_out \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL)
	tclsh flow/strip_outputs.tcl $(EQ_NETLIST) $(EQ_DIR)/scanned.v scan_out
	tclsh flow/strip_spares.tcl $(EQ_DIR)/scanned.v $(EQ_DIR)/in/netlist.v $(EQ_TAKEN) $(EQ_NAMES)
	cp -r $(FLOW_BUILD)/synth/stages $(EQ_DIR)/in/stages
	cp $(SRAM_LIBS) $(EQ_DIR)/in/
	sed "s|@LIBERTY@|$(SLOW_LIB)', $(foreach lib,$(notdir $(SRAM_LIBS)),'in/$(lib)',) '|; s|, ''||" $(EQUIV_JOB) > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV) --config job.yaml

# the final DEF and netlist, written by the last stage
$(FLOW_BUILD)/ddmc.def $(FLOW_BUILD)/ddmc.v: $(FLOW_BUILD)/12_post_route.odb ;

# stream out
GDS := $(FLOW_BUILD)/ddmc.gds
$(GDS): $(FLOW_BUILD)/12_post_route.odb flow/gds.py
	$(KLAYOUT) -r flow/gds.py -rd build=$(FLOW_BUILD) -rd platform=$(FLOW_HOME)/platforms/sky130hd -rd pdk=$(PDK_ROOT)

.PHONY: gds
gds: $(GDS)

# constraints and taps of the placed layout, before routing
SIGNOFF_BUILD := build/signoff
SIGNOFF_CORES ?= 8
# extra sign-off options of the whole runs, such as --record
SIGNOFF_FLAGS ?=
early: $(FLOW_BUILD)/7_detail_place.odb
	signoff run signoff/ddmc.toml -j $(SIGNOFF_CORES) --early $(PLACED_DEF) --out $(SIGNOFF_BUILD)/early

# feed points of the power grid
# The grid stage writes them for the die it built; the sign-off
# configuration includes a committed copy, which must be the same.
SOURCES := signoff/ddmc.sources.toml
.PHONY: sources check-sources
sources: $(FLOW_BUILD)/2_grid.odb
	cp $(FLOW_BUILD)/power_sources.toml $(SOURCES)

check-sources: $(FLOW_BUILD)/2_grid.odb
	@cmp -s $(FLOW_BUILD)/power_sources.toml $(SOURCES) || \
	    { echo "$(SOURCES) is not what the grid stage wrote: make sources"; exit 1; }
	@echo "$(SOURCES) matches the grid of $(FLOW_BUILD)"

# hand-off views
# Each corner's Liberty comes from a session of its own, and from the
# functional constraints without set_driving_cell, which would otherwise
# be counted into every arc of the model.
HANDOFF ?= build/handoff
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_FILES := $(addprefix $(HANDOFF)/,ddmc.gds ddmc.v ddmc.lef ddmc_func.sdc ddmc_shift.sdc \
    $(foreach corner,$(CORNERS),ddmc_$(corner).lib ddmc_$(corner).spef))
.PHONY: views
views: $(VIEW_FILES)

$(HANDOFF):
	mkdir -p $@

$(HANDOFF)/ddmc.gds: $(GDS) | $(HANDOFF)
	cp $< $@

$(HANDOFF)/ddmc.v: $(FLOW_BUILD)/12_post_route.odb | $(HANDOFF)
	cp $(FLOW_BUILD)/ddmc.v $@

$(HANDOFF)/model_func.sdc: constraints/ddmc_func.sdc | $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/ddmc_%.lib $(HANDOFF)/ddmc_%.spef: $(FLOW_BUILD)/12_post_route.odb flow/views.tcl $(HANDOFF)/model_func.sdc
	CORNER=$* HANDOFF=$(HANDOFF) $(PNR) flow/views.tcl > $(HANDOFF)/ddmc_$*.log 2>&1 || { tail -20 $(HANDOFF)/ddmc_$*.log; exit 1; }

$(HANDOFF)/ddmc.lef $(HANDOFF)/ddmc_func.sdc $(HANDOFF)/ddmc_shift.sdc &: $(FLOW_BUILD)/12_post_route.odb flow/abstract.tcl $(SDC) \
    $(HANDOFF)/ddmc_ss_100C_1v60.spef
	HANDOFF=$(HANDOFF) $(PNR) flow/abstract.tcl > $(HANDOFF)/abstract.log 2>&1 || { tail -20 $(HANDOFF)/abstract.log; exit 1; }

# layout picture for the documents, from the final DEF
doc/layout.png: $(FLOW_BUILD)/12_post_route.odb flow/picture.tcl
	DEF=$(FLOW_BUILD)/ddmc.def IMAGE=$@ $(OPENROAD) flow/picture.tcl

# sign-off groups of the landing checks
CI_GROUPS := lock,design,bench,coverage,mutants,placement,macros,grid,routing,antenna,slack,electrical,clocks
.PHONY: signoff-ci signoff check
signoff-ci: $(GDS) check-sources
	signoff run signoff/ddmc.toml -j $(SIGNOFF_CORES) --only $(CI_GROUPS) --out $(SIGNOFF_BUILD)/ci

# Landing checks. Every step runs, whatever the ones before it gave.
OWN_CHECKS := own-checks
CHECK_STEPS := gds check-sources check-floorplan test-check-floorplan early equivalence signoff-ci bench-extra test-bench-extra \
    test-bench-faults $(OWN_CHECKS)
check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        echo "PASS $$step"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL $$step"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The whole sign-off of the three revisions on layouts rebuilt from the
# sources, revision B by the ECO on the base and revision C by the
# metal-only change on revision B, and the project's own checks on each.
signoff: $(GDS) check-sources
	@status=0; \
	signoff run signoff/ddmc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-table POWER_RUN=$(SIGNOFF_BUILD)/ddmc || status=1; \
	$(MAKE) --no-print-directory signoff-revb || status=1; \
	$(MAKE) --no-print-directory signoff-revc || status=1; \
	exit $$status

.PHONY: signoff-revb revb-own-checks revb-utilization revb-figures
signoff-revb: revb-gds revb-design revb-frozen
	@status=0; \
	signoff run signoff/ddmc_revb.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory revb-own-checks || status=1; \
	$(MAKE) --no-print-directory power-table POWER_RUN=$(SIGNOFF_BUILD)/ddmc_revb POWER_OUT=$(REVB_CHECKS)/power || status=1; \
	exit $$status

# own checks on the revision-B layout
# Revision B starts no floorplan: it is held to the ECO's 2% of cells on the
# frozen outline, so its utilization is a figure with no bar.
revb-utilization: $(ECO_DB)
	@mkdir -p $(REVB_CHECKS)/utilization
	PLACED=$(REVB_DEF) NETLIST=$(REVB_NETLIST) VIEWS=$(FLOW_BUILD)/views LIMIT=none \
	    $(PNR) scripts/utilization.tcl > $(REVB_CHECKS)/utilization/utilization.log 2>&1; \
	    status=$$?; grep -E '^(utilization|UTILIZATION)' $(REVB_CHECKS)/utilization/utilization.log; \
	    test $$status -eq 0 && grep -q '^UTILIZATION REPORTED' $(REVB_CHECKS)/utilization/utilization.log

revb-figures: revb-design
	@mkdir -p $(REVB_CHECKS)
	signoff run signoff/ddmc_revb.toml -j 4 --only bench --out $(REVB_CHECKS)/bench > $(REVB_CHECKS)/bench.log 2>&1 || \
	    { tail -20 $(REVB_CHECKS)/bench.log; exit 1; }
	tclsh scripts/figures.tcl signoff/ddmc.limits.toml $(REVB_CHECKS)/bench/bench

REVB_OWN_CHECKS := revb-checks revb-utilization revb-figures revb-cells test-revb-cells revb-spares test-revb-spares
revb-own-checks:
	@$(call run_checks,$(REVB_CHECKS),$(REVB_OWN_CHECKS))

# revision C: sign-off, then the own checks on its layout
.PHONY: signoff-revc revc-own-checks revc-utilization revc-figures
signoff-revc: revc-gds revc-design
	@status=0; \
	signoff run signoff/ddmc_revc.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory revc-own-checks || status=1; \
	$(MAKE) --no-print-directory power-table POWER_RUN=$(SIGNOFF_BUILD)/ddmc_revc POWER_OUT=$(REVC_CHECKS)/power || status=1; \
	exit $$status

revc-utilization: $(REVC_DB)
	@mkdir -p $(REVC_CHECKS)/utilization
	PLACED=$(REVC_DEF) NETLIST=$(REVC_NETLIST) VIEWS=$(FLOW_BUILD)/views LIMIT=none \
	    $(PNR) scripts/utilization.tcl > $(REVC_CHECKS)/utilization/utilization.log 2>&1; \
	    status=$$?; grep -E '^(utilization|UTILIZATION)' $(REVC_CHECKS)/utilization/utilization.log; \
	    test $$status -eq 0 && grep -q '^UTILIZATION REPORTED' $(REVC_CHECKS)/utilization/utilization.log

revc-figures: revc-design
	@mkdir -p $(REVC_CHECKS)
	signoff run signoff/ddmc_revc.toml -j 4 --only bench --out $(REVC_CHECKS)/bench > $(REVC_CHECKS)/bench.log 2>&1 || \
	    { tail -20 $(REVC_CHECKS)/bench.log; exit 1; }
	tclsh scripts/figures.tcl signoff/ddmc.limits.toml $(REVC_CHECKS)/bench/bench

REVC_OWN_CHECKS := revc-checks revc-utilization revc-figures revc-cells revc-spares test-revc-spares revc-layers revc-spare-table \
    revc-equivalence
revc-own-checks:
	@$(call run_checks,$(REVC_CHECKS),$(REVC_OWN_CHECKS))

# each check in turn, one line each: $(call run_checks,FOLDER,TARGETS)
define run_checks
mkdir -p $(1); passed=0; failed=0; \
	for check in $(2); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$check > $(1)/$$check.log 2>&1; then \
	        result=PASS; passed=$$((passed + 1)); \
	    else \
	        result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%s %-18s %4d s  %s\n' $$result $$check $$(($$(date +%s) - start)) $(1)/$$check.log; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

include checks.mk
include bench.mk
include eco/apply.mk
include eco/eco.mk
include eco/revc.mk
include eco/metal.mk
