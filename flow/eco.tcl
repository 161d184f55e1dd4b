set ::clock_tree_built 1
source flow/setup.tcl
source flow/ring_clock_mux.tcl
source flow/report.tcl

# Delay cells for hold, as in the stages before
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
read_spef $::env(ECO_SPEF)

# PLACES BEFORE THE EDIT
array unset location
foreach inst [$block getInsts] {
    set location([$inst getName]) [$inst getLocation]
}

# EDIT
# ECO_EDITS is the ECO's own script. It may change cells and nets and run
# repairs, and it lists in eco_nets the names of the nets whose pins it
# changed.
set eco_nets {}
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
check_placement -verbose

# Every net of a new or moved cell is routed again, beside those listed.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists location($name)] && $location($name) eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend eco_nets [$net getName]
        }
    }
}
set eco_nets [lsort -unique $eco_nets]
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts "ECO [llength $eco_nets] nets routed again"

# DETAILED ROUTE
# The router can stop on a pin without access (DRT-1231) on a net that the
# edit didn't touch. The wires of the nets it names are then destroyed too,
# and the route is run once more.
if {[catch {detailed_route -output_drc $build/reports/eco_drc.rpt} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked {}
    foreach {match inst_name pin_name} [regexp -all -inline {(\S+)/(\S+) } $message] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend blocked [$net getName]
        }
    }
    puts "ECO DRT-1231 on [llength $blocked] nets, routed again"
    detailed_route -output_drc $build/reports/eco_drc.rpt
}

# FILL AND HAND-OFF
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)
write_def [file rootname $::env(ECO_OUTPUT)].def
write_verilog [file rootname $::env(ECO_OUTPUT)].v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef [file rootname $::env(ECO_OUTPUT)].spef
read_spef [file rootname $::env(ECO_OUTPUT)].spef
report_stage eco
