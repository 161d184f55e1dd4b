# HAND-OFF VIEWS
# Every view of the final layout in $(BUILD), in one folder. The layout
# stages are not remade here, so build them first (make gds).
HANDOFF         ?= $(BUILD)/handoff
HANDOFF_WORK    ?= $(HANDOFF)_work
HANDOFF_THREADS ?= 4
PIN_ORDER       ?= flow/pin_order.csv
HANDOFF_CORNERS := SS FF
COMMA           := ,

# A model that differs from the flat layout by more than 5 ps at a port
# fails, half the hold uncertainty.
HANDOFF_LIMIT_PS ?= 5

HANDOFF_INPUTS := $(FINAL_ODB) $(BUILD)/6_final.def $(BUILD)/6_final.v $(FINAL_GDS) \
                  $(HANDOFF_CORNERS:%=$(BUILD)/spef/%.spef)

# $(call handoff_model,CORNER): the Liberty model at one corner, in a
# session of its own, then its area, leakage and arc check.
define handoff_model
	@echo "model at $(1): $(HANDOFF_WORK)/logs/model_$(1).log"
	@HANDOFF_CORNER=$(1) HANDOFF_DB=$(FINAL_ODB) HANDOFF_LIBERTY='$(LIBERTY_$(1))' \
	    HANDOFF_SDC=$(HANDOFF_WORK)/func_views.sdc HANDOFF_SPEF=$(BUILD)/spef/$(1).spef \
	    HANDOFF_WORK=$(HANDOFF_WORK) $(call run_layout,flow/handoff_model.tcl,$(HANDOFF_WORK)/logs/model_$(1).log) \
	    || { tail -20 $(HANDOFF_WORK)/logs/model_$(1).log; exit 1; }
	@python3 scripts/handoff_liberty.py --model $(HANDOFF_WORK)/$(DESIGN_TOP)_$(1).raw.lib \
	    --power $(HANDOFF_WORK)/power_$(1).rpt --expected $(HANDOFF_WORK)/arcs_$(1).txt \
	    --lef $(HANDOFF)/$(DESIGN_TOP).lef --output $(HANDOFF)/$(DESIGN_TOP)_$(1).lib
endef

# $(call compare_session,VIEW,CORNER): port slacks of the model or of the
# flat layout at one corner.
define compare_session
	@COMPARE_VIEW=$(1) COMPARE_MODEL=$(HANDOFF)/$(DESIGN_TOP)_$(2).lib COMPARE_WRAPPER=$(HANDOFF_WORK)/wrapper.v \
	    COMPARE_TOP=$(DESIGN_TOP)_wrapper COMPARE_DB=$(FINAL_ODB) COMPARE_LIBERTY='$(LIBERTY_$(2))' \
	    COMPARE_SPEF=$(BUILD)/spef/$(2).spef COMPARE_OUTPUT=$(HANDOFF_WORK)/slack_$(1)_$(2).csv \
	    $(call run_layout,flow/handoff_ports.tcl,$(HANDOFF_WORK)/logs/slack_$(1)_$(2).log) \
	    || { tail -20 $(HANDOFF_WORK)/logs/slack_$(1)_$(2).log; exit 1; }
endef

handoff-views handoff-compare: LAYOUT_THREADS = $(HANDOFF_THREADS)

handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-compare
	@{ echo "layout $(abspath $(BUILD)), repository $$(git describe --always --dirty 2>/dev/null || echo unknown)"; \
	   cd $(HANDOFF) && sha256sum $$(ls | grep -v '^manifest.txt$$'); } > $(HANDOFF)/manifest.txt
	@echo "hand-off views in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"

handoff-views:
	@for file in $(HANDOFF_INPUTS); do \
	    test -e $$file || { echo "hand-off: $$file is missing; build the layout first (make gds BUILD=$(BUILD))"; exit 1; }; \
	done
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)/logs

