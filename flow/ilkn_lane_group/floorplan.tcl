source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl

load_netlist $::env(NETLIST) $top_module
finish_setup
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AREA
# Flops are counted at the size of their scan twins, since the swap comes
# after the outline is fixed.
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set base [master_base [$master getName]]
  if {[dict exists $scan_swap $base]} {
    set master [$db findMaster [dict get $scan_swap $base][master_suffix [$master getName]]]
    incr flops
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
}
set lockup_master [$db findMaster $lockup_cell[master_suffix $tap_cell]]
set lockup_area [expr {4.0 * $scan_chains * [$lockup_master getWidth] * [$lockup_master getHeight] / $dbu / $dbu}] ;# four a chain

# OUTLINE
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [$db findMaster $tap_cell]
set tap_width [expr {double([$tap getWidth]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin}]
set taps_per_row [expr {2 + ceil($core_width / $tap_distance)}]
set tap_area_per_um [expr {$taps_per_row * $tap_width}]
set core_height [expr {($cell_area + $lockup_area) / ($target_utilization * $core_width - $tap_area_per_um)}]
set die_height [expr {ceil(($core_height + 2 * $core_margin) / $height_step) * $height_step}]
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
puts [format "outline: %d flops, cell area %.1f um2 with scan, die %.2f x %.2f um" \
  $flops $cell_area $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# SCAN SWAP
scan_swap

# LANE COLUMNS
# Each lane has a column, split into an rx part in the south and a core part
# in the north, and the group register block has a strip along the north
# edge. Lane cells are found by their instance names. A lane's core part
# holds its core_clk flops and the rx flops that they read directly (the
# elastic buffer storage, its write pointer and the sources of the other
# crossings), so that each crossing lies at the boundary of the two parts.
# The regions are hard for global placement and are released after it.
set groups {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach part {rx core} {
    set region [odb::dbRegion_create $block lane_${lane}_$part]
    $region setRegionType INCLUSIVE
    dict set groups $lane $part [odb::dbGroup_create $region lane_${lane}_$part]
  }
}
set region [odb::dbRegion_create $block registers]
$region setRegionType INCLUSIVE
set register_group [odb::dbGroup_create $region registers]

set lane_of {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string first $register_prefix $name] == 0} {
    $register_group addInst $inst
    continue
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    if {[string first [format $lane_prefix $lane] $name] == 0} {
      dict set lane_of $inst $lane
      break
    }
  }
}

# core_clk flops of each lane, then the rx flops behind them that mostly
# feed core_clk flops. A source with local loads of its own (a lock flag)
# stays in the rx part.
proc flop_cone {iterms backward} {
  set flops {}
  set seen {}
  set nets [lmap iterm $iterms {$iterm getNet}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net] || [$net getITermCount] > 64} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$backward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set flops $inst 1
        continue
      }
      foreach next [$inst getITerms] {
        if {$backward ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return [dict keys $flops]
}

set core_part {}
set tree {}
dict for {inst lane} $lane_of {
  if {[[$inst getMaster] isSequential]} {
    dict set tree $inst [clock_tree_of $inst]
    if {[dict get $tree $inst] eq $core_clock} {
      dict set core_part $inst 1
    }
  }
}
dict for {inst lane} $lane_of {
  if {![dict exists $core_part $inst] || [dict get $tree $inst] ne $core_clock} {
    continue
  }
  foreach source [flop_cone [list [$inst findITerm D]] 1] {
    if {![dict exists $lane_of $source] || [dict get $lane_of $source] != $lane || [dict exists $core_part $source]} {
      continue
    }
    set core_loads 0
    set loads [flop_cone [list [signal_iterm $source OUTPUT]] 0]
    foreach load $loads {
      if {[dict exists $tree $load] && [dict get $tree $load] eq $core_clock} {
        incr core_loads
      }
    }
    if {2 * $core_loads >= [llength $loads]} {
      dict set core_part $source 1
    }
  }
}
dict for {inst lane} $lane_of {
  set part [expr {[dict exists $core_part $inst] ? "core" : "rx"}]
  [dict get $groups $lane $part] addInst $inst
}

# The netlist is flat, so only registers carry their module's name. Other
# cells join the region of the named cells that they touch: first where all
# of those agree, then by majority. The global placer keeps every region
# closed to cells of no region, so none may be left over.
proc join_regions {block unanimous} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict incr votes $group
        }
      }
    }
    if {[dict size $votes] == 0 || ($unanimous && [dict size $votes] > 1)} {
      continue
    }
    set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
    lappend joined $inst [lindex $ranked 0]
  }
  foreach {inst group} $joined {
    $group addInst $inst
  }
  return [expr {[llength $joined] / 2}]
}

