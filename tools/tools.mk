# Command lines of the synthesis and layout tools. The Makefile and
# mk/flow.mk call these variables and never name a tool.

SYNTH_THREADS  ?= 4
LAYOUT_THREADS ?= 8

# SYNTHESIS
# gatesyn runs the Tcl script tools/synth.tcl; its inputs come by the
# environment. The constraints source /opt/signoff/sdc.tcl, which gatesyn only
# reads from a folder named by -read_dir.
SYNTH_VERSION = $(shell gatesyn --version 2>/dev/null)

# $(call run_synth,OUT_DIR,FILE_LIST,PARAMETERS,LOG[,KEPT_MODULES])
define run_synth
DESIGN_TOP='$(DESIGN_TOP)' \
SYNTH_DIR='$(1)' \
SYNTH_FILE_LIST='$(2)' \
SYNTH_PARAMETERS='$(3)' \
SYNTH_LIBERTY='$(LIBERTY_SS)' \
SYNTH_SDC='$(SDC_FUNC)' \
SYNTH_SDC_DIR=/opt/signoff \
SYNTH_THREADS='$(SYNTH_THREADS)' \
SYNTH_KEEP_UNITS='$(5)' \
gatesyn tools/synth.tcl > '$(4)' 2>&1
endef

# LAYOUT
# laypnr takes OpenROAD's Tcl; the flow scripts in flow/ read their inputs
# from the environment that mk/flow.mk exports.
LAYOUT_VERSION = $(shell laypnr --version 2>/dev/null)

# $(call run_layout,SCRIPT,LOG)
define run_layout
laypnr -no_init -no_splash -threads $(LAYOUT_THREADS) -exit '$(1)' > '$(2)' 2>&1
endef

# VERSIONS
tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions

# SIMULATION
-include tools/scan_shift.mk
-include tools/sim.mk
