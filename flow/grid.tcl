source flow/common.tcl
load_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bump field
# each rail has a bump every BUMP_PITCH, with the rails half a pitch apart in x and y, and the field is centred
# on the die. VDD takes the columns and rows just right of and above the centre, VSS those half a pitch away.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set quarter [expr {$::env(BUMP_PITCH) / 4.0}]
set vdd_column [expr {([$die xMin] + [$die xMax]) / 2.0 / $micron + $quarter}]
set vdd_row [expr {([$die yMin] + [$die yMax]) / 2.0 / $micron + $quarter}]

# mesh pitch
# an odd number of straps of each rail per bump pitch puts a strap under every bump of both rails.
if {$::env(MESH_STRAPS) % 2 == 0} {
    error "MESH_STRAPS must be odd"
}
set mesh [expr {double($::env(BUMP_PITCH)) / $::env(MESH_STRAPS)}]
set mesh_spacing [expr {$mesh / 2.0 - $::env(MESH_WIDTH)}]

# first strap from the core edge, and its net, for a mesh through a VDD bump line
proc mesh_start {vdd_line core_edge} {
    set from_edge [expr {fmod($vdd_line - $core_edge, $::mesh)}]
    if {$from_edge < $::mesh / 2.0} {
        return [list $from_edge POWER]
    }
    return [list [expr {$from_edge - $::mesh / 2.0}] GROUND]
}
lassign [mesh_start $vdd_column [expr {[$core xMin] / double($micron)}]] m9_offset m9_first
lassign [mesh_start $vdd_row [expr {[$core yMin] / double($micron)}]] m8_offset m8_first

# rails and straps
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh under the bumps
add_pdn_stripe -grid core -layer M8 -width $::env(MESH_WIDTH) -spacing $mesh_spacing -pitch $mesh \
    -offset $m8_offset -starts_with $m8_first
add_pdn_stripe -grid core -layer M9 -width $::env(MESH_WIDTH) -spacing $mesh_spacing -pitch $mesh \
    -offset $m9_offset -starts_with $m9_first

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V8 arrays are denser than the kit's GDS rules allow
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# M7 carries signals, so the mesh reaches the straps by stacked vias where M5 crosses M8. Each stack is kept
# to four cuts along the M5 strap to leave the M6 and M7 tracks beside it free, at a pitch that keeps the V6
# cuts 45 nm apart.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4

# SRAM supply pins are M4 bars, reached by vias from the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_128x64} \
    -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)] -voltage_domains Core
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
