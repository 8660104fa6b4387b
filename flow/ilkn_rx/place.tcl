source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/$level/timing.tcl

set step $::env(PLACE_STEP)

# DECISION LOGIC
proc fanin_cone {start_iterms registers} {
  set cone [dict create]
  set queue $start_iterms
  while {[llength $queue] > 0} {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      set name [$inst getName]
      if {![$driver isOutputSignal] || [dict exists $cone $name]
          || [dict exists $registers [plain_name $name]]
          || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cone $name $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue $input
        }
      }
    }
  }
  return [dict values $cone]
}

# Buffers and inverters of a single register, such as the reset, are shared
# with the rest of the design and stay out of the fence.
proc drop_repeaters {cells registers} {
  set dropped [dict create]
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $cells {
      set name [$inst getName]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
      if {[dict exists $dropped $name] || [llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
        continue
      }
      foreach driver [[[lindex $inputs 0] getNet] getITerms] {
        set source [plain_name [[$driver getInst] getName]]
        if {[$driver isOutputSignal] && ([dict exists $registers $source]
            || [dict exists $dropped [[$driver getInst] getName]])} {
          dict set dropped $name 1
          set changed 1
        }
      }
    }
  }
  set kept {}
  foreach inst $cells {
    if {![dict exists $dropped [$inst getName]]} {
      lappend kept $inst
    }
  }
  return $kept
}

