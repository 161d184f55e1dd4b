set view $::env(COMPARE_VIEW)

# DESIGN
# The model stands in a wrapper of one instance.
if {$view eq "model"} {
    read_liberty $::env(COMPARE_MODEL)
    read_verilog $::env(COMPARE_WRAPPER)
    link_design $::env(COMPARE_TOP)
} else {
    read_db $::env(COMPARE_DB)
    foreach lib $::env(COMPARE_LIBERTY) {
        read_liberty $lib
    }
}
read_sdc flow/handoff_ports.sdc

# The model holds the SRAMs' own derate of the functional constraints, so
# the flat layout gets it here.
if {$view eq "flat"} {
    set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeram_256x128 */fakeregfile_128x64}]
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
    read_spef $::env(COMPARE_SPEF)
}

# SLACK AT EACH PORT
# The worst setup and hold slack of the paths from an input or to an
# output, in ps; a port with no such path gets "-".
proc worst_slack {direction port delay} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst ""
    foreach path_end [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [expr {$worst eq "" ? "-" : [format %.2f $worst]}]
}

set file [open $::env(COMPARE_OUTPUT) w]
puts $file "port,direction,setup_ps,hold_ps"
foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    puts $file [join [list [get_full_name $port] $direction [worst_slack $direction $port max] \
        [worst_slack $direction $port min]] ,]
}
close $file
