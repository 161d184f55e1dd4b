# Layout stages after placement: clock tree, routing, the final database and
# the GDS. Stamps as in mk/flow.mk: a stage reruns only when the content of
# its inputs changes.

# The SRAM views have one corner only, so the fast list reuses them.
LIBERTY_FF ?= $(call cell_libs,FF) $(SRAM_MACROS:%=$(LIB_DIR)/%.lib)
PYTHON_EXE ?= python3

export LIBERTY_FF SDC_SHIFT

CTS_ODB      := $(BUILD)/4_cts.odb
GRT_ODB      := $(BUILD)/5_4_grt.odb
ROUTE_ODB    := $(BUILD)/5_route.odb
ECO_ODB      := $(BUILD)/5_eco.odb
FINAL_ODB    := $(BUILD)/6_final.odb
FINAL_GDS    := $(BUILD)/6_final.gds
STAGE_TCL    := flow/settings.tcl flow/setup.tcl flow/report.tcl
CTS_TCL      := $(STAGE_TCL) flow/scan_enable.tcl flow/ring_clock_mux.tcl flow/scan_reorder.tcl flow/cts.tcl flow/hold.tcl
ROUTE_TCL    := $(STAGE_TCL) flow/scan_enable.tcl flow/route.tcl flow/hold.tcl
ECO_TCL      := $(STAGE_TCL) flow/eco.tcl flow/eco_timing.tcl flow/eco_slew.tcl
FINAL_TCL    := $(STAGE_TCL) flow/finish.tcl flow/hold.tcl
LAYOUT_WORDS  = $(LAYOUT_VERSION) $(PLATFORM_DIR) $(LIBERTY_SS) $(LIBERTY_FF)

# $(call hold_session,STAGE,INPUT,OUTPUT,PARASITICS,CORNER,MODE,LOG): hold
# at one corner in one mode. With no output the session only reports.
define hold_session
	@echo "hold, $(6) mode at $(5): $(7)"
	@STAGE_NAME=$(1) STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) HOLD_PARASITICS=$(4) HOLD_CORNER=$(5) \
	    HOLD_MODE=$(6) BUILD_DIR=$(BUILD) $(call run_layout,flow/hold.tcl,$(7)) \
	    || { tail -30 $(7); exit 1; }
endef

# $(call eco_round,INPUT,OUTPUT,CORNER,MODE,LOG[,STAGE,EDITS]): one ECO round
# on the routed database at one corner in one mode; the edits are
# flow/eco_timing.tcl unless named.
define eco_round
	@echo "eco, $(4) mode at $(3): $(5)"
	@STAGE_NAME=$(or $(6),eco) STAGE_INPUT=$(1) STAGE_OUTPUT=$(2) ECO_CORNER=$(3) ECO_MODE=$(4) \
	    ECO_EDITS=$(or $(7),flow/eco_timing.tcl) BUILD_DIR=$(BUILD) $(call run_layout,flow/eco.tcl,$(5)) \
	    || { tail -30 $(5); exit 1; }
endef

.PHONY: cts route eco final gds

# CLOCK TREE
# The tree, setup repair and hold at the slow corner, then hold at the fast
# corner in a session of its own.
$(STAMPS)/cts.sha: FORCE | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(SDC_FUNC) $(SDC_SHIFT) $(CTS_TCL) tools/tools.mk,$(LAYOUT_WORDS))

$(CTS_ODB): $(STAMPS)/cts.sha
	@mkdir -p $(BUILD)/logs
	@echo "clock tree: $(BUILD)/logs/4_1_cts.log"
	@STAGE_INPUT=$(PLACE_ODB) BUILD_DIR=$(BUILD) \
	    $(call run_layout,flow/cts.tcl,$(BUILD)/logs/4_1_cts.log) \
	    || { tail -30 $(BUILD)/logs/4_1_cts.log; exit 1; }
	$(call hold_session,cts,$(BUILD)/4_1_cts.odb,$@,placement,FF,func,$(BUILD)/logs/4_2_cts.log)
	@grep -h -E '^(CTS|STAGE)' $(BUILD)/logs/4_[12]_cts.log

$(BUILD)/4_cts.def: $(CTS_ODB) ;

