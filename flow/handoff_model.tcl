set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)

# DESIGN
# One corner a session, since with several loaded a generated clock's
# latency mixes them and the fast model can take slow clock-to-output times.
read_db $::env(HANDOFF_DB)
foreach lib $::env(HANDOFF_LIBERTY) {
    read_liberty $lib
}
set top [[ord::get_db_block] getName]

# CONSTRAINTS
# The functional constraints with the tree built, less set_driving_cell,
# whose clock port driver the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# MODEL
write_timing_model -library_name ${top}_[string tolower $corner] $work/${top}_$corner.raw.lib
report_power -digits 6 > $work/power_$corner.rpt

# CLOCK PINS
# The model has pins only for the clock ports, so a divided clock's checks
# stand against the port that its gate is fed from.
set clock_ports {}
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} {
        dict set clock_pin [get_name $clock] [get_full_name [get_property $clock sources]]
        lappend clock_ports [get_full_name [get_property $clock sources]]
    }
}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        set feeds {}
        foreach pin [get_fanin -to [get_property $clock sources] -startpoints_only] {
            if {[get_full_name $pin] in $clock_ports} {
                lappend feeds [get_full_name $pin]
            }
        }
        if {[llength [lsort -unique $feeds]] != 1} {
            error "hand-off model: clock [get_name $clock] is fed from [llength $feeds] clock ports"
        }
        dict set clock_pin [get_name $clock] [lindex $feeds 0]
    }
}

# EXPECTED ARCS
# The checks and arcs that the flat design times at each port, for the
# post-step to find in the model.
set file [open $work/arcs_$corner.txt w]
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    puts $file "$name port $direction"
    if {$name in $clock_ports} {
        puts $file "$name clock $name"
        continue
    }
    if {$direction eq "input"} {
        foreach {delay check} {max setup min hold} {
            foreach path_end [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_property $path_end endpoint_clock]
                if {$clock ne ""} {
                    puts $file "$name $check [dict get $clock_pin [get_name $clock]]"
                }
            }
        }
    } else {
        foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_property $path_end startpoint_clock]
            if {$clock ne ""} {
                puts $file "$name clock_to_output [dict get $clock_pin [get_name $clock]]"
            }
        }
    }
}
close $file
