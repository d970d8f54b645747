# ============================================================================
# macros.tcl : lane macros, source macro, halos and well taps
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
# A macro as drawn has its pins on the west edge, mirrored on the east
# edge. Neither orientation flips it north to south, which would move its
# pins half an M4 pitch off the tracks.
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

dict for {lane insts} $lanes {
    if {[llength $insts] != 2} {
        error "lane $lane has [llength $insts] macros"
    }
    set named [lsort -index 0 [lmap inst $insts {list [$inst getName] $inst}]]
    set first [lindex $named 0 1]
    set second [lindex $named 1 1]
    set x [lindex $floorplan(lane_x) $lane]
    set y [lindex $floorplan(lane_y) $lane]
    switch [lindex $floorplan(lane_form) $lane]-[lindex $floorplan(lane_pins) $lane] {
        column-east {
            place_at $first $x $y MY
            place_at $second $x [expr {$y + $floorplan(upper_offset)}] MY
        }
        column-west {
            place_at $first $x $y R0
            place_at $second $x [expr {$y + $floorplan(upper_offset)}] R0
        }
        pair-outward {
            place_at $first $x $y R0
            place_at $second [expr {$x + $floorplan(east_offset)}] $y MY
        }
        tile-inward {
            place_at $first $x $y MY
            place_at $second [expr {$x + $floorplan(east_offset)}] $y R0
        }
        default {
            error "lane $lane has no known form"
        }
    }
}

# The source macro faces the logic that reads it: in the part the control
# hub, east of it
place_at [lindex $sources 0] $floorplan(source_x) $floorplan(source_y) $ame(source_orientation)

# ------------------------------------------------------------------ halos
# Rows are cut around each macro, and a hard blockage keeps global
# placement out of the same ring. Row pieces narrower than the minimum,
# left between a halo and the core edge or another halo, go too, since
# they take no tap and hardly any strap.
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
