# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core mesh
# Rails on M1 and M2, light M5, M6 and M7 straps to step up, and the
# M8 and M9 mesh that takes the supply from above.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.6 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.2 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.0 -pitch 10.8 -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.08 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.08 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule of the kit's deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Same for V8 between the wide M8 and M9 straps.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes
# The lane brings its supply up on M6, and the core M7 straps cross it.
define_pdn_grid -name lane -macro -cells bde_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# SRAMs
# The SRAM pins are M4 bars along its width; M5 straps over it join them
# to the core M6 straps.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -grid_over_boundary -halo 1.0
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