# LAYOUT, NETLIST AND PARASITICS
	cp $(FINAL_GDS) $(HANDOFF)/$(DESIGN_TOP).gds
	cp $(BUILD)/6_final.def $(HANDOFF)/$(DESIGN_TOP).def
	cp $(FINAL_ODB) $(HANDOFF)/$(DESIGN_TOP).odb
	cp $(BUILD)/6_final.v $(HANDOFF)/$(DESIGN_TOP).v
	$(foreach corner,$(HANDOFF_CORNERS),cp -L $(BUILD)/spef/$(corner).spef $(HANDOFF)/$(DESIGN_TOP)_$(corner).spef;)

# CONSTRAINTS
# The models are written from the functional constraints without
# set_driving_cell, since the driver at the clock port would go into
# every arc.
	cp $(SDC_FUNC) $(HANDOFF)/$(DESIGN_TOP)_func.sdc
	cp $(SDC_SHIFT) $(HANDOFF)/$(DESIGN_TOP)_shift.sdc
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF_WORK)/func_views.sdc
	@if grep -q set_driving_cell $(HANDOFF_WORK)/func_views.sdc; then \
	    echo "hand-off: set_driving_cell is left in $(HANDOFF_WORK)/func_views.sdc"; exit 1; fi

# PIN ORDER
	@if [ -f $(PIN_ORDER) ]; then cp $(PIN_ORDER) $(HANDOFF)/pin_order.csv; \
	else echo "hand-off: $(PIN_ORDER) does not exist, so the hand-off has no pin order table" \
	    "and the view check holds the pins to the outline only"; fi

# ABSTRACT AND NETLIST WITH SUPPLIES
	@echo "abstract: $(HANDOFF_WORK)/logs/abstract.log"
	@HANDOFF_DB=$(FINAL_ODB) HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	    $(call run_layout,flow/handoff_abstract.tcl,$(HANDOFF_WORK)/logs/abstract.log) \
	    || { tail -20 $(HANDOFF_WORK)/logs/abstract.log; exit 1; }
	@python3 scripts/handoff_lef.py --abstract $(HANDOFF_WORK)/$(DESIGN_TOP).abstract.lef \
	    --output $(HANDOFF)/$(DESIGN_TOP).lef

# TIMING MODELS
	$(call handoff_model,SS)
	$(call handoff_model,FF)

# CROSSING SKEW
	@$(MAKE) --no-print-directory -o $(FINAL_ODB) $(HANDOFF_CORNERS:%=crossing-skew-%) \
	    CLOCK_DB=$(FINAL_ODB) CLOCK_SPEF=$(BUILD)/spef SCAN_BUILD=$(HANDOFF_WORK) LAYOUT_THREADS=$(LAYOUT_THREADS)
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF_WORK)/reports/crossing_skew_$(corner).txt $(HANDOFF)/;)
	@for corner in $(HANDOFF_CORNERS); do \
	    echo "$$corner"; sed "/^$$/q" $(HANDOFF_WORK)/reports/crossing_skew_$$corner.txt; \
	done > $(HANDOFF)/crossing_skew_summary.txt

# VIEW CHECK
	@python3 scripts/check_views.py --top $(DESIGN_TOP) --netlist $(HANDOFF)/$(DESIGN_TOP).v \
	    --pg-netlist $(HANDOFF)/$(DESIGN_TOP).pg.v --lef $(HANDOFF)/$(DESIGN_TOP).lef \
	    --liberty $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN_TOP)_%.lib) \
	    $(if $(wildcard $(PIN_ORDER)),--pin-order $(HANDOFF)/pin_order.csv) \
	    > $(HANDOFF)/view_check.txt; status=$$?; cat $(HANDOFF)/view_check.txt; exit $$status

# LIBERTY AGAINST THE FLAT LAYOUT
# The ports of every interface timed with the model in a wrapper and with
# the flat layout and its parasitics, at each corner.
handoff-compare:
	@for corner in $(HANDOFF_CORNERS); do \
	    test -e $(HANDOFF)/$(DESIGN_TOP)_$$corner.lib || { echo "hand-off: no model at $$corner in $(HANDOFF); run make handoff-views"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)/logs
	@python3 scripts/compare_models.py wrapper --liberty $(HANDOFF)/$(DESIGN_TOP)_SS.lib \
	    --top $(DESIGN_TOP)_wrapper --output $(HANDOFF_WORK)/wrapper.v
	$(call compare_session,model,SS)
	$(call compare_session,flat,SS)
	$(call compare_session,model,FF)
	$(call compare_session,flat,FF)
	@python3 scripts/compare_models.py compare --limit $(HANDOFF_LIMIT_PS) --output $(HANDOFF)/model_comparison.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner),$(HANDOFF_WORK)/slack_model_$(corner).csv,$(HANDOFF_WORK)/slack_flat_$(corner).csv)

