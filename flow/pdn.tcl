source $env(FLOW_SCRIPTS)/supplies.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 and M6 straps, and an M7 to M9 mesh under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.056 -pitch 12.5 -offset 4.6
# M8 and M9 at the kit's widest strap and least spacing, so that each 16 um bump pad covers two
# straps of its own rail; the offset centres a VSS and VDD pair under every bump
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.1
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 3.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east to west, so the mesh reaches the straps through M7. The default
# via arrays from M6 up break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# straps over the macros
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeram7_256x32} -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The payload register files draw about 6.5 mW each on 8 x 28 um, the densest load of the
# block, so they get denser M5 and M6 straps and M7 straps of their own to the M8 mesh.
define_pdn_grid -name payload -macro -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid payload -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.54
add_pdn_stripe -grid payload -layer M6 -width 0.576 -spacing 0.096 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid payload -layer M7 -width 0.544 -spacing 0.5 -pitch 3.0 -offset 1.0
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid payload -layers {M7 M8} -cut_pitch {0.34 0.08}

pdngen
