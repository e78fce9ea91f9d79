# Revision B: the base sources with every eco/*.patch applied, in a copy

REVB_BUILD ?= build/revb/src
REVB_SYNTH ?= build/revb/synth
REVB_NETLIST := $(REVB_SYNTH)/ddmc.v
REVB_SOURCES := rtl model tb tests design.json
REVB_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: revb-sources revb-synth FORCE

# patched tree
# The copy is redone when the hash of any base source or patch changes,
# so a touched but unchanged file does not start synthesis again.
$(REVB_BUILD).sum: FORCE
	@mkdir -p $(dir $@)
	@{ find $(REVB_SOURCES) -type f | LC_ALL=C sort | xargs sha256sum; $(if $(REVB_PATCHES),sha256sum $(REVB_PATCHES);) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_BUILD)/.patched: $(REVB_BUILD).sum
	rm -rf $(REVB_BUILD)
	mkdir -p $(REVB_BUILD)
	cp -r $(REVB_SOURCES) $(REVB_BUILD)/
	@for patch in $(REVB_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(REVB_BUILD) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

revb-sources: $(REVB_BUILD)/.patched

# synthesis of the patched RTL, with the base's script, views and constraints
$(REVB_SYNTH)/rtl.sum: $(REVB_BUILD)/.patched FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(REVB_BUILD)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVB_SYNTH)/rtl.f: $(REVB_SYNTH)/rtl.sum
	{ echo $(REVB_BUILD)/rtl/ddmc_pkg.sv; ls $(REVB_BUILD)/rtl/*.sv | grep -v '/ddmc_pkg\.sv$$' | LC_ALL=C sort; } > $@

# The patch is placed among locked base cells and routed round their wires,
# which cost its paths about 0.5 ns at the slow corner against a full
# placement (runs r24 to r26). Revision B is therefore synthesized with
# more setup uncertainty on clk; sign-off still times it against the
# constraints as written. On the respun base, whose clock arrives 0.6 ns
# later, 0.5 ns left 270 endpoints failing and 0.8 ns the fewest (r38).
REVB_SYNTH_MARGIN := 0.8
$(REVB_SYNTH)/func.sdc: constraints/ddmc_func.sdc eco/apply.mk
	@mkdir -p $(dir $@)
	awk -v margin=$(REVB_SYNTH_MARGIN) '$$1 == "set_clock_uncertainty" && $$2 == "-setup" && $$4 == "[get_clocks" && $$5 == "clk]" \
	    { $$3 = $$3 + margin; found++ } { print } END { if (found != 1) exit 1 }' $< > $@.new
	mv $@.new $@

$(REVB_NETLIST): $(REVB_SYNTH)/rtl.f $(SYNTH_SCRIPT) $(SDC) $(VIEWS) $(REVB_SYNTH)/func.sdc
	$(SYNTH) $(SYNTH_SCRIPT) $(REVB_SYNTH) $(REVB_SYNTH)/rtl.f $(FLOW_BUILD)/views $(REVB_SYNTH)/func.sdc \
	    > $(REVB_SYNTH)/synth.log 2>&1 || { tail -20 $(REVB_SYNTH)/synth.log; exit 1; }

# Cells and flip-flops are counted from the two netlists themselves. A
# netlist without flip-flops means a failed read, so the target fails.
NETLIST_COUNT := awk '$$1 ~ /^sky130_/ && $$3 == "(" { cells++; if ($$1 ~ /^sky130_fd_sc_hd__df/) registers++ } \
    END { if (registers == 0) exit 1; print cells, registers }'

revb-synth: $(REVB_NETLIST) $(NETLIST)
	@base=$$($(NETLIST_COUNT) $(NETLIST)) || { echo "no flip-flops in $(NETLIST)"; exit 1; }; \
	    revb=$$($(NETLIST_COUNT) $(REVB_NETLIST)) || { echo "no flip-flops in $(REVB_NETLIST)"; exit 1; }; \
	    set -- $$base $$revb; \
	    printf '%-10s %8s %8s %8s\n' "" base "rev B" added; \
	    printf '%-10s %8d %8d %+8d\n' cells $$1 $$3 $$(($$3 - $$1)); \
	    printf '%-10s %8d %8d %+8d\n' registers $$2 $$4 $$(($$4 - $$2))
