DESIGN_TOP := etsch_niu

.DEFAULT_GOAL := place

include tools/tools.mk
include mk/flow.mk
include tools/equiv.mk
include mk/scan.mk
include mk/layout.mk
include mk/handoff.mk

# MODEL CHECKS
include mk/model.mk

include mk/rates.mk
include mk/fanin.mk

# FLOORPLAN RULES
# Pins, macros, keep-outs and layers are held on the placed layout, and
# utilization on the final one, which make utilization reads in the own
# checks. The outline's 62% was sized on the routed area, and the clock
# tree, hold buffers and ECO cells are not placed yet after placement.
FLOORPLAN_RULES = python3 scripts/check_floorplan.py --settings flow/settings.tcl \
    --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) --pending signoff/pending

floorplan-rules: $(BUILD)/3_place.def $(BUILD)/6_final.def
	$(FLOORPLAN_RULES) --def $(BUILD)/3_place.def --utilization-def $(BUILD)/6_final.def \
	    --pin-order flow/pin_order.csv

# The rules check must reject a layout that breaks them: exit 1, as opposed
# to 2 for inputs that it can't read. Each utilization case lies 0.1 point
# outside the band and breaks no other rule. A miss that the pending list
# names with a reason passes, and one named without a reason can't be
# judged.
floorplan-rules-selftest:
	@mkdir -p $(BUILD)
	@python3 scripts/check_floorplan.py --settings tests/cases/floorplan_bad/settings.tcl \
	    --lef $(CELL_LEFS) $(SRAM_LEFS) --def tests/cases/floorplan_bad/bad.def \
	    --pending tests/cases/floorplan_utilization/pending_empty \
	    > $(BUILD)/floorplan_bad.txt 2>&1; status=$$?; cat $(BUILD)/floorplan_bad.txt; \
	if [ $$status -ne 1 ]; then echo "floorplan rules ended with $$status on the bad layout"; exit 1; fi
	@echo "floorplan rules rejected the bad layout as they must"
	$(call expect_failure,$(FLOORPLAN_RULES) --def tests/cases/floorplan_utilization/low.def \
	    --pending tests/cases/floorplan_utilization/pending_empty > $(BUILD)/floorplan_utilization_low.txt 2>&1,$(BUILD)/floorplan_utilization_low.txt,^FAIL utilization 61.4% is outside)
	$(call expect_failure,$(FLOORPLAN_RULES) --def tests/cases/floorplan_utilization/high.def \
	    --pending tests/cases/floorplan_utilization/pending_empty > $(BUILD)/floorplan_utilization_high.txt 2>&1,$(BUILD)/floorplan_utilization_high.txt,^FAIL utilization 62.6% is outside)
	$(FLOORPLAN_RULES) --def tests/cases/floorplan_utilization/high.def \
	    --pending tests/cases/floorplan_utilization/pending_listed > $(BUILD)/floorplan_utilization_listed.txt 2>&1
	@grep -q '^note: pending (floorplan:utilization): utilization 62.6%' $(BUILD)/floorplan_utilization_listed.txt \
	    || { cat $(BUILD)/floorplan_utilization_listed.txt; echo "FAIL: the listed miss was not shown as pending"; exit 1; }
	@$(FLOORPLAN_RULES) --def tests/cases/floorplan_utilization/high.def \
	    --pending tests/cases/floorplan_utilization/pending_unreasoned > $(BUILD)/floorplan_utilization_unreasoned.txt 2>&1; \
	status=$$?; if [ $$status -ne 2 ]; then cat $(BUILD)/floorplan_utilization_unreasoned.txt; \
	echo "floorplan rules ended with $$status on a pending row without a reason"; exit 1; fi
	@echo "floorplan rules showed the listed miss as pending and refused the row without a reason"

# CONGESTION MAP
# Overflowing gcell edges of the global route by layer and region, with the
# route guides of the same route. The adjustment is the one of flow/route.tcl.
GRT_ADJUSTMENT := 0.25

congestion-map: $(BUILD)/5_route.odb
	@STAGE_INPUT=$(BUILD)/5_1_grt.odb GUIDE_FILE=$(BUILD)/5_1_grt.guide \
	    $(call run_layout,flow/guides.tcl,$(BUILD)/logs/5_1_guides.log) \
	    || { tail -10 $(BUILD)/logs/5_1_guides.log; exit 1; }
	python3 scripts/congestion_map.py --congestion $(BUILD)/reports/grt_congestion.rpt \
	    --def $(BUILD)/3_place.def --lef $(TECH_LEF) $(SRAM_LEFS) --guides $(BUILD)/5_1_grt.guide \
	    --pin-order flow/pin_order.csv --adjustment $(GRT_ADJUSTMENT) \
	    --image $(BUILD)/reports/congestion_map.png > $(BUILD)/reports/congestion_map.txt
	@cat $(BUILD)/reports/congestion_map.txt

.PHONY: congestion-map

# LAYOUT RESULT
# Negative slack in any mode or at any corner of the final stage, or router
# violations, fail unless signoff/pending lists them under their own key.
LAYOUT_RESULT = python3 scripts/check_layout_result.py $(addprefix --summary ,$(FINAL_SUMMARIES))

