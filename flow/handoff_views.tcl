# ============================================================================
# handoff_views.tcl : abstract, netlist and constraints of the block
# ============================================================================

set stage_input $::env(AME_RESULTS)/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source $ame(results)/floorplan_sizes.tcl
set handoff $ame(results)/handoff
file mkdir $handoff

# ------------------------------------------------------------------ abstract
# Every layer in use is blocked over the L alone, so that the notch stays
# free for the block that fills it. The tool blocks the bounding box, so
# each such blockage is cut into the two arms of the L.
write_abstract_lef -bloat_occupied_layers $handoff/ame_box.lef
set channel [open $handoff/ame_box.lef]
set text [read $channel]
close $channel
set width [format %g $floorplan(width)]
set height [format %g $floorplan(height)]
set arms [format "RECT  0 0 %g %g ;\n     RECT  0 0 %g %g ;" $floorplan(notch_x) $floorplan(height) \
                 $floorplan(width) $floorplan(notch_y)]
set box "RECT  0 0 $width $height ;"
if {[string first $box $text] < 0} {
    error "the abstract has no blockage over the bounding box"
}
set lines {}
set keep 1
set in_obstruction 0
foreach line [split $text \n] {
    if {[string trim $line] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [string trim $line] eq "END"} {
        set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set keep [regexp {^(M\d|V\d)$} $layer]
    }
    if {$in_obstruction && !$keep} {
        continue
    }
    lappend lines [string map [list $box $arms] $line]
}
set channel [open $handoff/ame.lef w]
puts -nonewline $channel [join $lines \n]
close $channel
file delete $handoff/ame_box.lef

# ------------------------------------------------------------------ netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $handoff/ame.v
