source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

load_netlist $::env(NETLIST) $top_module
finish_setup
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# PARTITIONS
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $group_master} {
    regexp {u_group_([0-9]+)$} [$inst getName] -> index
    lappend groups [list $index $inst]
  }
}
set groups [lsort -integer -index 0 $groups]
set group_width [um [[[lindex $groups 0 1] getMaster] getWidth]]
set group_height [um [[[lindex $groups 0 1] getMaster] getHeight]]

# The top routes over the partitions on M6 and M7 only, so their abstract
# must block every partition layer.
set blocked {}
foreach box [[[lindex $groups 0 1] getMaster] getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
foreach layer $partition_layers {
  if {$layer ni $blocked} {
    error "$group_master has no obstruction on $layer"
  }
}

# OUTLINE
# The strip takes the top's cells and SRAMs at the target utilization, and
# no less than an SRAM and the band of rows under it. Flops count at the size
# of their scan twins, since the swap comes after the outline is fixed.
set top_area 0
set sram_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set base [master_base [$master getName]]
  if {[dict exists $scan_swap $base]} {
    set master [$db findMaster [dict get $scan_swap $base][master_suffix [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![$master isBlock]} {
    set top_area [expr {$top_area + $area}]
  }
}
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [um [$site getHeight]]

# PARTITION POSITIONS
# The partitions' pins lie on their own M5 tracks, which repeat the top's
# from their origin. An upright copy keeps them on the top's tracks at any
# whole pitch, a mirrored one only where its west edge is twice a pin's
# offset less its width, so each copy moves east by the little that its
# orientation needs. Copies that do not abut keep group_spacing between
# them, since the router reads their blockages as wide metal.
set pin_layer [$tech findLayer M5]
set pin_pitch [$pin_layer getPitchX]
set group_master_db [[lindex $groups 0 1] getMaster]
set pin_centre ""
foreach mterm [$group_master_db getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $pin_layer && $pin_centre eq ""} {
        set pin_centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
}
if {$pin_centre eq ""} {
  error "$group_master has no pin on M5"
}
set group_width_dbu [$group_master_db getWidth]
set group_x {}
set next_x 0
foreach entry $groups {
  set orient [lindex $group_orients [lindex $entry 0]]
  set wanted [expr {$orient eq "MY" ? (2 * $pin_centre - $group_width_dbu) % $pin_pitch : 0}]
  set shift [expr {($wanted - $next_x % $pin_pitch + $pin_pitch) % $pin_pitch}]
  if {$shift > 0 && [llength $group_x] > 0} {
    set next_x [expr {$next_x + round($group_spacing * $dbu)}]
    set shift [expr {($wanted - $next_x % $pin_pitch + $pin_pitch) % $pin_pitch}]
  }
  set next_x [expr {$next_x + $shift}]
  lappend group_x $next_x
  set next_x [expr {$next_x + $group_width_dbu}]
}
set site_dbu [$site getWidth]
set die_width [um [expr {(($next_x + $site_dbu - 1) / $site_dbu) * $site_dbu}]]
set group_rows [expr {int(ceil($group_height / $row_height - 1e-6))}]
set needed_rows [expr {int(ceil(($routed_cell_growth * $top_area + $sram_area) / $target_utilization
  / $die_width / $row_height)) - $serdes_band_rows}]
# The outline's aspect sets the height, and the strip must still hold the
# top's cells at the target utilization.
set strip_rows [expr {int(floor($die_width / $die_aspect / $row_height)) - $serdes_band_rows - $group_rows}]
if {$strip_rows < max($strip_min_rows, $needed_rows)} {
  error [format "a %.2f:1 outline leaves %d strip rows, and the top needs %d" $die_aspect $strip_rows \
    [expr {max($strip_min_rows, $needed_rows)}]]
}
set die_height [expr {($serdes_band_rows + $group_rows + $strip_rows) * $row_height}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set strip_area [expr {$die_width * $die_height - [llength $groups] * $group_width * $group_height}]
set band_top [expr {$serdes_band_rows * $row_height}]
set strip_bottom [expr {$band_top + $group_rows * $row_height}]
puts [format "outline %.3f x %.3f um, partitions %.3f x %.3f um, strip %.3f um from y = %.3f" \
  $die_width $die_height $group_width $group_height [expr {$die_height - $strip_bottom}] $strip_bottom]
puts [format "top cells %.1f um2 (%.1f um2 expected after routing), SRAMs %.1f um2, strip %d rows (%d needed at %.0f%%), utilization %.1f%% now, %.1f%% expected" \
  $top_area [expr {$routed_cell_growth * $top_area}] $sram_area $strip_rows $needed_rows [expr {100 * $target_utilization}] \
  [expr {100 * ($top_area + $sram_area) / $strip_area}] [expr {100 * ($routed_cell_growth * $top_area + $sram_area) / $strip_area}]]

# The partitions sit side by side over a band of rows that holds the SerDes
# ports' buffers, so that every SerDes port meets a buffer and a wire at the
# top.
foreach entry $groups {
  lassign $entry index inst
  place_macro -macro_name [$inst getName] -location [list [um [lindex $group_x $index]] $band_top] \
    -orientation [lindex $group_orients $index] -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f to %.3f %.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# SRAM CLUSTERS
# The SRAM number is the index that tells the twelve instances apart. Cluster
# c holds SRAMs 4c to 4c+3 over the partition boundary c+1, in rising order
# from west to east, because each SRAM's ideal place moves east with its index.
set srams {}
foreach inst [$block getInsts] {
  if {[string match *u_sram* [$inst getName]] && [[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set numbers {}
foreach inst $srams {
  lappend numbers [regexp -all -inline {[0-9]+} [$inst getName]]
}
set key ""
for {set field 0} {$field < [llength [lindex $numbers 0]]} {incr field} {
  set values [lsort -unique [lmap fields $numbers {lindex $fields $field}]]
  if {[llength $values] == [llength $srams]} {
    set key $field
  }
}
if {$key eq ""} {
  error "no index in the names of the [llength $srams] SRAMs"
}

set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]
proc snap {value step} { expr {round($value / $step) * $step} }

set cluster_width [expr {4 * $sram_width + 2 * $column_width}]

# The SRAMs sit at the north edge, on a row boundary that also puts their M4
# pins on the M4 tracks.
set m4_pitch [[$tech findLayer M4] getPitch]
set row_dbu [expr {round($row_height * $dbu)}]
set y_step $row_dbu
while {$y_step % $m4_pitch != 0} {
  incr y_step $row_dbu
}
set y_step [um $y_step]
# They stand as high as the band under them allows, which must stay a
# placement region or at most a plain channel's width.
set sram_y [expr {min(floor(($die_height - $sram_height) / $y_step),
  floor(($strip_bottom + $max_plain_channel) / $y_step)) * $y_step}]
set cluster_edges {}
foreach inst $srams fields $numbers {
  set number [lindex $fields $key]
  set cluster [expr {$number / 4}]
  set position [expr {$number % 4}]
  set centre [um [expr {([lindex $group_x $cluster] + $group_width_dbu + [lindex $group_x [expr {$cluster + 1}]]) / 2}]]
  set west [snap [expr {$centre - $cluster_width / 2}] $site_width]
  # Within a cluster: MY, column, R0 and then the same again, so that each
  # pair faces its column and the pairs meet back to back.
  set pair [expr {$position / 2}]
  set x [expr {$west + $pair * (2 * $sram_width + $column_width)}]
  if {$position % 2 == 0} {
    set orient $sram_orient_west
  } else {
    set orient $sram_orient_east
    set x [expr {$x + $sram_width + $column_width}]
  }
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set cluster_edges $cluster [list $west [expr {$west + $cluster_width}]]
  puts [format "SRAM %2d cluster %d at %8.3f %7.3f %s  %s" $number [expr {$cluster + 1}] \
    $x $sram_y $orient [$inst getName]]
}

# The gaps between clusters face the SRAMs' backs, so they are plain channels.
for {set cluster 0} {$cluster < 2} {incr cluster} {
  set west_edge [lindex [dict get $cluster_edges $cluster] 1]
  set east_edge [lindex [dict get $cluster_edges [expr {$cluster + 1}]] 0]
  set channel [expr {$east_edge - $west_edge}]
  puts [format "plain channel between clusters %d and %d: %.3f um" [expr {$cluster + 1}] [expr {$cluster + 2}] $channel]
  if {$channel > $max_plain_channel} {
    error "plain channel of $channel um, more than $max_plain_channel: widen column_width"
  }
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $sram_halo -halo_width_y $macro_halo_y

# SCAN SWAP
scan_swap
report_top_utilization floorplan

# SERDES PINS
# Each SerDes port lies on the south edge under the partition pin that it
# serves, on the M3 track nearest to it that no other port holds. The top's
# grid has no M3, so the ports meet no supply shape.
set port_layer [$tech findLayer $serdes_port_layer]
set port_width [um [$port_layer getWidth]]
set tracks [lsort -integer [[$block findTrackGrid $port_layer] getGridX]]
set wanted {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(serdes_data|serdes_lock|serdes_relock|rx_clk)\[} $name]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $group_master} {
      lappend wanted [list [[$iterm getBBox] xCenter] $name]
    }
  }
}
set taken [dict create]
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry x name
  set best ""
  foreach track $tracks {
    if {[dict exists $taken $track] || $track < $pin_depth * $dbu} {
      continue
    }
    if {$best eq "" || abs($track - $x) < abs($best - $x)} {
      set best $track
    }
    if {$track > $x && $best ne ""} {
      break
    }
  }
  dict set taken $best 1
  place_pin -pin_name $name -layer $serdes_port_layer \
    -location [list [um $best] [expr {$pin_depth / 2}]] -pin_size [list $port_width $pin_depth]
}

# CORE CLOCK PIN
# The pin takes the layer's own width, since the width table allows no other
# below 0.16 um, and sits on the track nearest the centre.
set clock_layer [$tech findLayer $clock_pin_layer]
set clock_pin_width [um [$clock_layer getWidth]]
set clock_pin_x 0
foreach track [[$block findTrackGrid $clock_layer] getGridX] {
  if {abs($track - $die_width / 2 * $dbu) < abs($clock_pin_x - $die_width / 2 * $dbu)} {
    set clock_pin_x $track
  }
}
place_pin -pin_name core_clk -layer $clock_pin_layer \
  -location [list [um $clock_pin_x] [expr {$die_height - $pin_depth / 2}]] \
  -pin_size [list $clock_pin_width $pin_depth]

# EGRESS PINS
# Slots 0 to 3 leave between clusters 1 and 2, slots 4 to 7 between clusters 2
# and 3. Each slot's word, ctrl and mask stay together in bit order.
proc slot_ports {slot} {
  set ports {}
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ports "egress_data\[[expr {64 * $slot + $bit}]\]"
  }
  lappend ports "egress_ctrl\[$slot\]" "egress_mask\[$slot\]"
  return $ports
}
# Slots 0 to 3 take their words from clusters 1 and 2, slots 4 to 7 from
# clusters 2 and 3. Each group of four spreads over the M7 tracks between
# the centres of its two clusters, so that the read words of the far
# cluster do not all cross the near cluster's edge in one place.
proc between_centres {cluster} {
  set west [lindex [dict get $::cluster_edges $cluster] 0]
  set east [lindex [dict get $::cluster_edges [expr {$cluster + 1}]] 1]
  set width [expr {$east - $west}]
  return [expr {$west + $width / 4}]-[expr {$east - $width / 4}]
}
for {set slot 0} {$slot < 8} {incr slot} {
  set ports [slot_ports $slot]
  set_io_pin_constraint -group -order -pin_names $ports
  set_io_pin_constraint -pin_names $ports -region top:[between_centres [expr {$slot / 4}]]
}
set_io_pin_constraint -pin_names {egress_valid egress_aligned} -region top:[between_centres 0]

# WEST EDGE
# The register port, resets and test ports take the strip's part of the west
# edge, above partition 0.
set west_edge_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(reg_clk|reg_rst_n|cfg_|core_rst_n|rx_rst_n|scan_|test_mode)} [$bterm getName]]} {
    lappend west_edge_ports [$bterm getName]
  }
}
set west_low [expr {$strip_bottom + 1.0}]
set_io_pin_constraint -pin_names $west_edge_ports -region left:$west_low-[expr {$die_height - 1.0}]

