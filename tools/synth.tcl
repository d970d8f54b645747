# ============================================================================
# synth.tcl : gatesyn script for the ame netlist
# ============================================================================

set top      $::env(AME_TOP)
set results  $::env(AME_RESULTS)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
file mkdir $results

set_thread_count $::env(AME_THREADS)

# ------------------------------------------------------------------ libraries
# LVT comes first and sets the units. RVT is read for the clock gate that the
# RTL instantiates and for the port driver of the constraints. The macros,
# which have a typical view only, come last.
proc slow_libs {flavour groups} {
    global lib_dir
    set found {}
    foreach group $groups {
        lappend found {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
    return $found
}

set cell_groups {AO INVBUF OA SEQ SIMPLE}
foreach file [concat [slow_libs LVT $cell_groups] [slow_libs SLVT $cell_groups] [slow_libs RVT {INVBUF SEQ}]] {
    read_liberty $file
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------ cells
# DFFHQx4 has no scan twin, and scan flops and clock gates go in after the
# floorplan. Only the instantiated ICGx1 of the RVT set is used.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R

# ------------------------------------------------------------------ design
read_rtl -top $top {*}$::env(AME_RTL)

# Registers keep their names and copies, and store the true value, so that
# the stall copies survive and registers pair with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells for the counts by unit, with logic
# optimised across their borders.
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $::env(AME_SDC)

# Clock gates of the RTL stay, also those whose enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

# ------------------------------------------------------------------ build
# At the 1.25 GHz grade's 800 ps, the default price of leakage put 37.7% of
# the cells on SLVT, over the specification's 35%; at 0.10 the netlist has
# 23.4%, 6.5% fewer cells and 1.5% less area, and the same estimate of the
# clock. The layout's repair then spends SLVT where the paths need it.
set_layout_estimate -figures {leak_price 0.10}

# The inner stages guide the equivalence proof and leave the netlist as it is.
# The longest search on the sized cells gave 3.6% less area than the default
# effort at the same clock, for about seven times the run time.
synthesize -stages $results/synth_stages -effort max

report_results
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 5 > $results/synth_paths.txt

write_netlist -flat -paths $results/synth.v
write_netlist $results/synth_modules.v
file copy -force $::env(AME_SDC) $results/synth.sdc

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc count_of {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

# ------------------------------------------------------------------ cells by unit
# Each module instance of the top names a unit; flat cell names begin with
# its path. Variants of a module (name$1, name__hash) count as the module.
set modules_text [read_text $results/synth_modules.v]
set modules [lmap {- name} [regexp -all -inline -line {^module\s+\\?([^\s(]+)} $modules_text] {set name}]
regexp "module $top\\s*\\(.*?endmodule" $modules_text top_text
set units {}
foreach {- module instance} [regexp -all -inline -line {^\s*(\S+)\s+\\?(\S+)\s*\($} $top_text] {
    if {$module in $modules} {
        lappend units $instance [regsub {(\$\d+|__[0-9a-f]+)$} $module ""]
    }
}

set text [read_text $results/synth.v]
set areas [dict create]
set counts [dict create]
foreach {- cell instance} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\($} $text] {
    if {$cell eq "module"} {
        continue
    }
    if {![dict exists $areas $cell]} {
        dict set areas $cell [get_property [lindex [get_lib_cells */$cell] 0] area]
    }
    set unit $top
    foreach {path module} $units {
        if {[string first "$path." $instance] == 0} {
            set unit $module
            break
        }
    }
    dict incr counts "$unit cells"
    dict set counts "$unit area" [expr {[count_of $counts "$unit area"] + [dict get $areas $cell]}]
    if {[string match DFF* $cell]} {
        dict incr counts "$unit flops"
    }
    if {[string match fakeram* $cell]} {
        dict incr counts "$unit macros"
    }
}

set report [open $results/synth_units.txt w]
puts $report [format "%-16s %9s %8s %7s %6s %10s" unit instances cells flops macros area_um2]
foreach unit [lsort -unique [concat [dict values $units] $top]] {
    set instances [llength [lsearch -all -exact [dict values $units] $unit]]
    puts $report [format "%-16s %9d %8d %7d %6d %10.1f" $unit [expr {$unit eq $top ? 1 : $instances}] \
        [count_of $counts "$unit cells"] [count_of $counts "$unit flops"] \
        [count_of $counts "$unit macros"] [count_of $counts "$unit area"]]
}
close $report

# ------------------------------------------------------------------ threshold mix
set cells [regexp -all -line {^\s*\w+_ASAP7_75t_(?:L|SL|R)\s} $text]
set slvt  [regexp -all -line {^\s*\w+_ASAP7_75t_SL\s} $text]
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells $share]
if {$share > 35.0} {
    puts "ERROR: SLVT share [format %.1f $share]% is over 35%"
    exit 1
}
