add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps and M6 straps that the top joins as pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $plan_strap_width -spacing $plan_strap_spacing \
  -pitch $plan_strap_pitch -offset $plan_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory supply bars on M4 meet the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.*} -halo 1.0
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
