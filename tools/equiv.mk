# Reads the variables of mk/flow.mk, so it is included after that file.

EQUIV_BUILD   ?= build/equiv
EQUIV_INPUTS  := $(EQUIV_BUILD)/inputs
EQUIV_WALL    ?= 900
EQUIV_THREADS ?= 4

# The netlist under proof is EQUIV_NETLIST if given, else the newer of the
# final and the placed netlist when the recipe starts. CI writes the final
# netlist in the same make run, so the choice can't be made as make reads
# this file.
EQUIV_NETLIST ?=
EQUIV_LAYOUT  := $(or $(EQUIV_NETLIST),$(BUILD)/3_place.v)

equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach lib,$(LIBERTY_SS),'$(lib)')))

.PHONY: equivalence equivalence-selftest

# SYNTHESIS WITH HINTS
# A second run of the synthesis script writes the inner stages and hints that
# guide the proof. It takes the environment of run_synth, with only the
# script swapped, so that its netlist matches the flow's byte for byte.
$(EQUIV_INPUTS)/hints/hints.lec: $(STAMPS)/synth.sha tools/equiv_synth.tcl
	@rm -rf $(EQUIV_INPUTS)/hints
	@mkdir -p $(EQUIV_BUILD)/synth $(EQUIV_INPUTS)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(EQUIV_BUILD)/synth/rtl.f
	@echo "synthesis with proof hints, TRACKER_ENTRIES=$(TRACKER_ENTRIES): $(EQUIV_BUILD)/synth/synth.log"
	@EQUIV_HINTS=$(abspath $(EQUIV_INPUTS)/hints) \
	    $(subst gatesyn tools/synth.tcl,gatesyn tools/equiv_synth.tcl,$(call run_synth,$(EQUIV_BUILD)/synth,$(EQUIV_BUILD)/synth/rtl.f,TRACKER_ENTRIES=$(TRACKER_ENTRIES),$(EQUIV_BUILD)/synth/synth.log)) \
	    || { tail -20 $(EQUIV_BUILD)/synth/synth.log; exit 1; }
	@test -f $@ || { echo "synthesis wrote no hints.lec"; exit 1; }

# REFERENCE
# scan_out is tied low in the RTL and carries the chains in the layout, so it
# leaves the reference here and the netlist in the recipes below.
$(EQUIV_INPUTS)/ref.v: $(STAMPS)/synth.sha
	@mkdir -p $(EQUIV_INPUTS)
	@echo "reference, TRACKER_ENTRIES=$(TRACKER_ENTRIES): $(EQUIV_BUILD)/ref.log"
	@gatesyn ref --top $(DESIGN_TOP) -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(LIBERTY_SS:%=--lib %) \
	    --remove-port scan_out --findings $(EQUIV_INPUTS)/ref.findings --threads $(EQUIV_THREADS) \
	    -o $@ $(abspath $(RTL_FILES)) > $(EQUIV_BUILD)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_BUILD)/ref.log; rm -f $@; exit 1; }

EQUIV_READY := $(EQUIV_INPUTS)/ref.v $(EQUIV_INPUTS)/hints/hints.lec

# $(call equiv_job,NETLIST,NAME[,SED]): the job file NAME.yaml for
# inputs/NETLIST, with a further edit if given.
define equiv_job
sed -e 's|@NETLIST@|$(1)|' -e 's|@TOP@|$(DESIGN_TOP)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
    -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@NAME@|$(2)|g' \
    $(if $(3),-e '$(3)') tools/equiv_job.yaml > $(EQUIV_BUILD)/$(2).yaml
endef

# $(call equiv_copy,FILE): the netlist under proof, without scan_out, as
# inputs/FILE, and its path in inputs/FILE.source.
define equiv_copy
netlist=$(or $(EQUIV_NETLIST),$$(ls -t $(BUILD)/6_final.v $(BUILD)/3_place.v 2>/dev/null | head -1)) \
    && echo "$$netlist" > $(EQUIV_INPUTS)/$(1).source \
    && echo "netlist: $$netlist" \
    && python3 scripts/drop_ports.py --top $(DESIGN_TOP) --port scan_out $$netlist $(EQUIV_INPUTS)/$(1)
endef

# $(call run_equiv,NAME): the exit status of the job goes to NAME.status.
# The checker refuses paths through links, so the job runs in the real folder.
# The timeout only catches a checker that overruns its own wall budget.
define run_equiv
echo "equivalence to the RTL: $(EQUIV_BUILD)/$(1).out" && cd "$$(realpath $(EQUIV_BUILD))" && start=$$(date +%s) && status=0 \
    && { timeout $$(($(EQUIV_WALL) + 300)) eqcheck --config $(1).yaml > $(1).out 2>&1 || status=$$?; } \
    && echo "$$status $$(($$(date +%s) - start))" > $(1).status \
    && { grep -h 'Verdict' $(1).out || tail -5 $(1).out; }
endef

# PROOF
equivalence: $(EQUIV_READY) $(EQUIV_LAYOUT)
	@$(call equiv_copy,netlist.v)
	@$(call equiv_job,netlist.v,netlist)
	@$(call run_equiv,netlist)
	@read status seconds < $(EQUIV_BUILD)/netlist.status; \
	if [ $$status -ne 0 ]; then echo "FAIL: the check ended with $$status after $$seconds s"; exit 1; fi; \
	echo "$$(cat $(EQUIV_INPUTS)/netlist.v.source) equals the RTL at TRACKER_ENTRIES=$(TRACKER_ENTRIES), proved in $$seconds s"

# SELF-TEST
# One gate of a copy of the netlist computes another function, and the check
# must end with exit 1 (not equivalent). Exit 2 (no answer) fails the test.
# The job leaves out the hints, which only steer the search: a changed gate
# breaks their last step, and the checker spends half its budget there before
# it searches without them (574 s against 297 s on the full netlist).
equivalence-selftest: $(EQUIV_INPUTS)/ref.v $(EQUIV_LAYOUT)
	@$(call equiv_copy,unchanged.v)
	@python3 tests/cases/equivalence_gate_changed/change_gate.py \
	    --netlist $(EQUIV_INPUTS)/unchanged.v --output $(EQUIV_INPUTS)/changed.v
	@rm -f $(EQUIV_INPUTS)/unchanged.v
	@$(call equiv_job,changed.v,changed,/^hints:/d)
	@$(call run_equiv,changed)
	@read status seconds < $(EQUIV_BUILD)/changed.status; \
	if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_BUILD)/changed.out; then \
	    echo "FAIL: the check ended with $$status on the changed netlist, where 1 was due"; exit 1; fi; \
	echo "rejected the changed netlist as it must, in $$seconds s"
