# Revision B layout: the ECO on the routed base, its GDS, views and checks

ECO_BASE ?= build/flow
ECO_BASE_DB ?= $(ECO_BASE)/12_post_route.odb
ECO_BASE_DEF ?= $(ECO_BASE)/ddmc.def
REVB_FLOW ?= build/revb/flow
REVB_HANDOFF ?= build/revb/handoff
REVB_CHECKS ?= build/revb/checks
ECO_CELL_LIMIT := 2.0

ECO_POINTS := $(REVB_FLOW)/points/changed.txt
ECO_PATCH := $(REVB_FLOW)/eco_patch.tcl
ECO_FIRST_DB := $(REVB_FLOW)/13_eco.odb
REVB_DEF := $(REVB_FLOW)/ddmc.def
REVB_GDS := $(REVB_FLOW)/ddmc.gds
REVB_RTL = $(REVB_BUILD)/rtl/ddmc_pkg.sv $(filter-out %/ddmc_pkg.sv,$(sort $(wildcard $(REVB_BUILD)/rtl/*.sv)))
ECO_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The base's own targets run again on revision B's folder. The database
# is never remade there: the ECO writes it, and the stage rules of the
# base would rebuild it from scratch.
REVB_MAKE = $(MAKE) --no-print-directory -f Makefile FLOW_BUILD=$(REVB_FLOW) ECO_BASE=$(ECO_BASE) \
    -o $(REVB_FLOW)/12_post_route.odb -o $(REVB_NETLIST)

.PHONY: revb revb-layout revb-gds revb-views revb-equivalence revb-cells test-revb-cells test-eco-spares revb-checks revb-design revb-frozen

revb: revb-gds revb-views revb-cells

$(REVB_FLOW):
	mkdir -p $@

# views of the base, and the revision-B synthesis where the equivalence
# check looks for them
$(REVB_FLOW)/views/.copied: $(ECO_BASE_DB) | $(REVB_FLOW)
	rm -rf $(REVB_FLOW)/views
	cp -r $(ECO_BASE)/views $(REVB_FLOW)/views
	ln -sfn $(abspath $(REVB_SYNTH)) $(REVB_FLOW)/synth
	touch $@

# points that differ from the base, then their cones
$(ECO_POINTS): $(REVB_NETLIST) $(ECO_BASE)/synth/ddmc.v tools/eco_points.tcl | $(REVB_FLOW)/views/.copied
	tclsh tools/eco_points.tcl $(ECO_BASE)/synth/ddmc.v $(REVB_NETLIST) $(REVB_FLOW)/points \
	    $(ECO_SLOW_LIB) $(wildcard $(ECO_BASE)/views/*.lib) > $(REVB_FLOW)/points.log 2>&1 || { tail -20 $(REVB_FLOW)/points.log; exit 1; }
	@tail -1 $(REVB_FLOW)/points.log

# The patch is proved against the revision-B netlist, scan outputs aside,
# before it goes near the layout. The base's spare cells are left out of
# the netlist that the patch is cut from, so no cone reuses a spare's tie
# net and the proof pairs only real registers. Each difference found feeds its values back as a sample; a
# point that still differs after three rounds is built from its whole cone.
# After two, the read data of bits 0 and 1 were so built on r88's base,
# about 100 gates of read multiplexer, where a third round of samples
# closed them with 5 gates (revision B then came to 2.06% of cells).
ECO_LIBS = $(ECO_SLOW_LIB) $(wildcard $(ECO_BASE)/views/*.lib)
$(ECO_PATCH): $(ECO_POINTS) $(ECO_BASE)/ddmc.v flow/eco_cones.tcl flow/strip_spares.tcl flow/settings.tcl tools/eco_points.tcl eco/eco.mk
	: > $(REVB_FLOW)/samples.txt
	: > $(REVB_FLOW)/plain.txt
	: > $(REVB_FLOW)/cones.log
	tclsh flow/strip_outputs.tcl $(REVB_NETLIST) $(REVB_FLOW)/revb_unscanned.v scan_out
	tclsh flow/strip_spares.tcl $(ECO_BASE)/ddmc.v $(REVB_FLOW)/base_unspared.v
	@for round in 1 2 3 4 5; do \
	    tclsh flow/eco_cones.tcl $(REVB_FLOW)/base_unspared.v $(REVB_NETLIST) $(ECO_POINTS) $@.new \
	        $(REVB_FLOW)/eco_patched.v $(REVB_FLOW)/samples.txt $(REVB_FLOW)/plain.txt >> $(REVB_FLOW)/cones.log 2>&1 || \
	        { tail -20 $(REVB_FLOW)/cones.log; exit 1; }; \
	    tclsh flow/strip_outputs.tcl $(REVB_FLOW)/eco_patched.v $(REVB_FLOW)/eco_unscanned.v scan_out || exit 1; \
	    tclsh tools/eco_points.tcl $(REVB_FLOW)/eco_unscanned.v $(REVB_FLOW)/revb_unscanned.v $(REVB_FLOW)/proof $(ECO_LIBS) \
	        > $(REVB_FLOW)/proof_$$round.log 2>&1 || { tail -20 $(REVB_FLOW)/proof_$$round.log; exit 1; }; \
	    differ=$$(wc -l < $(REVB_FLOW)/proof/changed.txt); \
	    echo "patch round $$round: $$(tail -1 $(REVB_FLOW)/cones.log); $$differ points differ from revision B"; \
	    if [ $$differ -eq 0 ]; then mv $@.new $@; exit 0; fi; \
	    cat $(REVB_FLOW)/proof/samples.txt >> $(REVB_FLOW)/samples.txt; \
	    if [ $$round -ge 4 ]; then cat $(REVB_FLOW)/proof/changed.txt >> $(REVB_FLOW)/plain.txt; fi; \
	done; \
	echo "the patch still differs from revision B after 5 rounds"; exit 1

$(ECO_FIRST_DB): $(ECO_PATCH) $(ECO_BASE_DB) flow/eco.tcl $(COMMON) flow/settings.tcl
	FLOW_BUILD=$(REVB_FLOW) ECO_BASE_DB=$(ECO_BASE_DB) ECO_PATCH=$(ECO_PATCH) $(PNR) flow/eco.tcl \
	    > $(REVB_FLOW)/13_eco.log 2>&1 || { tail -20 $(REVB_FLOW)/13_eco.log; exit 1; }

# Post-route repair on sign-off's parasitics, in two rounds: rerouting the
# nets that the first round changed cost up to 0.27 ns (r26, r27), which
# the second round wins back. Each round reads sign-off's parasitics of the
# layout before it, extracted from that stage's own DEF. In a folder where
# a later stage has run, ddmc.def is that stage's, and a round on its
# parasitics differs from a clean start (r35).
ECO_POST_INPUT := $(dir $(REVB_FLOW))signoff/eco_post_input
ECO_SECOND_DB := $(REVB_FLOW)/14_eco_post_route.odb
ECO_THIRD_DB := $(REVB_FLOW)/15_eco_post_route.odb
ECO_DB := $(REVB_FLOW)/16_eco_post_route.odb

$(ECO_POST_INPUT)_%/parasitics/ss_100C_1v60.spef: $(REVB_FLOW)/%.odb $(REVB_FLOW)/design.json
	rm -rf $(ECO_POST_INPUT)_$* && mkdir -p $(dir $(ECO_POST_INPUT))
	signoff run signoff/ddmc_revb.toml -j $(SIGNOFF_CORES) -D revb=$(dir $(REVB_FLOW)) -D layout=$* --only electrical --out $(ECO_POST_INPUT)_$* \
	    > $(ECO_POST_INPUT)_$*.log 2>&1 || true
	@test -s $@ && test -s $(ECO_POST_INPUT)_$*/parasitics/ff_n40C_1v95.spef || \
	    { tail -20 $(ECO_POST_INPUT)_$*.log; exit 1; }

ECO_POST_SOURCES = flow/eco_post_route.tcl $(COMMON) flow/settings.tcl
$(ECO_SECOND_DB): $(ECO_FIRST_DB) $(ECO_POST_INPUT)_13_eco/parasitics/ss_100C_1v60.spef $(ECO_POST_SOURCES)
	FLOW_BUILD=$(REVB_FLOW) SIGNOFF_PARASITICS=$(ECO_POST_INPUT)_13_eco/parasitics ECO_FROM=13_eco \
	    ECO_STAGE=14_eco_post_route ECO_ADDED=$(REVB_FLOW)/eco_added.txt $(PNR) flow/eco_post_route.tcl \
	    > $(REVB_FLOW)/14_eco_post_route.log 2>&1 || { tail -20 $(REVB_FLOW)/14_eco_post_route.log; exit 1; }

$(ECO_THIRD_DB): $(ECO_SECOND_DB) $(ECO_POST_INPUT)_14_eco_post_route/parasitics/ss_100C_1v60.spef $(ECO_POST_SOURCES)
	FLOW_BUILD=$(REVB_FLOW) SIGNOFF_PARASITICS=$(ECO_POST_INPUT)_14_eco_post_route/parasitics ECO_FROM=14_eco_post_route \
	    ECO_STAGE=15_eco_post_route ECO_ADDED=$(REVB_FLOW)/14_eco_post_route_added.txt $(PNR) flow/eco_post_route.tcl \
	    > $(REVB_FLOW)/15_eco_post_route.log 2>&1 || { tail -20 $(REVB_FLOW)/15_eco_post_route.log; exit 1; }

# Each round repairs on the wires of the round before and routes again
# the nets whose loads it resized or moved, so the last round's own
# changes are repaired by none. A base register's net at 0.58 ns of slew
# came out of the second round at 0.96 ns (r70); a third round on the
# second's wires took two buffers for it (r73).
# The view scripts read the last stage under the base's name, so the ECO's
# database is linked there; GDS and views made from the one before go.
$(ECO_DB): $(ECO_THIRD_DB) $(ECO_POST_INPUT)_15_eco_post_route/parasitics/ss_100C_1v60.spef $(ECO_POST_SOURCES)
	FLOW_BUILD=$(REVB_FLOW) SIGNOFF_PARASITICS=$(ECO_POST_INPUT)_15_eco_post_route/parasitics ECO_FROM=15_eco_post_route \
	    ECO_STAGE=16_eco_post_route ECO_ADDED=$(REVB_FLOW)/15_eco_post_route_added.txt $(PNR) flow/eco_post_route.tcl \
	    > $(REVB_FLOW)/16_eco_post_route.log 2>&1 || { tail -20 $(REVB_FLOW)/16_eco_post_route.log; exit 1; }
	ln -sfn 16_eco_post_route.odb $(REVB_FLOW)/12_post_route.odb
	rm -rf $(REVB_GDS) $(REVB_HANDOFF)

revb-layout: $(ECO_DB)

revb-gds: $(ECO_DB)
	$(REVB_MAKE) gds

revb-views: revb-gds
	$(REVB_MAKE) HANDOFF=$(REVB_HANDOFF) views

# equivalence of the ECO's netlist with the revision-B RTL, scan held off
revb-equivalence: $(ECO_DB)
	$(REVB_MAKE) NETLIST=$(REVB_NETLIST) RTL="$(REVB_RTL)" EQ_NETLIST=$(REVB_FLOW)/ddmc.v equivalence

# added and moved cells against the base's placed cells
revb-cells: $(ECO_DB)
	tclsh scripts/eco_cells.tcl $(ECO_BASE_DEF) $(REVB_DEF) $(ECO_CELL_LIMIT)

# A copy of the ECO's layout with every 40th cell shifted by one site
# must fail the count.
test-revb-cells: $(ECO_DB)
	@mkdir -p $(REVB_CHECKS)
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	    inside && / PLACED \( / && !/__(tapvpwrvgnd|fill)_/ && ++count % 40 == 0 { \
	        for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 460; break } } { print }' \
	    $(REVB_DEF) > $(REVB_CHECKS)/moved.def
	! tclsh scripts/eco_cells.tcl $(ECO_BASE_DEF) $(REVB_CHECKS)/moved.def $(ECO_CELL_LIMIT) > $(REVB_CHECKS)/moved.log
	grep -q '^ECO CELLS FAIL' $(REVB_CHECKS)/moved.log
	grep -q '^cells moved  *[1-9]' $(REVB_CHECKS)/moved.log
	@echo "eco cells caught the moved cells"

# The ECO on a copy of the base with spare cells: one named spare_ and one
# held dont_touch in front of gates that the ECO removes, and a spare
# cluster with open outputs. All four must still be there after the stage,
# the held ones still dont_touch.
ECO_SPARES = $(REVB_CHECKS)/spares
test-eco-spares: $(ECO_FIRST_DB)
	rm -rf $(ECO_SPARES) && mkdir -p $(ECO_SPARES)
	ln -s $(abspath $(REVB_FLOW)/views) $(ECO_SPARES)/views
	FLOW_BUILD=$(ECO_SPARES) ECO_BASE_DB=$(ECO_BASE_DB) ECO_REMOVED=$(REVB_FLOW)/eco_removed.txt SPARES_DB=$(ECO_SPARES)/base.odb \
	    $(PNR) tests/cases/eco_spares.tcl > $(ECO_SPARES)/base.log 2>&1 || { tail -20 $(ECO_SPARES)/base.log; exit 1; }
	FLOW_BUILD=$(ECO_SPARES) ECO_BASE_DB=$(ECO_SPARES)/base.odb ECO_PATCH=$(ECO_PATCH) $(PNR) flow/eco.tcl \
	    > $(ECO_SPARES)/13_eco.log 2>&1 || { tail -20 $(ECO_SPARES)/13_eco.log; exit 1; }
	grep -q '4 spare or dont_touch cells in the layout, 2 of them reached and kept' $(ECO_SPARES)/13_eco.log || \
	    { grep '^eco: sweep' $(ECO_SPARES)/13_eco.log; exit 1; }
	FLOW_BUILD=$(ECO_SPARES) ECO_DB=$(ECO_SPARES)/13_eco.odb $(PNR) tests/cases/eco_spares_check.tcl > $(ECO_SPARES)/check.log 2>&1; \
	    status=$$?; grep -E '^(PASS|FAIL|ECO SPARES)' $(ECO_SPARES)/check.log; exit $$status

# the design file of revision B, with its paths into the patched copy
$(REVB_FLOW)/design.json: $(REVB_BUILD)/.patched | $(REVB_FLOW)
	sed -E 's#"(rtl|model|tb|tests)/#"$(REVB_BUILD)/\1/#' $(REVB_BUILD)/design.json > $@

revb-design: $(REVB_FLOW)/design.json

# Sign-off's frozen table, with the base cells that the ECO removed listed
# by name from the stage's own list (eco_removed.txt). The file is
# committed, so that sign-off runs without the layout stage.
REVB_FROZEN := signoff/ddmc_revb.frozen.toml
revb-frozen: $(ECO_DB)
	awk 'BEGIN { \
	    print "# generated by make revb-frozen (eco/eco.mk) from the cells that flow/eco.tcl removed"; \
	    print ""; \
	    print "# The base'"'"'s placement, pins, outline and clock tree stay as they were."; \
	    print "[frozen]"; \
	    print "start = \"$$base/ddmc.def\""; \
	    print "keep = [\"clock_tree\", \"placement\", \"outline\", \"pins\", \"pin_order\"]"; \
	    print "reason = \"Revision B adds 174 registers (the row and result thresholds and the two copies of MARGIN.K), clocked from existing leaves of the tree, so they are sinks that the base lacks, and no clock buffer is added or moved. The other names are the base cells of the replaced logic, which the ECO removed because they drive nothing in revision B: gates, repair buffers and the antenna diodes on their nets.\""; \
	    print "except = ["; \
	    print "    \"u_peak_tracker.row_threshold*\","; \
	    print "    \"u_peak_tracker.result_threshold*\","; \
	    print "    \"u_regfile.margin*\","; \
	    print "    \"u_sequencer.coarse_margin*\","; \
	} \
	NF { print "    '"'"'" $$1 "'"'"',"; count++ } \
	END { print "]"; if (count == 0) exit 1 }' $(REVB_FLOW)/eco_removed.txt > $(REVB_FROZEN).new
	mv $(REVB_FROZEN).new $(REVB_FROZEN)
	@echo "$(REVB_FROZEN): $$(grep -c "^    '" $(REVB_FROZEN)) removed cells excepted"

# every spare of the base in place and still tied on revision B's layout
.PHONY: revb-spares test-revb-spares
revb-spares: $(ECO_DB)
	$(REVB_MAKE) CHECKS=$(REVB_CHECKS) SPARES_DEF=$(REVB_DEF) SPARES_LIST=$(ECO_BASE)/spares.txt \
	    SPARES_REFERENCE=$(ECO_BASE_DEF) spares

test-revb-spares: $(ECO_DB)
	$(REVB_MAKE) CHECKS=$(REVB_CHECKS) SPARES_DEF=$(REVB_DEF) SPARES_LIST=$(ECO_BASE)/spares.txt test-spares

# own checks on the revision-B layout
revb-checks: $(ECO_DB)
	$(REVB_MAKE) CHECKS=$(REVB_CHECKS) SCAN_NETLIST=$(REVB_FLOW)/ddmc.v SCAN_REPORT=$(REVB_FLOW)/eco_scan.rpt \
	    SCAN_OUT=$(REVB_CHECKS)/scan scan-shift
	$(REVB_MAKE) CHECKS=$(REVB_CHECKS) RESET_NETLIST=$(REVB_FLOW)/ddmc.v RESET_OUT=$(REVB_CHECKS)/reset reset-check-netlist
	$(REVB_MAKE) CHECKS=$(REVB_CHECKS) CLOCK_DEF=$(REVB_DEF) CLOCK_OUT=$(REVB_CHECKS)/clock clock-report
