# ============================================================================
# pdn.tcl : rails, straps and the M8/M9 mesh
# ============================================================================

set stage_input $::env(AME_RESULTS)/pins.odb
source [file join [file dirname [info script]] load.tcl]

# ------------------------------------------------------------------ supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------ core grid
# The grid follows the L of the core, so nothing reaches into the notch.
# M6 and M8 run the same way, so the M8 mesh lands on the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $ame(supply_pin_layer)
add_pdn_stripe -grid core -layer M1 -width $ame(rail_width) -pitch $ame(rail_pitch) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $ame(rail_width) -pitch $ame(rail_pitch) -offset 0 -followpins
foreach layer {M5 M6 M8 M9} {
    set strap $ame([string tolower $layer]_strap)
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
                   -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default cut arrays above M6 break the via spacing rules. The
# stack from M5 to M8 spans the M8 strap with pads on M6 and M7, so its
# rows are held to what the widest M6 pad allows.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $ame(cut_pitch_m5_m8) -max_rows $ame(m5_m8_cut_rows)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $ame(cut_pitch_m8_m9)

# ------------------------------------------------------------------ macros
# The macros take supply on M4, under the M5 straps that cross them
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
                -orient {R0 MY MX R180} -halo [lrepeat 4 $ame(macro_halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $ame(results)/pdn.odb
write_def $ame(results)/pdn.def
