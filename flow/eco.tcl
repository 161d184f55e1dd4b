# ECO ON THE ROUTED DATABASE
# One round at one corner in one mode, as hold repair runs elsewhere: the
# extracted wires of the routed layout, the edits of ECO_EDITS, then only
# the touched nets routed again. Runs between detailed routing and the
# final stage, which fills and extracts the result.
set corner $::env(ECO_CORNER)       ;# SS or FF
set mode $::env(ECO_MODE)           ;# func or shift
set ::env(LIBERTY_SS) $::env(LIBERTY_$corner)
if {$mode eq "shift"} {
    set ::env(SDC_FUNC) $::env(SDC_SHIFT)
}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl

# Delay cells for hold, as in the stages before
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set block [ord::get_db_block]
set stage $::env(STAGE_NAME)_${mode}_[string tolower $corner]

# PARASITICS
# From the routed wires, with the kit's extraction rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage ${stage}_before

# PLACES AND CELLS BEFORE THE EDIT
# A resized cell keeps its place but not its pins, so its nets are routed
# again too.
proc place_and_cell {inst} {
    return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
array unset location
foreach inst [$block getInsts] {
    set location([$inst getName]) [place_and_cell $inst]
}

# EDIT
# ECO_EDITS is the round's own script. It may change cells and nets and run
# repairs, and it lists in eco_nets the names of the nets whose pins it
# changed.
set eco_nets {}
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)
detailed_placement
check_placement -verbose

# Every net of a new, moved or resized cell is routed again, beside those
# listed.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists location($name)] && $location($name) eq [place_and_cell $inst]} continue
    incr changed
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
puts "ECO $stage: $changed new, moved or resized cells, [llength $eco_nets] nets routed again"

# DETAILED ROUTE
# The router can stop on a pin without access (DRT-1231) on a net that the
# edit didn't touch. The wires of the nets it names are then destroyed too,
# and the route is run once more.
set drc_report $build/reports/${stage}_drc.rpt
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -skip_antennas} message]} {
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
    detailed_route -output_drc $drc_report -droute_end_iter 64 -skip_antennas
}

# HAND-OFF
# Written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage $stage
