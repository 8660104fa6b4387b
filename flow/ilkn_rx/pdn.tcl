# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 carries the supply from the bumps along the strips. Each bump column has
# a group of M9 straps of its own net, VDD centred at odd multiples of half
# the bump pitch and VSS at the even ones, so that each pad lies on straps of
# its net only. The pads themselves belong to the chip and are not drawn: M9
# is limited to 2 um in width. M8 alternates the nets at a pitch that leaves
# a strap of either net under every pad, so that pdngen trims no M9 strap
# short of it. The M5 to M8 via stacks keep M6 and M7 free for signals; M8
# stays narrow because each stack lands a pad of its width on M6, whose
# height is limited to 0.64 um.
set half_pitch [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 0.6
# The M8 straps are set from the north edge, so that the last one's via
# stacks stay clear of the egress pins on M7 there.
set die_top [expr {double([[[ord::get_db_block] getDieArea] yMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m8_offset [expr {fmod($die_top - $m8_edge_clearance, $m8_pitch / 2)}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -starts_with POWER \
  -offset $m8_offset -spacing [expr {$m8_pitch / 2 - $m8_width}]
# pdngen takes a strap's offset as its centre line.
for {set strap 0} {$strap < $m9_group} {incr strap} {
  set centre [expr {$half_pitch + ($strap - ($m9_group - 1) / 2.0) * $m9_group_pitch}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch -starts_with POWER \
    -offset $centre -spacing [expr {$half_pitch - $m9_width}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m89_cut_pitch

# SRAM GRID
# Denser M5 straps over each SRAM reach its horizontal M4 supply pins.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo 0 $sram_halo 0]
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -pitch $sram_m5_pitch -offset 0.9
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch $stack_cut_pitch

# PARTITION GRID
# The partitions' M5 pins join the M8 straps through via stacks, so that
# the top keeps M6 and M7 over the partitions for signals. The halo stops
# the strip's and the SerDes band's M5 straps short of the partitions' pins,
# but below the first rail beyond them.
define_pdn_grid -name partitions -macro -cells $group_master -voltage_domains CORE \
  -halo [list 0 [expr {$macro_halo_y / 2}] 0 [expr {$macro_halo_y / 2}]]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch $stack_cut_pitch

pdngen

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