layout-result: $(BUILD)/6_final.odb
	$(LAYOUT_RESULT) --reports $(BUILD)/reports --logs '$(BUILD)/logs/6_final*.log'

# Each case folder holds the final stage's summaries, its log and a pending
# list. Only shift_listed may pass, since its one miss is listed.
layout_result_case = $(LAYOUT_RESULT) --reports tests/cases/layout_result_$(1) \
    --logs tests/cases/layout_result_$(1)/final_stage.txt --pending tests/cases/layout_result_$(1)/pending \
    > $(BUILD)/layout_result/$(1).txt 2>&1

layout-result-selftest:
	@mkdir -p $(BUILD)/layout_result
	$(call expect_failure,$(call layout_result_case,negative),$(BUILD)/layout_result/negative.txt,^FAIL etsch_niu:slack:setup/func/SS -12.5 ps)
	$(call expect_failure,$(call layout_result_case,hold_ff),$(BUILD)/layout_result/hold_ff.txt,^FAIL etsch_niu:slack:hold/func/FF -2.4 ps)
	$(call expect_failure,$(call layout_result_case,missing),$(BUILD)/layout_result/missing.txt,can.t check: .*final_shift_ss.summary is missing)
	$(call expect_failure,$(call layout_result_case,unparsed),$(BUILD)/layout_result/unparsed.txt,can.t check: .*final_func_ff.summary has no hold_ps)
	$(call expect_failure,$(call layout_result_case,untimed),$(BUILD)/layout_result/untimed.txt,can.t check: .*final_shift_ff.summary: hold_ps=.*no timed path)
	$(call expect_failure,$(call layout_result_case,unreasoned),$(BUILD)/layout_result/unreasoned.txt,can.t check: .*row etsch_niu:slack:hold/shift/FF has no reason)
	@$(call layout_result_case,shift_listed) || { cat $(BUILD)/layout_result/shift_listed.txt; \
	    echo "FAIL: the layout result check failed a miss that the pending list holds"; exit 1; }
	@grep -q '^pending: etsch_niu:slack:hold/shift/FF -12.6 ps' $(BUILD)/layout_result/shift_listed.txt
	@echo "passed as it must: $(BUILD)/layout_result/shift_listed.txt"

# SIGN-OFF
# Each run gets a folder of its own, since a run empties its folder first.
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml

# Coverage joined at RTL freeze.
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

signoff-early: $(BUILD)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_place.def --out build/signoff/early

# The release run: the layout to GDS, the whole sign-off on it with its
# figures written to runs/signoff.csv, the project's own checks of what the
# sign-off doesn't measure, and the hand-off views. Each step runs even when
# an earlier one fails, so that one run reports every miss, and the target
# fails if any of them did. Not part of CI. The sign-off writes its figures
# to runs/signoff.csv. It refuses to judge by the release bars in the same
# run, so with nothing in signoff/pending and that file committed from a
# run of the same commit, 'make signoff RELEASE=1' judges by them instead.
SIGNOFF_MODE = $(if $(RELEASE),--release,--record)

signoff: gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(BUILD) -j 6 $(SIGNOFF_MODE) --out build/signoff/$(DESIGN_TOP) \
	    || { echo "sign-off: exit $$?"; status=1; }; \
	$(MAKE) --no-print-directory -k own-checks || { echo "own checks: failed"; status=1; }; \
	$(MAKE) --no-print-directory handoff || { echo "hand-off views: failed"; status=1; }; \
	exit $$status

# The own checks read the final layout: its netlist, database, parasitics
# and DEF.
OWN_CHECK_LAYOUT = SCAN_NETLIST=$(BUILD)/6_final.v CLOCK_DB=$(BUILD)/6_final.odb \
    CLOCK_SPEF=$(BUILD)/spef LAYOUT_DEF=$(BUILD)/6_final.def

own-checks: final
	$(MAKE) $(OWN_CHECK_LAYOUT) scan-shift reset-check clock-reports slvt-share utilization \
	    floorplan-rules layout-result

# CONTINUOUS INTEGRATION
# The self-test of the equivalence proof takes about seven minutes and stays
# out of CI; runs/ records its result.
CI_SELFTESTS := floorplan-rules-selftest layout-result-selftest reset-check-selftest \
                layout-targets-selftest bench-starts-selftest noc-model-selftest handoff-selftest \
                chunk-alloc-selftest

ci: signoff-function reset-check bench-starts bench-fourstate mutant-kills chunk-alloc read-rates bench-sizes $(CI_SELFTESTS) place floorplan-rules signoff-early \
    final layout-result final-equivalence

# CI proves the last netlist of the flow, so the proof waits for it.
final-equivalence: $(BUILD)/6_final.v
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD)/6_final.v

.PHONY: ci floorplan-rules floorplan-rules-selftest layout-result layout-result-selftest \
        signoff-function signoff-early signoff own-checks final-equivalence

# BUILD FOLDER
clean:
	rm -rf $(BUILD)

.PHONY: clean
