set report_dir $::env(REPORT_DIR)
set corner $::env(CORNER)
file mkdir $report_dir

# DESIGN
foreach required {CLOCK_DB CLOCK_LIBERTY CLOCK_SDC} {
    if {![info exists ::env($required)] || $::env($required) eq ""} {
        error "clock reports: $required is not set"
    }
}
if {![file exists $::env(CLOCK_DB)]} {
    error "clock reports: no database $::env(CLOCK_DB)"
}
read_db $::env(CLOCK_DB)
foreach lib $::env(CLOCK_LIBERTY) {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The tree is judged without the sign-off derates, which stretch every
# arrival by 5% either way and belong to the timing checks.
unset_timing_derate

# PARASITICS
# A SPEF per corner where the layout is routed, else the placement estimate
# with the flow's clock wire setting.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# LIMITS
# The specification's limits in ps. A file named by CLOCK_LIMITS may set
# other values.
set skew_limit 60.0
set crossing_skew_limit 60.0
set insertion_limit(clk_core) 380.0
set insertion_limit(clk_a) 450.0
set insertion_limit(clk_b) 450.0
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
    source $::env(CLOCK_LIMITS)
}

# ARRIVALS
# Each register takes the arrival of the rising source edge that clocks it.
# Behind the ring clock mux clk_core also arrives, since STA can't see that
# the mux blocks it, so a register belongs to the divided or ring clock
# where one arrives and to clk_core only where no other does.
set time_unit [sta::unit_scale time]
set related_clocks {clk_core clk_a clk_b}

proc rising_arrivals {pin} {
    global time_unit
    set arrivals {}
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set iterator [sta::Vertex_path_iterator $vertex rise max]
    while {[$iterator has_next]} {
        set path [$iterator next]
        if {[regexp {\s(\S+) \^ \(clock} [$path tag] -> clock]} {
            set arrival [expr {[$path arrival] / $time_unit}]
            if {![dict exists $arrivals $clock] || $arrival > [dict get $arrivals $clock]} {
                dict set arrivals $clock $arrival
            }
        }
    }
    $iterator finish
    return $arrivals
}

set port_arrival {}
foreach port {clk_core clk_ring} {
    set arrivals [rising_arrivals [sta::get_port_pin [get_ports $port]]]
    if {![dict exists $arrivals $port]} {
        error "clock reports: $port has no clock arrival at its port"
    }
    dict set port_arrival $port [dict get $arrivals $port]
}

# domain($name), arrival($name): the register's clock and its insertion
# delay from the clock's own pin (clk_core for both divided clocks), by the
# database's instance name.
array unset domain
array unset arrival
set macros {}
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    set arrivals [rising_arrivals $pin]
    set clock ""
    foreach candidate {clk_ring clk_a clk_b clk_core} {
        if {[dict exists $arrivals $candidate]} {
            set clock $candidate
            break
        }
    }
    if {$clock eq ""} {
        lappend unclocked $name
        continue
    }
    set root [expr {$clock eq "clk_ring" ? "clk_ring" : "clk_core"}]
    set insertion [expr {[dict get $arrivals $clock] - [dict get $port_arrival $root]}]
    if {[[$inst getMaster] isBlock]} {
        lappend macros [list $name $clock $insertion [$pin port_name]]
        continue
    }
    set domain($name) $clock
    set arrival($name) $insertion
}
if {[array size domain] == 0} {
    error "clock reports: no clocked registers in $::env(CLOCK_DB)"
}
