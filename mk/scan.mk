SCAN_BUILD    ?= build/scan
SCAN_NETLIST  ?= $(BUILD)/3_place.v
SCAN_CHAINS   ?= $(BUILD)/scan_chains.txt
SCAN_ORDER    ?= $(BUILD)/scan_chains.order
SCAN_DB       ?= $(PLACE_ODB)
CLOCK_DB      ?= $(BUILD)/4_cts.odb
CLOCK_SPEF    ?=
LAYOUT_DEF    ?= $(BUILD)/3_place.def
CELL_MODELS   ?= $(PLATFORM_DIR)/verilog/stdcell
CLOCK_CORNERS := SS FF

# The SRAM views have one corner only, so the fast list reuses them.
LIBERTY_FF := $(call cell_libs,FF) $(SRAM_MACROS:%=$(LIB_DIR)/%.lib)

# $(call expect_failure,COMMAND,LOG,PATTERN): the command must fail, and its
# log must show the pattern, so that a check that can't run is not taken
# for one that rejected the input.
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1); then tail -20 $(2); echo "FAIL: $(2): a bad input passed"; exit 1; fi
	@grep -E -q '$(3)' $(2) || { tail -20 $(2); echo "FAIL: $(2): failed without '$(3)'"; exit 1; }
	@echo "rejected as it must: $(2)"
endef

# SCAN SHIFT
SCAN_SHIFT = python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
    --models models --simulator '$(SCAN_SHIFT_SIMULATOR)'

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --work $(SCAN_BUILD)/shift

# One chain is opened in a copy of the netlist.
scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_ORDER)
	@mkdir -p $(SCAN_BUILD)/shift_cut
	python3 tests/cases/scan_shift_cut/cut_chain.py --netlist $(SCAN_NETLIST) \
	    --order $(SCAN_ORDER) --output $(SCAN_BUILD)/shift_cut/netlist.v
	$(call expect_failure,$(SCAN_SHIFT) --netlist $(SCAN_BUILD)/shift_cut/netlist.v \
	    --work $(SCAN_BUILD)/shift_cut > $(SCAN_BUILD)/shift_cut.txt 2>&1,$(SCAN_BUILD)/shift_cut.txt,^15 of 16 chains)

# SCAN STITCH
# The stitch runs inside placement. Its self-test clocks one flop from
# another flop on a copy of the placed database, and the stitch must stop.
scan-stitch-selftest: $(SCAN_DB)
	@mkdir -p $(SCAN_BUILD)/stitch_bad
	$(call expect_failure,STAGE_INPUT=$(SCAN_DB) BUILD_DIR=$(SCAN_BUILD)/stitch_bad \
	    $(call run_layout,tests/cases/scan_stitch_register_clock/run.tcl,$(SCAN_BUILD)/stitch_bad.log),$(SCAN_BUILD)/stitch_bad.log,has its clock from register)

# The chains are ordered again after the tree. Its self-test opens one
# chain in a copy of the placed database, and the reorder must stop.
scan-reorder-selftest: $(SCAN_DB) $(SCAN_ORDER)
	@mkdir -p $(SCAN_BUILD)/reorder_cut
	$(call expect_failure,STAGE_INPUT=$(SCAN_DB) BUILD_DIR=$(SCAN_BUILD)/reorder_cut SCAN_ORDER=$(SCAN_ORDER) \
	    $(call run_layout,tests/cases/scan_reorder_cut/run.tcl,$(SCAN_BUILD)/reorder_cut.log),$(SCAN_BUILD)/reorder_cut.log,chain 3 breaks at the scan input of)

# CLOCK TREES
# Each corner is read in a session of its own.
clock_session = CLOCK_DB=$(1) CLOCK_LIBERTY='$(LIBERTY_$(2))' CLOCK_SDC=$(SDC_FUNC) \
    CLOCK_SPEF='$(if $(CLOCK_SPEF),$(CLOCK_SPEF)/$(2).spef)' CLOCK_LIMITS='$(5)' \
    CORNER=$(2) REPORT_DIR=$(3) $(call run_layout,$(4),$(3)/$(notdir $(basename $(4)))_$(2).log)

clock-tree-%: $(CLOCK_DB)
	@mkdir -p $(SCAN_BUILD)/reports
	@$(call clock_session,$(CLOCK_DB),$*,$(SCAN_BUILD)/reports,flow/report_clocks.tcl) \
	    || { tail -12 $(SCAN_BUILD)/reports/report_clocks_$*.log; exit 1; }
	@cat $(SCAN_BUILD)/reports/clocks_$*.txt