cts: $(CTS_ODB)

# ROUTING
# Global route and repair at the slow corner, then hold on the global routes
# at the fast corner and in shift mode at both, then the detailed route.
$(STAMPS)/route.sha: FORCE | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(SDC_FUNC) $(SDC_SHIFT) $(ROUTE_TCL) tools/tools.mk,$(LAYOUT_WORDS))

$(ROUTE_ODB): $(STAMPS)/route.sha
	@mkdir -p $(BUILD)/logs
	@echo "global route: $(BUILD)/logs/5_1_grt.log"
	@ROUTE_STEP=global STAGE_INPUT=$(CTS_ODB) BUILD_DIR=$(BUILD) \
	    $(call run_layout,flow/route.tcl,$(BUILD)/logs/5_1_grt.log) \
	    || { tail -30 $(BUILD)/logs/5_1_grt.log; exit 1; }
	$(call hold_session,grt,$(BUILD)/5_1_grt.odb,$(BUILD)/5_2_grt.odb,global_routing,FF,func,$(BUILD)/logs/5_2_grt.log)
	$(call hold_session,grt,$(BUILD)/5_2_grt.odb,$(BUILD)/5_3_grt.odb,global_routing,SS,shift,$(BUILD)/logs/5_3_grt.log)
	$(call hold_session,grt,$(BUILD)/5_3_grt.odb,$(GRT_ODB),global_routing,FF,shift,$(BUILD)/logs/5_4_grt.log)
	@echo "detailed route: $(BUILD)/logs/5_5_route.log"
	@ROUTE_STEP=detail STAGE_INPUT=$(GRT_ODB) BUILD_DIR=$(BUILD) \
	    $(call run_layout,flow/route.tcl,$(BUILD)/logs/5_5_route.log) \
	    || { tail -30 $(BUILD)/logs/5_5_route.log; exit 1; }
	@grep -h -E '^(STAGE|ROUTE)' $(BUILD)/logs/5_[1-5]_*.log

$(BUILD)/5_route.def: $(ROUTE_ODB) ;

route: $(ROUTE_ODB)

# ECO
# The last timing misses of the routed layout are repaired on its extracted
# wires, a round for each corner and mode: setup and hold at SS in
# functional mode, then hold at FF, and hold in shift mode at both. A last
# round repairs slew at SS, since hold repair after the slew repair of the
# SS rounds can leave a weak driver on a long wire.
$(STAMPS)/eco.sha: FORCE | $(ROUTE_ODB)
	$(call stamp,$(ROUTE_ODB) $(SDC_FUNC) $(SDC_SHIFT) $(ECO_TCL) tools/tools.mk,$(LAYOUT_WORDS))

$(ECO_ODB): $(STAMPS)/eco.sha
	@mkdir -p $(BUILD)/logs
	$(call eco_round,$(ROUTE_ODB),$(BUILD)/5_6_eco.odb,SS,func,$(BUILD)/logs/5_6_eco_func_ss.log)
	$(call eco_round,$(BUILD)/5_6_eco.odb,$(BUILD)/5_7_eco.odb,FF,func,$(BUILD)/logs/5_7_eco_func_ff.log)
	$(call eco_round,$(BUILD)/5_7_eco.odb,$(BUILD)/5_8_eco.odb,SS,shift,$(BUILD)/logs/5_8_eco_shift_ss.log)
	$(call eco_round,$(BUILD)/5_8_eco.odb,$(BUILD)/5_9_eco.odb,FF,shift,$(BUILD)/logs/5_9_eco_shift_ff.log)
	$(call eco_round,$(BUILD)/5_9_eco.odb,$@,SS,shift,$(BUILD)/logs/5_10_eco_slew_ss.log,eco_slew,flow/eco_slew.tcl)
	@grep -h -E '^(STAGE|ECO)' $(BUILD)/logs/5_[6-9]_eco_*.log $(BUILD)/logs/5_10_eco_*.log

eco: $(ECO_ODB)

