# Power grid: follow-pin rails, straps over cells and macros, and a mesh on M8 and M9
source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails and straps. The M5 straps also cross every macro, where they are the only way to its M4
# supply pins, so they come at half the M6 pitch.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Mesh on M8 and M9, which carries no signals. pdngen can't stack vias from M6 to M8, so M7 straps
# at the M6 pitch join the two. Bumps 50 um apart feed the mesh, and at the lane's power density
# the spread from each bump sets most of the drop, above all for VSS, whose bumps leave the east
# edge 49 um from the nearest one. The straps therefore have the layers' largest width, 2.0 um,
# 1.0 um apart as the rules ask of long wide straps, and each rail fills a third of M8 and M9.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.35

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs the cuts of V6 and V8 closer than the rules allow, so those arrays get wider pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros join the core's M5 straps at their M4 pins. Their current then reaches M6 only where
# those straps cross the M6 straps, through two V5 cuts each, so the macros get M6 straps at twice
# the core's density. M5 straps of a macro grid would replace the core's at the pin edges, and the
# router then left shorts there.
define_pdn_grid -name sram -macro -cells {fakeregfile_.* fakeram7_.*} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage
