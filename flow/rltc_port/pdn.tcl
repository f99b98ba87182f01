# rltc_port power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard cell grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps at 5.4 um (20 rows)
# carry the current, and the partition's supply pins are the M6 straps,
# where the top's M7 straps will land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the crossing buffer
# Its supply rails run across it on M4. M5 straps at 1.08 um over the
# macro take its current up to the M6 straps, because with the core's
# straps alone the rails carried it up to 2.7 um and the drop at the
# macro was 1.1% (run B2).
define_pdn_grid -name crossing_buffer -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_stripe -grid crossing_buffer -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid crossing_buffer -layers {M4 M5}
add_pdn_connect -grid crossing_buffer -layers {M5 M6}

