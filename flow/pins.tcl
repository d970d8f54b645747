# ============================================================================
# pins.tcl : block pins by interface and edge
# ============================================================================

set stage_input $::env(AME_RESULTS)/macros.odb
source [file join [file dirname [info script]] load.tcl]
source $ame(results)/floorplan_sizes.tcl

set block [ord::get_db_block]

# Port names matching any of the patterns, in bus order
proc ports_matching {block patterns} {
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                regexp {^([^\[]*)(?:\[(\d+)\])?$} $name -> base bit
                lappend found [list $base [expr {$bit eq "" ? -1 : $bit}] $name]
                break
            }
        }
    }
    lmap entry [lsort -index 0 [lsort -integer -index 1 $found]] {lindex $entry 2}
}

# ------------------------------------------------------------------ given pins
# A part that keeps the pins of an earlier abstract copies every signal
# pin's layer and shape from it. On an outline of another size each pin
# slides along its own edge in proportion, west and south edges from the
# die's corner and the notch's edges from the notch's corner, and lands on
# the nearest track of its layer, so that edges and order stay.
proc slot_pins {lef_file} {
    set channel [open $lef_file]
    set pins {}
    set name ""
    set size {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^  SIZE (\S+) BY (\S+) ;} $line -> width height]} {
            set size [list $width $height]
        } elseif {[regexp {^  PIN (\S+)$} $line -> pin]} {
            set name $pin
            set layer ""
        } elseif {[regexp {^\s+USE (POWER|GROUND) ;} $line]} {
            set name ""
        } elseif {$name ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> found]} {
            set layer $found
        } elseif {$name ne "" && $layer ne "" && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
            lappend pins [list $name $layer $x1 $y1 $x2 $y2]
            set name ""
        }
    }
    close $channel
    return [list $size $pins]
}

proc floor_to {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc on_layer_track {block layer_name value direction} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$direction eq "y"} {
        lassign [$grid getGridPatternY 0] origin - track
    } else {
        lassign [$grid getGridPatternX 0] origin - track
    }
    set origin [ord::dbu_to_microns $origin]
    set track [ord::dbu_to_microns $track]
    expr {$origin + round(($value - $origin) / $track) * $track}
}