# SELF-TEST
# A small block's views in tests/cases/handoff_bad, each check run on good
# and on altered inputs: a mismatch must end with 1, an unreadable input
# with 2.
HANDOFF_CASES   := tests/cases/handoff_bad
HANDOFF_SELFTEST = $(BUILD)/handoff_selftest
CHECK_CASE       = python3 scripts/check_views.py --top $(DESIGN_TOP) --netlist $(HANDOFF_CASES)/block.v \
                   --pg-netlist $(HANDOFF_CASES)/block.pg.v
MODEL_CASE       = python3 scripts/handoff_liberty.py --power $(HANDOFF_CASES)/power.rpt \
                   --expected $(HANDOFF_CASES)/arcs.txt --lef $(HANDOFF_CASES)/block.lef \
                   --output $(HANDOFF_SELFTEST)/model.lib

# $(call expect_exit,STATUS,COMMAND,LOG,PATTERN)
define expect_exit
	@$(2) > $(3) 2>&1; status=$$?; \
	if [ $$status -ne $(1) ] || ! grep -E -q '$(4)' $(3); then \
	    cat $(3); echo "FAIL: $(3): exit $$status, where $(1) with '$(4)' was due"; exit 1; fi; \
	echo "exit $(1) as due: $(3)"
endef

handoff-selftest:
	@mkdir -p $(HANDOFF_SELFTEST)
	$(call expect_exit,0,$(CHECK_CASE) --lef $(HANDOFF_CASES)/block.lef --liberty $(HANDOFF_CASES)/block.lib \
	    --pin-order $(HANDOFF_CASES)/pin_order.csv,$(HANDOFF_SELFTEST)/views_good.txt,^view check passes)
	$(call expect_exit,1,$(CHECK_CASE) --lef $(HANDOFF_CASES)/moved_pin.lef --liberty $(HANDOFF_CASES)/block.lib \
	    --pin-order $(HANDOFF_CASES)/pin_order.csv,$(HANDOFF_SELFTEST)/views_moved_pin.txt,pa_rdata\[1\] is listed on the north edge$(COMMA) in the LEF on east)
	$(call expect_exit,1,$(CHECK_CASE) --lef $(HANDOFF_CASES)/block.lef --liberty $(HANDOFF_CASES)/narrow_bus.lib,$(HANDOFF_SELFTEST)/views_narrow_bus.txt,bus noc_rsp_tag is \[2:0\])
	$(call expect_exit,2,$(CHECK_CASE) --lef $(HANDOFF_CASES)/block.lef --liberty $(HANDOFF_CASES)/cut_off.lib,$(HANDOFF_SELFTEST)/views_cut_off.txt,ends inside a group)
	$(call expect_exit,0,$(MODEL_CASE) --model $(HANDOFF_CASES)/block.lib,$(HANDOFF_SELFTEST)/model_good.txt,every port$(COMMA) clock pin and arc)
	$(call expect_exit,1,$(MODEL_CASE) --model $(HANDOFF_CASES)/no_hold.lib,$(HANDOFF_SELFTEST)/model_no_hold.txt,noc_rsp_tag\[2\] has no hold arc)
	$(call expect_exit,1,python3 scripts/compare_models.py compare --limit $(HANDOFF_LIMIT_PS) \
	    --corner SS$(COMMA)$(HANDOFF_CASES)/slack_model.csv$(COMMA)$(HANDOFF_CASES)/slack_flat.csv \
	    --output $(HANDOFF_SELFTEST)/comparison.txt,$(HANDOFF_SELFTEST)/comparison_log.txt,SS NoC input setup: \+12.0 ps at noc_rsp_tag)

.PHONY: handoff handoff-views handoff-compare handoff-selftest
