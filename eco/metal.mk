# Revision C layout: gate edits in spare cells on revision B's routed layout, metal only

REVC_EDITS := eco/revc/gates.tcl
REVC_HANDOFF ?= build/revc/handoff
REVC_CHECKS ?= build/revc/checks
REVC_EDIT_DB := $(REVC_FLOW)/16_metal_edit.odb
REVC_PROOF := $(REVC_FLOW)/proof.ok
REVC_SCRATCH := $(REVC_FLOW)/16_metal_edit_scratch.def
REVC_SPLICED := $(REVC_FLOW)/16_metal_edit_spliced.def
REVC_DB := $(REVC_FLOW)/17_metal_route.odb
REVC_DEF := $(REVC_FLOW)/ddmc.def
REVC_GDS := $(REVC_FLOW)/ddmc.gds
REVC_RTL = $(REVC_BUILD)/rtl/ddmc_pkg.sv $(filter-out %/ddmc_pkg.sv,$(sort $(wildcard $(REVC_BUILD)/rtl/*.sv)))
REVC_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

REVC_MAKE = $(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(REVC_FLOW) ECO_BASE=$(ECO_BASE) \
    -o $(REVC_FLOW)/12_post_route.odb -o $(REVC_NETLIST)

.PHONY: revc-spare-table revc revc-layout revc-gds revc-views revc-equivalence revc-layers revc-spares test-revc-spares \
    revc-checks revc-cells revc-proof

revc: revc-gds revc-views revc-layers

$(REVC_FLOW)/views/.copied: $(ECO_BASE_DB) | $(REVC_FLOW)
	rm -rf $(REVC_FLOW)/views
	cp -r $(ECO_BASE)/views $(REVC_FLOW)/views
	ln -sfn $(abspath $(REVC_SYNTH)) $(REVC_FLOW)/synth
	touch $@

# The gate edits on revision B's database find their nets and spares by
# query. Names that one synthesis or repair generated, or a cluster's
# number, are refused, since the next base renames them.
$(REVC_EDIT_DB): $(ECO_DB) $(REVC_EDITS) flow/metal_edit.tcl $(COMMON) flow/settings.tcl | $(REVC_FLOW)/views/.copied
	@! grep -nE '(^|[^[:alnum:]_])(_[0-9]+_|net[0-9]+|rebuffer[0-9]+|load_slew[0-9]+)([^[:alnum:]_]|$$)|spare_[0-9]' $(REVC_EDITS) || \
	    { echo "$(REVC_EDITS) names a generated net or cell, or a spare cluster"; exit 1; }
	FLOW_BUILD=$(REVC_FLOW) ECO_FROM=$(ECO_DB) ECO_EDITS=$(REVC_EDITS) ECO_STAGE=16_metal_edit \
	    $(PNR) flow/metal_edit.tcl > $(REVC_FLOW)/16_metal_edit.log 2>&1 || { tail -20 $(REVC_FLOW)/16_metal_edit.log; exit 1; }
	@grep -E '^metal (query|edit):' $(REVC_FLOW)/16_metal_edit.log

# The edited netlist must equal the resynthesized revision-C netlist, scan
# outputs and unused spares aside, before any wire moves. The comparison
# reads synthesis's netlist layout, one pin a line.
$(REVC_PROOF): $(REVC_EDIT_DB) $(REVC_NETLIST) tools/eco_points.tcl flow/strip_spares.tcl flow/netlist_lines.py
	rm -f $@
	tclsh flow/strip_outputs.tcl $(REVC_FLOW)/16_metal_edit.v $(REVC_FLOW)/edit_scanned.v scan_out
	tclsh flow/strip_spares.tcl $(REVC_FLOW)/edit_scanned.v $(REVC_FLOW)/edit_spared.v \
	    $(REVC_FLOW)/16_metal_edit_spares.txt $(REVC_FLOW)/16_metal_edit_registers.txt
	python3 flow/netlist_lines.py $(REVC_FLOW)/edit_spared.v $(REVC_FLOW)/edit_unscanned.v
	tclsh flow/strip_outputs.tcl $(REVC_NETLIST) $(REVC_FLOW)/revc_unscanned.v scan_out
	tclsh tools/eco_points.tcl $(REVC_FLOW)/edit_unscanned.v $(REVC_FLOW)/revc_unscanned.v $(REVC_FLOW)/proof \
	    $(ECO_SLOW_LIB) $(wildcard $(ECO_BASE)/views/*.lib) > $(REVC_FLOW)/proof.log 2>&1 || { tail -20 $(REVC_FLOW)/proof.log; exit 1; }
	@differ=$$(wc -l < $(REVC_FLOW)/proof/changed.txt); \
	    echo "$$differ points of the edited netlist differ from revision C"; \
	    test $$differ -eq 0 && touch $@

revc-proof: $(REVC_PROOF)

# The changed nets are routed alone, every other wire held, spliced back
# and checked; a rule broken next to a held wire keeps the next round away
# from that spot. A pin that the router finds walled in is no tap for a
# branch (flow/metal_route.tcl), and the round is routed again without it.
METAL_ROUNDS := $(shell echo 'source flow/settings.tcl; puts $$eco(metal_rounds)' | tclsh)
$(REVC_DB): $(REVC_PROOF) flow/metal_route.tcl flow/splice_nets.py flow/metal_finish.tcl
	rm -f $(REVC_FLOW)/16_metal_edit_avoid.txt $(REVC_FLOW)/16_metal_edit_walled.txt
	@for round in $$(seq 1 $(METAL_ROUNDS)); do \
	    echo "metal round $$round"; \
	    tries=0; \
	    until FLOW_BUILD=$(REVC_FLOW) ECO_STAGE=16_metal_edit ECO_ROUTED=$(REVC_SCRATCH) $(PNR) flow/metal_route.tcl \
	        > $(REVC_FLOW)/16_metal_route_$$round.log 2>&1; do \
	        tries=$$((tries + 1)); fresh=0; \
	        for pin in $$(grep -o 'No access point for [^ ]*' $(REVC_FLOW)/16_metal_route_$$round.log | sed 's/No access point for //'); do \
	            grep -qxF "$$pin" $(REVC_FLOW)/16_metal_edit_walled.txt 2>/dev/null && continue; \
	            echo "$$pin" >> $(REVC_FLOW)/16_metal_edit_walled.txt; echo "metal route: no access to $$pin"; fresh=1; \
	        done; \
	        if [ $$fresh -eq 0 ] || [ $$tries -gt 8 ]; then tail -20 $(REVC_FLOW)/16_metal_route_$$round.log; exit 1; fi; \
	    done; \
	    grep 'DRT-9911' $(REVC_FLOW)/16_metal_route_$$round.log | sed 's/.*wires: //' | tr ', ' '\n\n' | grep . \
	        >> $(REVC_FLOW)/16_metal_edit_walled.txt || true; \
	    python3 flow/splice_nets.py $(REVC_FLOW)/16_metal_edit.def $(REVC_SCRATCH) $(REVC_FLOW)/16_metal_edit_nets.txt \
	        $(REVC_SPLICED) $(REVC_FLOW)/16_metal_edit_branch_nets.txt || exit 1; \
	    if FLOW_BUILD=$(REVC_FLOW) ECO_STAGE=16_metal_edit ECO_SPLICED=$(REVC_SPLICED) ECO_ROUTED_STAGE=17_metal_route \
	        $(PNR) flow/metal_finish.tcl > $(REVC_FLOW)/17_metal_route_$$round.log 2>&1; then \
	        grep '^metal finish:' $(REVC_FLOW)/17_metal_route_$$round.log; break; \
	    fi; \
	    grep '^metal finish:' $(REVC_FLOW)/17_metal_route_$$round.log; \
	    if [ $$round -eq $(METAL_ROUNDS) ]; then echo "the change still breaks rules after $$round rounds"; exit 1; fi; \
	done
	cp $(REVC_FLOW)/17_metal_route.def $(REVC_DEF)
	cp $(REVC_FLOW)/17_metal_route.v $(REVC_FLOW)/ddmc.v
	ln -sfn 17_metal_route.odb $(REVC_FLOW)/12_post_route.odb
	rm -rf $(REVC_GDS) $(REVC_HANDOFF)

revc-layout: $(REVC_DB)

revc-gds: $(REVC_DB)
	$(REVC_MAKE) gds

revc-views: revc-gds
	$(REVC_MAKE) HANDOFF=$(REVC_HANDOFF) views

# the masks that the change cuts again
revc-layers: $(REVC_DB)
	python3 scripts/def_layers.py $(REVB_DEF) $(REVC_DEF) $(REVC_TECH_LEF) > $(REVC_FLOW)/layers.txt
	@tail -2 $(REVC_FLOW)/layers.txt

# equivalence of the layout's netlist with the revision-C RTL, scan held off
revc-equivalence: $(REVC_DB)
	$(REVC_MAKE) NETLIST=$(REVC_NETLIST) RTL="$(REVC_RTL)" EQ_NETLIST=$(REVC_FLOW)/ddmc.v \
	    EQ_TAKEN=$(abspath $(REVC_FLOW)/16_metal_edit_spares.txt) EQ_NAMES=$(abspath $(REVC_FLOW)/16_metal_edit_registers.txt) equivalence

# no cell added, removed, moved or resized against revision B
revc-cells: $(REVC_DB)
	@mkdir -p $(REVC_CHECKS)
	tclsh scripts/eco_cells.tcl $(REVB_DEF) $(REVC_DEF) 0 | tee $(REVC_CHECKS)/cells.log
	grep -q '^cells removed  0$$' $(REVC_CHECKS)/cells.log
	grep -q '^cells resized  0$$' $(REVC_CHECKS)/cells.log

# every spare in place, and tied unless the change took it
revc-spares: $(REVC_DB)
	$(REVC_MAKE) CHECKS=$(REVC_CHECKS) SPARES_DEF=$(REVC_DEF) SPARES_LIST=$(ECO_BASE)/spares.txt \
	    SPARES_REFERENCE=$(ECO_BASE_DEF) SPARES_USED=$(REVC_FLOW)/16_metal_edit_spares.txt spares

test-revc-spares: $(REVC_DB)
	$(REVC_MAKE) CHECKS=$(REVC_CHECKS) SPARES_DEF=$(REVC_DEF) SPARES_LIST=$(ECO_BASE)/spares.txt \
	    SPARES_USED=$(REVC_FLOW)/16_metal_edit_spares.txt test-spares

# own checks on the revision-C layout
revc-checks: $(REVC_DB)
	$(REVC_MAKE) CHECKS=$(REVC_CHECKS) SCAN_NETLIST=$(REVC_FLOW)/ddmc.v SCAN_REPORT=$(REVB_FLOW)/eco_scan.rpt \
	    SCAN_OUT=$(REVC_CHECKS)/scan scan-shift
	$(REVC_MAKE) CHECKS=$(REVC_CHECKS) RESET_NETLIST=$(REVC_FLOW)/ddmc.v RESET_OUT=$(REVC_CHECKS)/reset reset-check-netlist
	$(REVC_MAKE) CHECKS=$(REVC_CHECKS) CLOCK_DEF=$(REVC_DEF) CLOCK_OUT=$(REVC_CHECKS)/clock clock-report

# the change's gates by type against the free spares near the registers
# that it reads and writes
REVC_ANCHORS := 'u_regfile.irq$$_DFF_PN0_' 'u_regfile.ahb_hrdata[5]$$_DFFE_PN0P_' 'u_regfile.irq_status[4]$$_DFF_PN0_' \
    'u_peak_tracker.result_valid$$_DFF_PN0_' 'u_peak_tracker.result_delay[0]$$_DFFE_PP_'
revc-spare-table: $(REVC_EDIT_DB)
	python3 scripts/spare_table.py $(REVB_DEF) $(ECO_BASE)/spares.txt $(REVC_FLOW)/16_metal_edit_spares.txt 150 \
	    $(REVC_ANCHORS) | tee $(REVC_FLOW)/spare_table.txt
