# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# The M5 straps lie midway between M3 straps and reach the M2 rails through
# via stacks at every crossing. A strap over one of the other net would be
# dropped by the grid generator. The M5 straps are the block pins, and the
# top lands on them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M3 -width $strap_m3_width -pitch $strap_m3_pitch \
  -offset [expr {$strap_m3_pitch / 4}]
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m3_pitch / 2}] -spacing [expr {$strap_m3_pitch / 2 - $strap_m5_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M2 M5}
pdngen