# Pins on neighbouring M7 tracks left no room for the V6 cuts that reach
# them from M6, so they keep a free track between them.
place_pins -hor_layers $west_layers -ver_layers $north_layers -min_distance 2 -min_distance_in_tracks

# POWER GRID
source $flow_dir/$level/pdn.tcl

# ROWS UNDER THE PARTITIONS
# Rows run on under the partitions, because the open placement checker fails
# on a core whose rows stop and start again. They come after the grid, so
# that they take no rails, and a hard blockage keeps cells out of them, also
# out of those in the partitions' halo.
set rows [$block getRows]
set row_sites [[lindex $rows 0] getSite]
set row_pitch [$row_sites getHeight]
set orients [dict create]
set row_ys {}
foreach row $rows {
  set y [lindex [$row getOrigin] 1]
  dict set orients [expr {($y / $row_pitch) % 2}] [$row getOrient]
  lappend row_ys $y
}
set row_ys [lsort -integer -unique $row_ys]
set die_dbu [expr {round($die_width * $dbu)}]
set site_count [expr {$die_dbu / [$row_sites getWidth]}]
set added 0
foreach low [lrange $row_ys 0 end-1] high [lrange $row_ys 1 end] {
  if {$high - $low == $row_pitch} {
    continue
  }
  for {set y [expr {$low + $row_pitch}]} {$y < $high} {incr y $row_pitch} {
    odb::dbRow_create $block ROW_UNDER_$added $row_sites 0 $y \
      [dict get $orients [expr {($y / $row_pitch) % 2}]] HORIZONTAL $site_count [$row_sites getWidth]
    incr added
  }
  odb::dbBlockage_create $block 0 [expr {$low + $row_pitch}] $die_dbu $high
}
puts "rows under the partitions: $added"

run_hook floorplan
save_stage 1_floorplan
