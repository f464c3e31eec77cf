source flow/common.tcl
load_stage scan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# mesh under the bumps
# each rail has a bump every 50 um and the rails are offset by half a pitch, so each M8 and M9 strap of a
# rail runs under a row or column of its bumps.
set pitch $::env(BUMP_PITCH)
set width 1.6
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2.0 - $width}] -pitch $pitch -offset [expr {$pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2.0 - $width}] -pitch $pitch -offset [expr {$pitch / 4.0}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays above M6 break the kit's cut spacing, so the cuts are spread to the pitches the rules allow.
add_pdn_connect -grid core -layers {M6 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM supply pins are M4 bars, reached by vias from the M5 straps that cross them.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram7_128x64} \
    -orient {R0 MY} -halo [lrepeat 4 $::env(MACRO_HALO)] -voltage_domains Core
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage grid