proc stage_setup {} {
  finish_setup
  # The platform's clock wire value is far above M5's, where the trunk and
  # the leaves are routed.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# GLOBAL PLACEMENT
if {$step eq "global"} {
  load_stage 1_floorplan
  stage_setup
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]

  # SERDES PORT BUFFERS
  # Each SerDes data and lock port gets one buffer in the band under the
  # partitions, and repair leaves it alone. The lane clocks go straight to
  # their partition pins, since each partition builds its own trees.
  set serdes_buffers 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^rx_clk\[} $name]} {
      [$bterm getNet] setDoNotTouch 1
    } elseif {[regexp {^(serdes_data|serdes_lock|serdes_relock)\[} $name]} {
      set buffer [insert_buffer -buffer_cell $serdes_buffer -net [get_nets [[$bterm getNet] getName]] \
        -buffer_name serdes_buffer -net_name serdes_buffer_net]
      set_dont_touch $buffer
      incr serdes_buffers
    }
  }
  puts "serdes port buffers: $serdes_buffers"

  # SRAM WRITE MASKS
  # Synthesis ties every SRAM's write mask to one tie cell, whose net then
  # spans the strip and takes hundreds of repeaters. Each SRAM gets a tie
  # cell of its own instead, which the placer puts beside its pins.
  set db [ord::get_db]
  set sram_ties 0
  set old_ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set tie [odb::dbInst_create $block [$db findMaster $sram_tie_cell] sram_tie_$sram_ties]
    set net [odb::dbNet_create $block sram_tie_net_$sram_ties]
    [$tie findITerm H] connect $net
    foreach iterm [$inst getITerms] {
      if {[string match wmask_in* [[$iterm getMTerm] getName]]} {
        set old [$iterm getNet]
        if {$old ne "NULL" && $old ni $old_ties} {
          lappend old_ties $old
        }
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr sram_ties
  }
  foreach net $old_ties {
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else {continue}}]
    if {[llength $loads] == 0 && [llength [$net getBTerms]] == 0} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  puts "SRAM write mask ties: $sram_ties"

  # PARTITION PIN BAND
  # Every lane word leaves its partition through the north pins and turns
  # towards its SRAM in the rows just above them. A band of partial blockage
  # there keeps most of the cells away, so that the turns find tracks. It
  # holds for global placement alone, since the fixed taps under it would
  # fail the placement checks.
  set group_top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_master} {
      set group_top [expr {max($group_top, [[$inst getBBox] yMax])}]
    }
  }
  set band [odb::dbBlockage_create $block [$die xMin] $group_top [$die xMax] \
    [expr {$group_top + round($pin_band_height * $dbu)}]]
  $band setMaxDensity $pin_band_density

  # ROWS ABOVE THE SRAMS
  # A cell in the few rows between an SRAM and the north edge can reach its
  # wires only sideways, so global placement leaves these rows empty.
  set sram_blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [$die yMax]]
      $blockage setSoft
      lappend sram_blockages $blockage
    }
  }

  # DECISION FENCE
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set decision_regs {}
  set start_iterms {}
  foreach inst [$block getInsts] {
    if {[regexp $decision_registers [plain_name [$inst getName]]]} {
      lappend decision_regs $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
          lappend start_iterms $iterm
        }
      }
    }
  }
  if {[llength $decision_regs] == 0} {
    error "no register matches the decision pattern $decision_registers"
  }
  set decision_cells [concat $decision_regs [drop_repeaters [fanin_cone $start_iterms $registers] $registers]]

  set decision_area 0
  foreach inst $decision_cells {
    set master [$inst getMaster]
    set decision_area [expr {$decision_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # The fence fills the rows under the SRAM seam at the centre of cluster 2,
  # straight south of the core_clk pin.
  set core_clk_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
  set centre [expr {([$core_clk_box xMin] + [$core_clk_box xMax]) / 2}]
  set fence_top 0
  set fence_bottom [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      if {[$box xMin] <= $centre && [$box xMax] >= $centre} {
        set fence_top [$box yMin]
      }
    }
    if {[[$inst getMaster] getName] eq $group_master} {
      set fence_bottom [expr {min($fence_bottom, [[$inst getBBox] yMax])}]
    }
  }
  set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
  set fence_bottom [expr {max($fence_bottom + round($macro_halo_y * $dbu),
    $fence_top - $decision_fence_rows * $row_dbu)}]
  set fence_height [expr {$fence_top - $fence_bottom}]
  set fence_width [expr {round($decision_area * $dbu * $dbu / $decision_fence_util / $fence_height)}]
  set fence_width [expr {max($fence_width, 10 * $row_dbu)}]
  set fence_left [expr {round($centre - $fence_width / 2)}]
  set region [odb::dbRegion_create $block decision]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $fence_left $fence_bottom [expr {$fence_left + $fence_width}] $fence_top
  set group [odb::dbGroup_create $region decision]
  foreach inst $decision_cells {
    $group addInst $inst
  }
  puts [format "decision fence: %d cells, %.1f um2, at %.3f %.3f %.3f %.3f" [llength $decision_cells] \
    $decision_area [expr {double($fence_left) / $dbu}] [expr {double($fence_bottom) / $dbu}] \
    [expr {double($fence_left + $fence_width) / $dbu}] [expr {double($fence_top) / $dbu}]]

  # Timing weights the nets, but the netlist is left alone until the chains
  # are stitched, because a flop resized here would drop out of them.
  global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad -keep_resize_below_overflow 0
  odb::dbBlockage_destroy $band
  foreach blockage $sram_blockages {
    odb::dbBlockage_destroy $blockage
  }

  # The chains are stitched on the placed flops, and the lockup latches and
  # scan output gates sit at their flops until detailed placement.
  scan_stitch $layout_dir/scan_chains.txt
  add_scan_enable_driver $scan_enable_buffer
  global_connect

  run_hook global_placement
  report_stage 2_gplace
  report_top_utilization 2_gplace
  save_stage 2_gplace
  source $flow_dir/common/checks.tcl
}

# DETAILED PLACEMENT
if {$step eq "detailed"} {
  load_stage 2_gplace
  stage_setup
  set block [ord::get_db_block]

  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  set_placement_padding -global -left $place_pad -right $place_pad
  detailed_placement
  improve_placement
  optimize_mirroring

  # SPARE CELLS
  # The trunk's rows over the partitions, the SRAMs with their halo and the
  # rows above them, and the top row at the core_clk pin, where the tree's
  # mux goes, stay free of spares.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
  set group_top 0
  set group_bottom [$die yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_master} {
      set group_top [expr {max($group_top, [[$inst getBBox] yMax])}]
      set group_bottom [expr {min($group_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set keepouts [list [list [$die xMin] $group_top [$die xMax] [expr {$group_top + round($pin_band_height * $dbu)}]]]
  set halo [expr {round($sram_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [$die yMax]]
    }
  }
  set pin_x [[[lindex [[$block findBTerm $core_clock_port] getBPins] 0] getBBox] xCenter]
  set pin_keepout [expr {round($spare_pin_keepout * $dbu)}]
  lappend keepouts [list [expr {$pin_x - $pin_keepout}] [expr {[$die yMax] - 4 * $row_dbu}] \
    [expr {$pin_x + $pin_keepout}] [$die yMax]]

  proc in_keepout {x y keepouts} {
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return 1
      }
    }
    return 0
  }
  set width [expr {double([$die dx]) / $dbu}]
  set targets {}
  set count [expr {int(ceil($width / $spare_band_pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend targets [list [expr {($index + 0.5) * $width / $count}] [expr {$group_bottom / 2.0 / $dbu}] band]
  }
  set count [expr {int(ceil($width / $spare_pitch_x))}]
  foreach y $spare_strip_rows {
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {($index + 0.5) * $width / $count}]
      if {![in_keepout [expr {$x * $dbu}] [expr {$y * $dbu}] $keepouts]} {
        lappend targets [list $x $y standard]
      }
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $spare_register_pattern [plain_name [$inst getName]]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
  }
  for {set group 0} {$group < $spare_register_groups} {incr group} {
    set offset_x [expr {($group % 3 - 1) * 6.0}]
    set offset_y [expr {($group / 3 - ($spare_register_groups - 1) / 6) * 4.0}]
    lappend targets [list [expr {$sum_x / $count / $dbu + $offset_x}] [expr {$sum_y / $count / $dbu + $offset_y}] \
      register]
  }
  place_spare_groups $targets $spare_templates $keepouts $spare_distance $spare_margin $spare_pad_sites \
    [expr {double($group_bottom) / $dbu}]
  detailed_placement
  write_spare_list $layout_dir/spares.txt

  global_connect
  check_placement -verbose

  run_hook detailed_placement
  report_stage 3_place
  report_top_utilization 3_place

  # DECISION PATH
  set flags [registers_named $decision_flags]
  set pointers [registers_named $decision_pointers]
  puts "decision path from [llength $flags] flag registers to [llength $pointers] pointer registers"
  report_checks -path_delay max -from $flags -to $pointers -fields {fanout cap slew} -digits 1
  set fenced [lmap inst [[$block findGroup decision] getInsts] {$inst getName}]
  puts "worst path through the decision fence"
  report_checks -path_delay max -through [get_cells $fenced] -format end

  save_stage 3_place
}
