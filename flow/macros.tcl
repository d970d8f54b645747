# ============================================================================
# macros.tcl : lane tiles, source macro, halos and well taps
# ============================================================================

set stage_input $::env(AME_RESULTS)/floorplan.odb
source [file join [file dirname [info script]] load.tcl]
source $ame(results)/floorplan_sizes.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------ find
# Each lane has two macros of the lane master, told apart by name; the
# source store has the one macro of the source master.
set lanes [dict create]
set sources {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $ame(lane_master)} {
        if {![regexp $ame(lane_pattern) [$inst getName] -> lane]} {
            error "macro [$inst getName] names no lane"
        }
        dict lappend lanes $lane $inst
    } elseif {$master eq $ame(source_master)} {
        lappend sources $inst
    }
}
set expected {}
for {set lane 0} {$lane < $ame(lane_count)} {incr lane} {
    lappend expected $lane
}
if {[lsort -integer [dict keys $lanes]] ne $expected} {
    error "lanes found: [dict keys $lanes], expected $expected"
}
if {[llength $sources] != 1} {
    error "expected one $ame(source_master), found [llength $sources]"
}

# ------------------------------------------------------------------ place
# Both macros of a tile stand upright with their pin edges facing the
# logic channel between them: the west one mirrored, the east one as drawn.
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

dict for {lane insts} $lanes {
    if {[llength $insts] != 2} {
        error "lane $lane has [llength $insts] macros"
    }
    set named [lsort -index 0 [lmap inst $insts {list [$inst getName] $inst}]]
    set west [lindex $named 0 1]
    set east [lindex $named 1 1]
    set x [lindex $floorplan(lane_x) $lane]
    set y [lindex $floorplan(lane_y) $lane]
    place_at $west $x $y MY
    place_at $east [expr {$x + $floorplan(east_offset)}] $y R0
}

# The source macro faces the control hub, east of it
place_at [lindex $sources 0] $floorplan(source_x) $floorplan(source_y) MY

# ------------------------------------------------------------------ halos
# Rows are cut around each macro, and a hard blockage keeps global
# placement out of the same ring. Slivers left between a halo and the core
# edge go too, since no strap reaches them.
set halo $ame(macro_halo)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $ame(row_min_width)
foreach inst [concat {*}[dict values $lanes] $sources] {
    set box [$inst getBBox]
    set ring [ord::microns_to_dbu $halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
                                  [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]
}

# ------------------------------------------------------------------ taps
tapcell -distance $ame(tap_distance) -tapcell_master $ame(tap_master) -endcap_master $ame(tap_master)

write_db $ame(results)/macros.odb
write_def $ame(results)/macros.def
