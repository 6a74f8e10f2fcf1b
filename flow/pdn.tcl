add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid, with the M7 straps as the block's supply pins
# Pitches and offsets put every strap's centre on a track of its layer (M5 0.048, M6 and M7 0.064, from the die
# origin, with the core 2.16 um in), because M6 and M7 take wires on their tracks only.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 0.544
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.752 -offset 1.056
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 arrays sit 34 nm apart, under the 45 nm that the rules ask
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# macro grids on the core M5 straps, which cross each macro's M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
