# ============================================================================
# register_port_paths.tcl : worst paths of the register port's changed logic
# ============================================================================

set stage_input $::env(AME_RESULTS)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow load.tcl]
read_spef $::env(AME_PATHS_SPEF)

# ------------------------------------------------------------------ ends
set ends [list \
    "hresp"               [list -to [get_ports hresp]] \
    "hreadyout"           [list -to [get_ports hreadyout]] \
    "hrdata\[7\]"         [list -to [get_ports {hrdata[7]}]] \
    "hwdata\[7\] to flop" [list -from [get_ports {hwdata[7]}]] \
    "BUS_ERROR flop D"    [list -to [get_pins $::env(AME_BUS_ERROR_FLOP)/D]] \
    "BUS_ERROR flop Q"    [list -from [get_pins $::env(AME_BUS_ERROR_FLOP)/CLK]] \
]

puts [format "%-22s %-8s %10s  %s" path check "slack ps" "start -> end"]
foreach {name selection} $ends {
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths {*}$selection -path_delay $side -corner $corner -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "%-22s %-8s %10s" $name [expr {$side eq "max" ? "setup" : "hold"}] "no path"]
            continue
        }
        set path [lindex $paths 0]
        puts [format "%-22s %-8s %10.1f  %s -> %s" $name [expr {$side eq "max" ? "setup SS" : "hold FF"}] \
                     [get_property $path slack] \
                     [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
