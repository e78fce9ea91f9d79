# Revision C: revision B's sources with every eco/revc/*.patch applied after them, in a copy

REVC_BUILD ?= build/revc/src
REVC_SYNTH ?= build/revc/synth
REVC_FLOW ?= build/revc/flow
REVC_NETLIST := $(REVC_SYNTH)/ddmc.v
REVC_PATCHES := $(REVB_PATCHES) $(sort $(wildcard eco/revc/*.patch))

.PHONY: revc-sources revc-synth revc-design

# patched tree, redone when the hash of any base source or patch changes
$(REVC_BUILD).sum: FORCE
	@mkdir -p $(dir $@)
	@{ find $(REVB_SOURCES) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(REVC_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVC_BUILD)/.patched: $(REVC_BUILD).sum
	rm -rf $(REVC_BUILD)
	mkdir -p $(REVC_BUILD)
	cp -r $(REVB_SOURCES) $(REVC_BUILD)/
	@for patch in $(REVC_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(REVC_BUILD) -p1 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@

revc-sources: $(REVC_BUILD)/.patched

# Synthesis with revision B's script, views and constraints, its setup
# margin for placement among locked cells included, so that the two
# netlists differ only where the RTL does.
$(REVC_SYNTH)/rtl.sum: $(REVC_BUILD)/.patched FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(REVC_BUILD)/rtl/*.sv > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REVC_SYNTH)/rtl.f: $(REVC_SYNTH)/rtl.sum
	{ echo $(REVC_BUILD)/rtl/ddmc_pkg.sv; ls $(REVC_BUILD)/rtl/*.sv | grep -v '/ddmc_pkg\.sv$$' | LC_ALL=C sort; } > $@

$(REVC_NETLIST): $(REVC_SYNTH)/rtl.f $(SYNTH_SCRIPT) $(SDC) $(VIEWS) $(REVB_SYNTH)/func.sdc
	$(SYNTH) $(SYNTH_SCRIPT) $(REVC_SYNTH) $(REVC_SYNTH)/rtl.f $(FLOW_BUILD)/views $(REVB_SYNTH)/func.sdc \
	    > $(REVC_SYNTH)/synth.log 2>&1 || { tail -20 $(REVC_SYNTH)/synth.log; exit 1; }

revc-synth: $(REVC_NETLIST) $(REVB_NETLIST)
	@revb=$$($(NETLIST_COUNT) $(REVB_NETLIST)) || { echo "no flip-flops in $(REVB_NETLIST)"; exit 1; }; \
	    revc=$$($(NETLIST_COUNT) $(REVC_NETLIST)) || { echo "no flip-flops in $(REVC_NETLIST)"; exit 1; }; \
	    set -- $$revb $$revc; \
	    printf '%-10s %8s %8s %8s\n' "" "rev B" "rev C" added; \
	    printf '%-10s %8d %8d %+8d\n' cells $$1 $$3 $$(($$3 - $$1)); \
	    printf '%-10s %8d %8d %+8d\n' registers $$2 $$4 $$(($$4 - $$2))

# the design file of revision C, with its paths into the patched copy
$(REVC_FLOW):
	mkdir -p $@

$(REVC_FLOW)/design.json: $(REVC_BUILD)/.patched | $(REVC_FLOW)
	sed -E 's#"(rtl|model|tb|tests)/#"$(REVC_BUILD)/\1/#' $(REVC_BUILD)/design.json > $@

revc-design: $(REVC_FLOW)/design.json