crossing-skew-%: $(CLOCK_DB)
	@mkdir -p $(SCAN_BUILD)/reports
	@$(call clock_session,$(CLOCK_DB),$*,$(SCAN_BUILD)/reports,flow/report_crossing_skew.tcl) \
	    || { tail -12 $(SCAN_BUILD)/reports/report_crossing_skew_$*.log; exit 1; }
	@sed "/^$$/q" $(SCAN_BUILD)/reports/crossing_skew_$*.txt

clock-reports: $(CLOCK_CORNERS:%=clock-tree-%) $(CLOCK_CORNERS:%=crossing-skew-%)

# Limits of 1 ps, and a copy of the tree with six delay cells on one clk_a
# leaf. The fast corner is used because its tree meets the real limits.
clock-reports-selftest: $(CLOCK_DB)
	@mkdir -p $(SCAN_BUILD)/tight $(SCAN_BUILD)/skewed
	$(call expect_failure,$(call clock_session,$(CLOCK_DB),FF,$(SCAN_BUILD)/tight,flow/report_clocks.tcl,tests/cases/clock_limits_tight/limits.tcl),$(SCAN_BUILD)/tight/report_clocks_FF.log,clock trees FAIL)
	$(call expect_failure,$(call clock_session,$(CLOCK_DB),FF,$(SCAN_BUILD)/tight,flow/report_crossing_skew.tcl,tests/cases/clock_limits_tight/limits.tcl),$(SCAN_BUILD)/tight/report_crossing_skew_FF.log,crossing skew FAILS)
	STAGE_INPUT=$(CLOCK_DB) OUTPUT=$(SCAN_BUILD)/skewed/tree.odb \
	    $(call run_layout,tests/cases/clock_skewed_tree/skew.tcl,$(SCAN_BUILD)/skewed/edit.log) \
	    || { tail -5 $(SCAN_BUILD)/skewed/edit.log; exit 1; }
	$(call expect_failure,$(call clock_session,$(SCAN_BUILD)/skewed/tree.odb,FF,$(SCAN_BUILD)/skewed,flow/report_clocks.tcl),$(SCAN_BUILD)/skewed/report_clocks_FF.log,^clk_a .* FAIL)
	$(call expect_failure,$(call clock_session,$(SCAN_BUILD)/skewed/tree.odb,FF,$(SCAN_BUILD)/skewed,flow/report_crossing_skew.tcl),$(SCAN_BUILD)/skewed/report_crossing_skew_FF.log,^clk_core to clk_a .* [1-9][0-9]* over the limit)

# LAYOUT TARGETS
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS)

slvt-share: $(LAYOUT_DEF)
	python3 scripts/slvt_share.py --def $(LAYOUT_DEF) --lef $(LAYOUT_LEFS)

# The target and its tolerance are the outline's, in the flow's settings,
# which the floorplan rules read too.
UTILIZATION_CHECK = python3 scripts/utilization.py --settings flow/settings.tcl --lef $(LAYOUT_LEFS) \
    --pending signoff/pending

utilization: $(LAYOUT_DEF)
	$(UTILIZATION_CHECK) --def $(LAYOUT_DEF)

layout-targets-selftest:
	@mkdir -p $(SCAN_BUILD)
	$(call expect_failure,python3 scripts/slvt_share.py --def tests/cases/slvt_share_high/high.def \
	    --lef $(LAYOUT_LEFS) > $(SCAN_BUILD)/slvt_high.txt 2>&1,$(SCAN_BUILD)/slvt_high.txt,SLVT share 75.0%.*FAIL)
	$(call expect_failure,$(UTILIZATION_CHECK) --def tests/cases/utilization_low/low.def \
	    --pending tests/cases/floorplan_utilization/pending_empty > $(SCAN_BUILD)/utilization_low.txt 2>&1,$(SCAN_BUILD)/utilization_low.txt,utilization 61.3%.*FAIL)

scan-selftests: scan-shift-selftest scan-stitch-selftest scan-reorder-selftest clock-reports-selftest layout-targets-selftest

.PHONY: scan-shift scan-shift-selftest scan-stitch-selftest scan-reorder-selftest clock-reports clock-reports-selftest \
        slvt-share utilization layout-targets-selftest scan-selftests