# FINAL DATABASE
# Fill, checks and the hand-off files at the slow corner in functional mode,
# then the routed timing at the fast corner and of shift mode at both, from
# the same SPEF. The kit has one set of extraction rules, so the SPEF serves both
# corners, and spef/ names it per corner for the clock reports
# (CLOCK_SPEF=$(BUILD)/spef).
$(STAMPS)/final.sha: FORCE | $(ECO_ODB)
	$(call stamp,$(ECO_ODB) $(SDC_FUNC) $(SDC_SHIFT) $(FINAL_TCL) tools/tools.mk,$(LAYOUT_WORDS))

$(FINAL_ODB): $(STAMPS)/final.sha
	@mkdir -p $(BUILD)/logs
	@echo "final: $(BUILD)/logs/6_final.log"
	@STAGE_INPUT=$(ECO_ODB) BUILD_DIR=$(BUILD) \
	    $(call run_layout,flow/finish.tcl,$(BUILD)/logs/6_final.log) \
	    || { tail -30 $(BUILD)/logs/6_final.log; exit 1; }
	$(call hold_session,final,$@,,$(BUILD)/6_final.spef,FF,func,$(BUILD)/logs/6_final_func_ff.log)
	$(call hold_session,final,$@,,$(BUILD)/6_final.spef,SS,shift,$(BUILD)/logs/6_final_shift_ss.log)
	$(call hold_session,final,$@,,$(BUILD)/6_final.spef,FF,shift,$(BUILD)/logs/6_final_shift_ff.log)
	@grep -h -E '^(STAGE|FINAL)' $(BUILD)/logs/6_final*.log
	@mkdir -p $(BUILD)/spef
	@ln -sf ../6_final.spef $(BUILD)/spef/SS.spef
	@ln -sf ../6_final.spef $(BUILD)/spef/FF.spef

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(FINAL_ODB) ;

# Every session above writes reports/STAGE.summary, and the layout result
# check reads each one named here as MODE/CORNER=STAGE. A session added
# above must be added here too.
FINAL_SUMMARIES := func/SS=final func/FF=final_func_ff shift/SS=final_shift_ss shift/FF=final_shift_ff

final: $(FINAL_ODB)

# GDS
# The SRAM and register file views have no layout; they stay black boxes.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(STAMPS)/gds.sha: FORCE | $(FINAL_ODB)
	$(call stamp,$(BUILD)/6_final.def scripts/gds_merge.py $(CELL_GDS),$(PLATFORM_DIR) $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS))

$(FINAL_GDS): $(STAMPS)/gds.sha
	@echo "gds: $(BUILD)/logs/6_gds.log"
	@$(PYTHON_EXE) scripts/gds_merge.py --def $(BUILD)/6_final.def \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEFS) \
	    --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(DESIGN_TOP) --output $@ \
	    > $(BUILD)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/logs/6_gds.log; exit 1; }
	@cat $(BUILD)/logs/6_gds.log

gds: $(FINAL_GDS)

# PICTURES
# The overview for the README: cell density, macros, straps, the clock trunk
# and the pins, without signal wires. The routed layout and the placement
# density go to runs/ beside it. Each picture is drawn in 128 colours or fewer
# to keep the file small.
LAYOUT_RUN ?= $(notdir $(BUILD))
OVERVIEW    = python3 scripts/layout_overview.py --lef $(CELL_LEFS) $(SRAM_LEFS)

layout-image: $(BUILD)/6_final.def $(BUILD)/3_place.def
	@mkdir -p $(BUILD)/logs
	$(OVERVIEW) --def $(BUILD)/6_final.def --title "Etsch-NIU, routed layout of run $(LAYOUT_RUN)" --output runs/layout.png
	$(OVERVIEW) --def $(BUILD)/3_place.def --no-straps --title "Etsch-NIU, placement density of run $(LAYOUT_RUN)" \
	    --output runs/placement_density.png
	@QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_final.def IMAGE_WIDTH=900 IMAGE_FILE=$(BUILD)/6_final.png \
	    openroad -no_init -no_splash -exit flow/layout_image.tcl > $(BUILD)/logs/6_image.log 2>&1 \
	    || { tail -10 $(BUILD)/logs/6_image.log; exit 1; }
	convert $(BUILD)/6_final.png -colors 64 PNG8:runs/layout_routed.png

.PHONY: layout-image