while {[join_regions $block 1] > 0} {}
while {[join_regions $block 0] > 0} {}
set loose 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    $register_group addInst $inst
    incr loose
  }
}
puts "regions: $loose cells without named neighbours join the register strip"

# Parts are sized for the target utilization from the cells that they
# hold, the strip first, then each lane's core part. The rx part takes the
# rest of the column.
proc group_area {group} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc whole_rows {height} {
  return [expr {ceil($height / $::row_height) * $::row_height}]
}

set strip_bottom [expr {$core_top - [whole_rows [expr {[group_area $register_group] / ($target_utilization * $core_width)}]]}]
set column_width [expr {$core_width / $lanes}]
set boxes [list $register_group [list $core_margin $strip_bottom $core_right $core_top]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [expr {$core_margin + $lane * $column_width}]
  set right [expr {$left + $column_width}]
  set core_group [dict get $groups $lane core]
  set boundary [expr {$strip_bottom - [whole_rows [expr {[group_area $core_group] / ($target_utilization * $column_width)}]]}]
  lappend boxes $core_group [list $left $boundary $right $strip_bottom]
  lappend boxes [dict get $groups $lane rx] [list $left $core_margin $right $boundary]
}
foreach {group box} $boxes {
  odb::dbBox_create [$group getRegion] {*}[lmap value $box {expr {round($value * $dbu)}}]
  lassign $box x1 y1 x2 y2
  puts [format "region %s: %d cells, %.1f%% of %.2f x %.2f um" [$group getName] [llength [$group getInsts]] \
    [expr {100.0 * [group_area $group] / ($x2 - $x1) / ($y2 - $y1)}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# PINS
# SerDes pins lie under their lane's column on the south edge, the lane
# outputs over it on the north edge. core_clk is fixed at the centre of the
# north edge, where the top's trunk arrives.
proc bus_bits {name high low} {
  set bits {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

place_pin -pin_name core_clk -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [expr {$core_margin + $lane * $column_width + 0.5}]
  set right [expr {$core_margin + ($lane + 1) * $column_width - 0.5}]
  set south [concat [bus_bits serdes_data [expr {32 * $lane + 31}] [expr {32 * $lane}]] \
    "serdes_lock\[$lane\]" "serdes_relock\[$lane\]" "rx_clk\[$lane\]"]
  set_io_pin_constraint -pin_names $south -region bottom:$left-$right
  set north [concat [bus_bits lane_data [expr {64 * $lane + 63}] [expr {64 * $lane}]] \
    "lane_valid\[$lane\]" "lane_ctrl\[$lane\]" "lane_sync\[$lane\]" "lane_enable\[$lane\]" "lane_up\[$lane\]"]
  set_io_pin_constraint -pin_names $north -region top:$left-$right
}

# Scan ports sit over the strip of their chain, input at its west quarter
# and output at its east quarter (see the stitch).
set strip [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach {port quarter} [list $scan_in_port 0.25 $scan_out_port 0.75] {
    set x [expr {$core_margin + ($chain + $quarter) * $strip}]
    set_io_pin_constraint -pin_names "$port\[$chain\]" -region top:[expr {$x - 0.5}]-[expr {$x + 0.5}]
  }
}
set others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(serdes_|rx_clk|lane_|scan_in|scan_out|core_clk$)} $name]} {
    lappend others $name
  }
}
set_io_pin_constraint -pin_names $others -region top:*
place_pins -hor_layers $horizontal_pin_layers -ver_layers $vertical_pin_layers

# POWER GRID
source $flow_dir/$level/pdn.tcl

run_hook floorplan
save_stage 1_floorplan
