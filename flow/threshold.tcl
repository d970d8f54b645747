# ============================================================================
# threshold.tcl : SLVT cells back to LVT where slack allows
# ============================================================================

# Setup repair changes thresholds freely, since an SLVT cell costs no more
# area than its LVT twin, and leaves the SLVT share wherever the draw of the
# repair puts it. This takes the cells with the most slack back to LVT,
# most slack first, until the share is at most the given percentage, and
# repairs what that costs.

proc slvt_count {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match *TAPCELL* [$master getName]] || [$master getType] eq "CORE_SPACER"} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    list $slvt $cells
}

proc recover_threshold {share setup_margin} {
    set db [ord::get_db]
    foreach floor {80 60 45 35} {
        lassign [slvt_count] slvt cells
        set excess [expr {$slvt - int(floor($share / 100.0 * $cells))}]
        if {$excess <= 0} {
            break
        }

        # SLVT cells with their worst setup slack
        set candidates {}
        foreach inst [get_cells *] {
            set ref [get_property $inst ref_name]
            if {![string match *_ASAP7_75t_SL $ref]} {
                continue
            }
            set twin "[string range $ref 0 end-2]L"
            if {[$db findMaster $twin] eq "NULL" || [dont_touch_inst $inst]} {
                continue
            }
            set worst 1e9
            foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
                set slack [get_property $pin slack_max]
                if {$slack ne "" && $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst >= $floor && $worst < 1e8} {
                lappend candidates [list $worst [get_full_name $inst] $twin]
            }
        }

        set swapped 0
        foreach entry [lsort -real -decreasing -index 0 $candidates] {
            if {$swapped >= $excess} {
                break
            }
            lassign $entry slack name twin
            replace_cell $name $twin
            incr swapped
        }
        puts [format "threshold recovery: %d of %d cells SLVT, %d over %.0f%%, %d swapped at %d ps of slack or more" \
                     $slvt $cells $excess $share $swapped $floor]

        # Paths that the swaps broke are repaired
        if {[sta::worst_slack -max] < $setup_margin} {
            repair_timing -setup -setup_margin $setup_margin -skip_pin_swap {*}[tool_options threshold_repair]
        }
    }
    lassign [slvt_count] slvt cells
    puts [format "threshold recovery: %d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

proc dont_touch_inst {inst} {
    set db_inst [[ord::get_db_block] findInst [get_full_name $inst]]
    expr {$db_inst ne "NULL" && [$db_inst isDoNotTouch]}
}
