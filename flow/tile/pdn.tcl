# SUPPLY NETS

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID

# The M5 stripes are the tile's supply pins; the top lands on them from M6.
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer $supply_layer -width $stripe_width -spacing $stripe_spacing \
  -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers [list M2 $supply_layer]

pdngen
