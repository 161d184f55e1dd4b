source flow/settings.tcl
set_thread_count $thread_count

set platform $::env(PLATFORM_DIR)

# DESIGN
# A stage starts from the netlist or from the database of the stage before.
if {$::env(STAGE_INPUT) eq "netlist"} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(LIBERTY_SS) {
        read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
} else {
    read_db $::env(STAGE_INPUT)
    foreach lib $::env(LIBERTY_SS) {
        read_liberty $lib
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# CONSTRAINTS
read_sdc $::env(SDC_FUNC)


# WIRES
# The platform's clock wire value (51 ohm/um) is far above the upper layers
# that the trunk and the tree use, so clock wires are estimated on M5.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# CELLS
# No new plain flops after the scan swap, no latches or falling-edge flops,
# and no narrow xp cells, which crowd the pin access.
set_dont_use {
    DFF*_ASAP7_75t_*
    DHL*_ASAP7_75t_*
    DLL*_ASAP7_75t_*
    SDFL*_ASAP7_75t_*
    ICG*_ASAP7_75t_*
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
}

set build $::env(BUILD_DIR)