if {[info exists ame(slot_lef)]} {
    lassign [slot_pins $ame(slot_lef)] slot_size pins
    lassign $slot_size slot_width slot_height
    set slot_notch_x [floor_to [expr {(1 - $ame(notch_width)) * $slot_width}] $ame(macro_grid_x)]
    set slot_notch_y [floor_to [expr {(1 - $ame(notch_height)) * $slot_height}] $ame(outline_step)]
    set width $floorplan(width)
    set height $floorplan(height)
    set notch_x $floorplan(notch_x)
    set notch_y $floorplan(notch_y)
    set same [expr {abs($width - $slot_width) < 1e-3 && abs($height - $slot_height) < 1e-3}]
    set placed 0
    set taken {}
    foreach pin $pins {
        lassign $pin name layer x1 y1 x2 y2
        set x [expr {($x1 + $x2) / 2.0}]
        set y [expr {($y1 + $y2) / 2.0}]
        set pin_width [expr {$x2 - $x1}]
        set pin_height [expr {$y2 - $y1}]
        if {!$same} {
            if {abs($x1) < 1e-3} {
                set edge west
                set y [on_layer_track $block $layer [expr {$y * $height / $slot_height}] y]
            } elseif {abs($y1) < 1e-3} {
                set edge south
                set x [on_layer_track $block $layer [expr {$x * $width / $slot_width}] x]
            } elseif {abs($x2 - $slot_notch_x) < 1e-3} {
                set edge notch_west
                set x [expr {$notch_x - $pin_width / 2.0}]
                set y [on_layer_track $block $layer \
                           [expr {$notch_y + ($y - $slot_notch_y) * ($height - $notch_y) / ($slot_height - $slot_notch_y)}] y]
            } elseif {abs($y2 - $slot_notch_y) < 1e-3} {
                set edge notch_south
                set y [expr {$notch_y - $pin_height / 2.0}]
                set x [on_layer_track $block $layer \
                           [expr {$notch_x + ($x - $slot_notch_x) * ($width - $notch_x) / ($slot_width - $slot_notch_x)}] x]
            } else {
                error "pin $name of $ame(slot_lef) lies on no edge that slides"
            }
            set key [format "%s %s %.4f %.4f" $edge $layer $x $y]
            if {[dict exists $taken $key]} {
                error "pins $name and [dict get $taken $key] land on one track"
            }
            dict set taken $key $name
        }
        place_pin -pin_name $name -layer $layer -pin_size [list $pin_width $pin_height] -location [list $x $y]
        incr placed
    }
    set signals [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
    if {$placed != $signals} {
        error "$ame(slot_lef) places $placed of the $signals signal pins"
    }
    puts "pins: $placed signal pins from $ame(slot_lef)[expr {$same ? "" : ", slid along their edges"}]"
} else {

    # ------------------------------------------------------------------ reference load
    # The reference pins run down the notch's west edge and on along its south
    # edge, evenly spaced and on the tracks of their layer.
    set vertical_layer [[ord::get_db_tech] findLayer $ame(pin_layer_vertical_edge)]
    set horizontal_layer [[ord::get_db_tech] findLayer $ame(pin_layer_horizontal_edge)]
    set clear $ame(pin_corner_clearance)
    set top [expr {$floorplan(height) - $floorplan(core_margin) - $clear}]
    set inner [expr {$floorplan(notch_y) + $clear}]
    set east [expr {$floorplan(width) - $floorplan(core_margin) - $clear}]
    set west_run [expr {$top - $inner}]
    set south_run [expr {$east - $floorplan(notch_x) - $clear}]

    set names [ports_matching $block $ame(notch_ports)]
    set pitch [expr {($west_run + $south_run) / [llength $names]}]
    set vertical_grid [$block findTrackGrid $vertical_layer]
    set horizontal_grid [$block findTrackGrid $horizontal_layer]
    lassign [$vertical_grid getGridPatternY 0] vertical_origin - vertical_track
    lassign [$horizontal_grid getGridPatternX 0] horizontal_origin - horizontal_track
    set vertical_origin [ord::dbu_to_microns $vertical_origin]
    set vertical_track [ord::dbu_to_microns $vertical_track]
    set horizontal_origin [ord::dbu_to_microns $horizontal_origin]
    set horizontal_track [ord::dbu_to_microns $horizontal_track]
    set vertical_size [list [expr {4 * $vertical_track}] [ord::dbu_to_microns [$vertical_layer getWidth]]]
    set horizontal_size [list [ord::dbu_to_microns [$horizontal_layer getWidth]] [expr {4 * $horizontal_track}]]

    proc on_track {value origin track} {
        expr {$origin + round(($value - $origin) / $track) * $track}
    }

    set along [expr {$pitch / 2}]
    foreach name $names {
        if {$along < $west_run} {
            set x [expr {$floorplan(notch_x) - [lindex $vertical_size 0] / 2}]
            set y [on_track [expr {$top - $along}] $vertical_origin $vertical_track]
            place_pin -pin_name $name -layer $ame(pin_layer_vertical_edge) -pin_size $vertical_size -location [list $x $y]
        } else {
            set x [on_track [expr {$floorplan(notch_x) + $clear + $along - $west_run}] $horizontal_origin $horizontal_track]
            set y [expr {$floorplan(notch_y) - [lindex $horizontal_size 1] / 2}]
            place_pin -pin_name $name -layer $ame(pin_layer_horizontal_edge) -pin_size $horizontal_size -location [list $x $y]
        }
        set along [expr {$along + $pitch}]
    }

    # ------------------------------------------------------------------ outer edges
    set_io_pin_constraint -region left:* -pin_names [ports_matching $block $ame(west_ports)]
    # The result pins keep off the south edge of a source macro that stands
    # on it, whose back faces that edge
    set south_region bottom:*
    if {[info exists ame(south_pins_east_of_source)] && $ame(south_pins_east_of_source)} {
        set source_master [[ord::get_db] findMaster $ame(source_master)]
        set from [expr {$floorplan(source_x) + [ord::dbu_to_microns [$source_master getWidth]] + $ame(macro_halo) + $clear}]
        set south_region [format "bottom:%.3f-%.3f" $from [expr {$floorplan(width) - $clear}]]
    }
    set_io_pin_constraint -region $south_region -pin_names [ports_matching $block $ame(south_ports)]
    place_pins -hor_layers $ame(pin_layer_vertical_edge) -ver_layers $ame(pin_layer_horizontal_edge) \
               -corner_avoidance $clear
}

write_db $ame(results)/pins.odb
write_def $ame(results)/pins.def
