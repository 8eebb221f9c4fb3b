# Ustka-RFE power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and the top mesh
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width $strap_m6_width -spacing 0.096 -pitch $strap_m6_pitch -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing -pitch $mesh_pitch -offset $strap_m7_offset
add_pdn_stripe -grid core_grid -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core_grid -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Reach M8 through M6 and M7 straps rather than by stacks from M5. A stack
# leaves a 1.5 um tall M6 pad, over the 0.64 um width limit of M6, and an M7
# pad with no enclosure of its V7 cuts. Space the cuts, because the default
# via arrays on V6, V7 and V8 break the kit's cut spacing rules.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $strap_cut_pitch
add_pdn_connect -grid core_grid -layers {M7 M8} -cut_pitch $strap_cut_pitch
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the macros' M4 supply stripes to the M5 straps
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen
