# REGISTER FAN-IN
# The registers that chosen registers' next states read, in the RTL and in
# a netlist, both read by Yosys (scripts/register_fanin.py). It finds where
# the netlist reads other registers than the RTL, such as registers that
# synthesis joined because they are equal from reset on.
FANIN_BUILD   ?= build/fanin
FANIN_NETLIST ?= $(BUILD)/synth/$(DESIGN_TOP).v
FANIN_REGS    ?= write_turn look_grant[1] info_entry[0] u_release_a_write.cur_tried \
                 u_release_b_write.cur_tried u_tracker.take_q u_tracker.g_class[1].u_select.pointer[0]

register-fanin:
	@mkdir -p $(FANIN_BUILD)
	@TMPDIR=/tmp yosys -q -l $(FANIN_BUILD)/rtl.log -p 'read_verilog -sv -lib $(wildcard models/*.v models/*.sv); read_slang --top $(DESIGN_TOP) --compat=vcs --ignore-assertions --ignore-timing --timescale 1ns/1ps -Irtl -G TRACKER_ENTRIES=$(TRACKER_ENTRIES) $(RTL_FILES); hierarchy -top $(DESIGN_TOP); proc; flatten; opt_clean; write_json $(FANIN_BUILD)/rtl.json' > /dev/null
	@TMPDIR=/tmp yosys -q -l $(FANIN_BUILD)/netlist.log -p '$(foreach lib,$(LIBERTY_SS),read_liberty -lib $(lib);) read_verilog $(FANIN_NETLIST); hierarchy -top $(DESIGN_TOP); write_json $(FANIN_BUILD)/netlist.json' > /dev/null
	@echo "netlist: $(FANIN_NETLIST)"
	@python3 scripts/register_fanin.py $(FANIN_BUILD)/rtl.json $(FANIN_BUILD)/netlist.json $(FANIN_REGS)

.PHONY: register-fanin
