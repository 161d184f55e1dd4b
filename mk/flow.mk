BUILD           ?= build/flow

# The layout runs at the RTL's default size, which sign-off and the
# equivalence proof read: the read quotas need 416 entries for a 500-cycle
# round trip (run record on the tracker size).
TRACKER_ENTRIES ?= 416
RTL_FILES       ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC        ?= constraints/func.sdc
SDC_SHIFT       ?= constraints/shift.sdc

# PDK
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
THRESHOLDS   := RVT LVT SLVT
SRAM_MACROS  := fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64

cell_libs = $(foreach vt,$(THRESHOLDS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

# The SRAM views come last: the first file sets the units (ps, fF).
LIBERTY_SS := $(call cell_libs,SS) $(SRAM_MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF   := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
              $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
              $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEFS  := $(SRAM_MACROS:%=$(LEF_DIR)/%.lef)

# Units kept apart in the counting run of synthesis. The clock unit stays
# flat because the constraints name pins inside it.
UNIT_MODULES := niu_port_a niu_port_b niu_admission niu_packetizer niu_tracker \
                niu_tracker_ram niu_rsp_ingress niu_rsp_buffer_a niu_rsp_buffer_b \
                niu_release_a niu_release_b niu_release_ctrl niu_ring_node niu_regs

export PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_LEFS LIBERTY_SS SDC_FUNC DESIGN_TOP

# STAMPS
# A stage rebuilds only when the content of its inputs changes, not their
# dates: its stamp holds the sum of the inputs and is rewritten only when
# that sum differs.
STAMPS := $(BUILD)/stamps

# $(call stamp,FILES,WORDS): the sum of the files' content and some words.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1) | sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs of $(@F:.sha=) changed"; fi
endef

FORCE:
.PHONY: FORCE synth floorplan place unit-counts

# SYNTHESIS
NETLIST := $(BUILD)/synth/$(DESIGN_TOP).v

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(RTL_FILES) TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(LIBERTY_SS) $(SYNTH_VERSION))

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(@D)/rtl.f
	@echo "synthesis, TRACKER_ENTRIES=$(TRACKER_ENTRIES): $(@D)/synth.log"
	@$(call run_synth,$(@D),$(@D)/rtl.f,TRACKER_ENTRIES=$(TRACKER_ENTRIES),$(@D)/synth.log) \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|ERROR' $(@D)/synth.log || true

synth: $(NETLIST)

# A second synthesis with the units kept as modules, for the cell count per
# unit. Its netlist is only counted.
UNIT_DIR := $(BUILD)/synth_units

unit-counts: $(STAMPS)/synth.sha
	@mkdir -p $(UNIT_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(UNIT_DIR)/rtl.f
	@echo "synthesis by unit, TRACKER_ENTRIES=$(TRACKER_ENTRIES): $(UNIT_DIR)/synth.log"
	@$(call run_synth,$(UNIT_DIR),$(UNIT_DIR)/rtl.f,TRACKER_ENTRIES=$(TRACKER_ENTRIES),$(UNIT_DIR)/synth.log,$(UNIT_MODULES)) \
	    || { tail -20 $(UNIT_DIR)/synth.log; exit 1; }
	@python3 scripts/count_cells.py $(UNIT_DIR)/$(DESIGN_TOP).v > $(UNIT_DIR)/counts.txt
	@cat $(UNIT_DIR)/counts.txt

# LAYOUT STAGES
FLOORPLAN_ODB := $(BUILD)/2_floorplan.odb
PLACE_ODB     := $(BUILD)/3_place.odb
FLOORPLAN_TCL := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
                 flow/macros.tcl flow/pins.tcl flow/pin_order.csv flow/pdn.tcl flow/scan_swap.tcl
PLACE_TCL     := flow/settings.tcl flow/setup.tcl flow/place.tcl \
                 flow/scan_stitch.tcl flow/report.tcl

$(STAMPS)/floorplan.sha: FORCE | $(NETLIST)
	$(call stamp,$(NETLIST) $(SDC_FUNC) $(FLOORPLAN_TCL) tools/tools.mk,$(LAYOUT_VERSION) $(PLATFORM_DIR) $(LIBERTY_SS) $(CELL_LEFS) $(SRAM_LEFS))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sha
	@mkdir -p $(BUILD)/logs
	@echo "floorplan: $(BUILD)/logs/2_floorplan.log"
	@NETLIST=$(NETLIST) STAGE_INPUT=netlist BUILD_DIR=$(BUILD) \
	    $(call run_layout,flow/floorplan.tcl,$(BUILD)/logs/2_floorplan.log) \
	    || { tail -30 $(BUILD)/logs/2_floorplan.log; exit 1; }
	@grep -E '^(FLOORPLAN|PINS|SCAN)' $(BUILD)/logs/2_floorplan.log

floorplan: $(FLOORPLAN_ODB)

$(STAMPS)/place.sha: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$(FLOORPLAN_ODB) $(SDC_FUNC) $(PLACE_TCL) tools/tools.mk,$(LAYOUT_VERSION) $(PLATFORM_DIR) $(LIBERTY_SS))

$(PLACE_ODB): $(STAMPS)/place.sha
	@mkdir -p $(BUILD)/logs
	@echo "placement: $(BUILD)/logs/3_place.log"
	@STAGE_INPUT=$(FLOORPLAN_ODB) BUILD_DIR=$(BUILD) \
	    $(call run_layout,flow/place.tcl,$(BUILD)/logs/3_place.log) \
	    || { tail -30 $(BUILD)/logs/3_place.log; exit 1; }
	@grep -E '^STAGE' $(BUILD)/logs/3_place.log

# The DEF and the netlist come with the database.
$(BUILD)/2_floorplan.def: $(FLOORPLAN_ODB) ;
$(BUILD)/3_place.def $(BUILD)/3_place.v: $(PLACE_ODB) ;

place: $(PLACE_ODB)
