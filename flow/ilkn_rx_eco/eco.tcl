set eco_tie_high TIEHIx1_ASAP7_75t_R
set eco_tie_low TIELOx1_ASAP7_75t_R
set eco_leaf_margin 1.0              ;# ps below the latest core_clk leaf at SS
set eco_leaf_reach 25.0              ;# um from a new flop to its leaf driver
set eco_leaf_extra 2                 ;# sinks over the cluster size where no leaf in reach has room
set eco_leaf_window 20.0             ;# ps between a new flop's leaf and its anchor's leaf at SS
set eco_max_layer M5                 ;# nets wholly below it are free in the held route, the others held
set eco_hold_target 15.0             ;# ps of hold at the fast corner that a new scan input has at placement
set eco_repair_derate 1.18           ;# late derate on the patch's cells and nets during setup repair
set eco_sdc_derate 1.05              ;# the constraints' own late derate, which they get back after it
set eco_slew_margin 40               ;# percent of the slew limit that the patch's nets keep at placement
set eco_cap_margin 25                ;# percent of the capacitance limit
set eco_critical_setup 60.0          ;# ps: nets of standing paths under this setup slack at SS are held
set eco_critical_hold 15.0           ;# ps: and those under this hold slack at FF

# Repair may size and buffer the new cells only. It moves no cell, rebuilds
# no logic and leaves the clock tree as it is.
set eco_repair_options {-skip_cell_moves -skip_remap -skip_pin_swap -skip_gate_cloning -skip_last_gasp}

# NETLIST EDITS
# The patch files call these. Local net names stand for new nets or for
# nets of the signed layout, whose wires are laid again once their pins
# change.
set ::eco_new_cells {}
set ::eco_new_flops {}
set ::eco_touched {}
array set ::eco_nets {}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

# The netlist reader keeps the escapes of bus indices in instance names
# (core_state\[0\]), and new registers are named the same way.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} [plain_name $name]]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_touch {net} {
  if {$net ne "NULL"} {
    dict set ::eco_touched [$net getName] 1
  }
}

proc eco_new_net {local} {
  set net [odb::dbNet_create [ord::get_db_block] $local]
  if {$net eq "NULL"} {
    error "eco: net $local exists"
  }
  set ::eco_nets($local) $net
  return $net
}

proc eco_net {local} {
  if {![info exists ::eco_nets($local)]} {
    eco_new_net $local
  }
  return $::eco_nets($local)
}

# A register of the patched netlist becomes the scan flop of its size, under
# its own name, as the scan swap does.
proc eco_register {name master} {
  set base [master_base $master]
  if {![dict exists $::scan_swap $base]} {
    error "eco: $master has no scan twin"
  }
  set scan_master [dict get $::scan_swap $base][master_suffix $master]
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $scan_master] [eco_db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend ::eco_new_flops $inst
  lappend ::eco_new_cells $inst
  return $inst
}

proc eco_cell {name master} {
  set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists"
  }
  lappend ::eco_new_cells $inst
  return $inst
}

# The register of a source name, whatever suffix synthesis gave it.
proc eco_register_inst {source} {
  if {![info exists ::eco_register_names]} {
    set ::eco_register_names {}
    foreach inst [[ord::get_db_block] getInsts] {
      set at [string first "\$" [$inst getName]]
      if {$at > 0} {
        dict lappend ::eco_register_names [plain_name [string range [$inst getName] 0 [expr {$at - 1}]]] $inst
      }
    }
  }
  set found {}
  if {[dict exists $::eco_register_names $source]} {
    set found [dict get $::eco_register_names $source]
  }
  if {[llength $found] != 1} {
    error "eco: register $source matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Where a cone input comes from: a pin's net in the signed layout (pin),
# the net now on an input pin (data), a register by its source name
# (register), a port, a new register's output (new) or a constant (tie).
proc eco_source {local kind args} {
  set block [ord::get_db_block]
  switch $kind {
    pin - new - register {
      lassign $args name pin
      set inst [expr {$kind eq "register" ? [eco_register_inst $name] : [eco_inst $name]}]
      set iterm [eco_iterm $inst $pin]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          error "eco: $name/$pin has no net"
        }
        eco_touch $net
      } elseif {$net eq "NULL"} {
        set net [eco_new_net $local]
        $iterm connect $net
      } elseif {[lsearch -exact $::eco_new_cells $inst] < 0} {
        eco_touch $net
      }
    }
    data {
      lassign $args name pin
      set net [[eco_iterm [eco_inst $name] $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
      }
      eco_touch $net
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "eco: no port [lindex $args 0]"
      }
      set net [$bterm getNet]
      eco_touch $net
    }
    tie {
      set cell [eco_cell ${local}_tie [expr {[lindex $args 0] ? $::eco_tie_high : $::eco_tie_low}]]
      set net [eco_new_net $local]
      [signal_iterm $cell OUTPUT] connect $net
    }
    default {
      error "eco: unknown source kind $kind"
    }
  }
  set ::eco_nets($local) $net
}

proc eco_connect {name pin local} {
  [eco_iterm [eco_inst $name] $pin] connect [eco_net $local]
}

proc eco_output {name pin local} {
  eco_connect $name $pin $local
}

# An existing register takes a new net on one of its pins.
proc eco_redirect {name pin local} {
  eco_redirect_pin [eco_iterm [eco_inst $name] $pin] $local
}

proc eco_redirect_register {source pin local} {
  eco_redirect_pin [eco_iterm [eco_register_inst $source] $pin] $local
}

proc eco_redirect_pin {iterm local} {
  set name [[$iterm getInst] getName]
  set pin [[$iterm getMTerm] getName]
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [eco_net $local]
  dict set ::eco_redirected "$name/$pin" 1
}
set ::eco_redirected {}

# Every new cell drives a load, and every input of it is connected.
proc eco_check_connections {} {
  set open 0
  foreach inst $::eco_new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$pin in {CLK SI SE}} {
        continue
      }
      if {$net eq "NULL"} {
        puts "eco: [$inst getName]/$pin unconnected"
        incr open
      } elseif {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        puts "eco: [$inst getName]/$pin drives nothing"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "eco: $open open pins in the patch"
  }
  puts "eco: [llength $::eco_new_cells] cells added, [llength $::eco_new_flops] of them flops,\
 [dict size $::eco_redirected] pins redirected, [dict size $::eco_touched] signed nets touched"
}

# PLACEMENT
proc eco_pin_point {iterm} {
  set inst [$iterm getInst]
  if {![$inst isPlaced] && [lsearch -exact $::eco_new_cells $inst] >= 0 && ![info exists ::eco_point($inst)]} {
    return {}
  }
  if {[info exists ::eco_point($inst)]} {
    return $::eco_point($inst)
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new register starts at the standing register that it watches (the
# anchors), and every other new cell at the mean of the pins on its signal
# nets, new cells that have a place already included, in rounds until every
# one has one.
proc eco_anchor {inst anchors} {
  set name [lindex [split [plain_name [$inst getName]] \$] 0]
  foreach {pattern anchor} $anchors {
    if {[regsub "^$pattern\$" $name $anchor standing]} {
      return [eco_register_inst $standing]
    }
  }
  return NULL
}

# A cell whose output reaches one register alone, through new cells,
# belongs to that register's cone and starts beside it: a new register, or
# a standing one whose input the patch redirected (the read term's OR
# gates). The mean of its pins would leave it between the register and
# inputs that arrive early, such as the register port's decode, and put a
# long wire on the late path (the lane enables from the partitions, the
# standing read cone).
proc eco_own_register {inst} {
  set flops {}
  set seen [list $inst]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        if {[lsearch -exact $::eco_new_flops $next] >= 0
            || [dict exists $::eco_redirected "[$next getName]/[[$load getMTerm] getName]"]} {
          dict set flops $next 1
        } elseif {[lsearch -exact $::eco_new_cells $next] >= 0} {
          if {[lsearch -exact $seen $next] < 0} {
            lappend seen $next
            lappend queue $next
          }
        } else {
          return NULL
        }
      }
    }
  }
  if {[dict size $flops] == 1} {
    return [lindex [dict keys $flops] 0]
  }
  return NULL
}

proc eco_initial_places {anchors} {
  array unset ::eco_point
  set pending {}
  foreach inst $::eco_new_cells {
    set anchor [eco_anchor $inst $anchors]
    if {$anchor ne "NULL"} {
      set ::eco_point($inst) [eco_pin_point [$anchor findITerm CLK]]
    } else {
      lappend pending $inst
    }
  }
  set shared {}
  set own 0
  foreach inst $pending {
    set flop [eco_own_register $inst]
    if {$flop ne "NULL" && [lsearch -exact $::eco_new_cells $flop] < 0} {
      set ::eco_point($inst) [eco_pin_point [$flop findITerm CLK]]
      incr own
    } elseif {$flop ne "NULL" && [info exists ::eco_point($flop)]} {
      set ::eco_point($inst) $::eco_point($flop)
      incr own
    } else {
      lappend shared $inst
    }
  }
  puts "eco: $own cells start beside the one register they feed"
  set pending $shared
  for {set round 0} {$round < 20 && [llength $pending] > 0} {incr round} {
    set left {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        if {[llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          set point [eco_pin_point $other]
          if {$point ne {}} {
            lappend xs [lindex $point 0]
            lappend ys [lindex $point 1]
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend left $inst
        continue
      }
      set ::eco_point($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    set pending $left
  }
  if {[llength $pending] > 0} {
    error "eco: [llength $pending] new cells have no placed neighbour"
  }
  foreach inst $::eco_new_cells {
    lassign $::eco_point($inst) x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# Standing cells are locked, so that legalization moves only the new ones,
# and afterwards every standing cell must be where it was, with its cell or
# the same cell in the other threshold flavour, which has the same
# footprint and pins.
proc eco_cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $records
}

proc eco_legalize {start_cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
      continue
    }
    lassign [dict get $start_cells $name] master location status
    $inst setPlacementStatus $status
    set now [[$inst getMaster] getName]
    if {[$inst getLocation] ne $location || [regsub {_[RL]$} $now {}] ne [regsub {_[RL]$} $master {}]} {
      puts "eco: standing cell $name moved or resized ($master at $location, now $now at [$inst getLocation])"
      incr moved
    }
  }
  if {$moved > 0} {
    error "eco: $moved standing cells moved or resized"
  }
  set ::eco_new_cells [lmap inst [$block getInsts] {
    expr {[dict exists $start_cells [$inst getName]] ? [continue] : $inst}
  }]
  set distance 0.0
  set farthest none
  foreach inst $::eco_new_cells {
    if {![info exists ::eco_point($inst)]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign $::eco_point($inst) x0 y0
    set step [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]
    if {$step > $distance} {
      set distance $step
      set farthest [$inst getName]
    }
  }
  puts [format "eco: %d new cells legalized, farthest %.1f um from its start (%s)" [llength $::eco_new_cells] $distance $farthest]
}

# CLOCK
# Candidate leaves drive registers of the ungated core_clk tree alone. A
# new flop hangs on the nearest leaf that has fewer sinks than the tree's
# cluster size, whose driver lies within reach of the flop, and whose
# arrival lies within a window of the leaf of the register it watches,
# since its paths start where that register's do. The reach keeps the
# added wire short, which would otherwise slow the leaf's edges and its
# other sinks. Where every leaf in reach is full, one may take up to two
# sinks over the cluster size. Leaves that clock a register of a standing
# path with little setup slack are spared while another leaf serves, since
# the added load delays that path's clock. The latest leaf is left out, so that the
# added load cannot move the late end of the core_clk skew.
proc eco_clock_leaves {scene} {
  set critical {}
  foreach path [find_timing_paths -scenes $scene -path_delay max -slack_max $::eco_critical_setup \
      -group_path_count 20000 -endpoint_path_count 1] {
    foreach end [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {![get_property $end is_port]} {
        dict set critical [plain_name [get_full_name [get_cells -of_objects $end]]] 1
      }
    }
  }
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    if {[clock_tree_of $inst] ne $::scan_start_clock || [behind_clock_gate $inst]} {
      dict set leaves [$net getName] skip
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set arrival [clock_pin_arrival [get_pins [$inst getName]/CLK] $::scan_start_clock $scene]
    if {$arrival eq ""} {
      continue
    }
    lassign [eco_pin_point $driver] x y
    set sinks [expr {[llength [$net getITerms]] - 1}]
    set close 0
    foreach iterm [$net getITerms] {
      if {[dict exists $critical [plain_name [[$iterm getInst] getName]]]} {
        set close 1
        break
      }
    }
    dict set leaves [$net getName] [list $net $x $y $sinks $arrival $close]
  }
  set leaves [dict filter $leaves script {name record} {expr {$record ne "skip"}}]
  set times [lsort -real [lmap record [dict values $leaves] {lindex $record 4}]]
  set ::eco_latest_leaf [lindex $times end]
  set close [llength [dict keys [dict filter $leaves script {name record} {lindex $record 5}]]]
  puts [format "eco: %d core_clk leaves, arrival %.1f to %.1f ps at %s, %d of them clock registers of standing paths under %.0f ps" \
    [llength $times] [lindex $times 0] [lindex $times end] $scene $close $::eco_critical_setup]
  return $leaves
}

proc eco_connect_clocks {leaves anchors} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set report [open $::layout_dir/reports/eco_clock_leaves.txt w]
  puts $report "# flop leaf sinks_before distance_um leaf_arrival_ps anchor_arrival_ps clocks_close_path"
  foreach flop $::eco_new_flops {
    lassign $::eco_point($flop) x y
    set anchor [eco_anchor $flop $anchors]
    if {$anchor eq "NULL"} {
      error "eco: [$flop getName] has no anchor register"
    }
    set anchor_leaf [[[$anchor findITerm CLK] getNet] getName]
    if {![dict exists $leaves $anchor_leaf]} {
      error "eco: anchor [$anchor getName] is not on a core_clk leaf"
    }
    set target [lindex [dict get $leaves $anchor_leaf] 4]
    set best {}
    set best_distance {}
    foreach {limit spare_close} [list $::clock_cluster_size 1 [expr {$::clock_cluster_size + $::eco_leaf_extra}] 1 \
        $::clock_cluster_size 0 [expr {$::clock_cluster_size + $::eco_leaf_extra}] 0] {
      dict for {name record} $leaves {
        lassign $record net leaf_x leaf_y sinks arrival close
        if {$sinks >= $limit || abs($arrival - $target) > $::eco_leaf_window
            || $arrival > $::eco_latest_leaf - $::eco_leaf_margin || $close && $spare_close} {
          continue
        }
        set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
        if {$distance <= $::eco_leaf_reach && ($best eq {} || $distance < $best_distance)} {
          set best $name
          set best_distance $distance
        }
      }
      if {$best ne {}} {
        break
      }
    }
    if {$best eq {}} {
      error "eco: no core_clk leaf with room for [$flop getName]"
    }
    lassign [dict get $leaves $best] net leaf_x leaf_y sinks arrival close
    [eco_iterm $flop CLK] connect $net
    eco_touch $net
    dict set leaves $best [list $net $leaf_x $leaf_y [expr {$sinks + 1}] $arrival $close]
    puts $report [format "%s %s %d %.1f %.1f %.1f %d" [plain_name [$flop getName]] $best $sinks $best_distance \
      $arrival $target $close]
  }
  close $report
}

# SCAN
# Each new flop goes into the nearest chain with room, between two core_clk
# flops that are joined directly, takes the scan enable of the flop ahead
# of it, and the chain list is written again with the inversions counted
# as the stitch counts them.
proc eco_read_chains {file} {
  set chains {}
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "eco: cannot parse chain line: $line"
    }
    lassign $line chain order name inversion
    dict lappend chains $chain $name
  }
  close $stream
  return $chains
}

proc eco_insert_scan {old_file new_file} {
  set block [ord::get_db_block]
  set chains [eco_read_chains $old_file]
  set dbu [$block getDbUnitsPerMicron]
  set flop_names [lmap flop $::eco_new_flops {$flop getName}]
  foreach flop $::eco_new_flops {
    lassign $::eco_point($flop) x y
    set best {}
    set best_distance {}
    dict for {chain names} $chains {
      if {[llength $names] >= $::scan_chain_limit} {
        continue
      }
      for {set index 0} {$index < [llength $names] - 1} {incr index} {
        set ahead_name [lindex $names $index]
        set ahead [$block findInst $ahead_name]
        set behind [$block findInst [lindex $names [expr {$index + 1}]]]
        if {$ahead eq "NULL" || $behind eq "NULL"} {
          error "eco: chain $chain names a missing flop"
        }
        foreach inst [list $ahead $behind] {
          if {[lsearch -exact $flop_names [$inst getName]] < 0 && [clock_tree_of $inst] ne $::scan_start_clock} {
            set inst {}
            break
          }
        }
        if {$inst eq {}} {
          continue
        }
        set link [[$ahead findITerm QN] getNet]
        if {$link eq "NULL" || [[$behind findITerm SI] getNet] ne $link} {
          continue
        }
        lassign [eco_pin_point [$ahead findITerm QN]] ax ay
        set distance [expr {(abs($ax - $x) + abs($ay - $y)) / double($dbu)}]
        if {$best eq {} || $distance < $best_distance} {
          set best [list $chain $index $ahead $behind $link]
          set best_distance $distance
        }
      }
    }
    if {$best eq {}} {
      error "eco: no chain with room for [$flop getName]"
    }
    lassign $best chain index ahead behind link
    [eco_iterm $flop SI] connect $link
    [eco_iterm $flop SE] connect [[$ahead findITerm SE] getNet]
    eco_touch [[$ahead findITerm SE] getNet]
    eco_touch $link
    [$behind findITerm SI] disconnect
    [$behind findITerm SI] connect [[eco_iterm $flop QN] getNet]
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [$flop getName]]
    puts [format "eco: %s into chain %s after %s (%.1f um)" [$flop getName] $chain [$ahead getName] $best_distance]
  }

  set stream [open $new_file w]
  puts $stream "# chain order instance inversion (1: the flop holds the complement of the bit shifted in)"
  dict for {chain names} $chains {
    set order 0
    foreach name $names {
      puts $stream "$chain $order [plain_name $name] [expr {($order + 1) % 2}]"
      incr order
    }
    if {[llength $names] > $::scan_chain_limit} {
      error "eco: chain $chain has [llength $names] flops"
    }
  }
  close $stream
  puts "eco: chain lengths [lmap names [dict values $chains] {llength $names}]"
}

# CRITICAL NETS
# The nets of standing paths with little slack on the signed wires are held
# in the held route whatever their layers, so that moving a neighbour never
# slows a path that was close already (the aligner's decision paths above
# all).
proc eco_write_critical_nets {file} {
  set nets {}
  foreach {scene delay limit} [list slow_func max $::eco_critical_setup fast_func min $::eco_critical_hold \
      fast_shift min $::eco_critical_hold] {
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -slack_max $limit \
        -group_path_count 20000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [plain_name [get_full_name $net]] 1
        }
      }
    }
  }
  set stream [open $file w]
  puts -nonewline $stream [join [dict keys $nets] \n]
  close $stream
  puts "eco: [dict size $nets] nets on standing paths under $::eco_critical_setup ps of setup or\
    $::eco_critical_hold ps of hold -> $file"
}

# ROUTING
# Every net whose pins changed is routed again. A signed net that only
# gained pins (a tapped input, a clock leaf with a new flop) keeps its
# wiring, which the router completes; one that lost a pin loses its wires.
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

proc eco_record_pins {} {
  array unset ::eco_start_pins
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      set ::eco_start_pins([$net getName]) [eco_net_pins $net]
    }
  }
}

proc eco_destroy_touched_wires {} {
  set block [ord::get_db_block]
  set nets [dict keys $::eco_touched]
  foreach inst $::eco_new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  set destroyed 0
  set kept 0
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      continue
    }
    set gained_only 0
    if {[info exists ::eco_start_pins($name)]} {
      set now [eco_net_pins $net]
      set gained_only 1
      foreach pin $::eco_start_pins($name) {
        if {[lsearch -sorted -exact $now $pin] < 0} {
          set gained_only 0
          break
        }
      }
    }
    if {$gained_only} {
      incr kept
    } else {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  # Nets whose wiring the session dropped on its own, with their pins
  # unchanged, are routed with the patch's.
  set listed [lsort -unique $nets]
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2
        || [lsearch -sorted -exact $listed [$net getName]] >= 0} {
      continue
    }
    lappend unwired [$net getName]
  }
  if {[llength $unwired] > 0} {
    puts "eco: [llength $unwired] signed nets without wires join the route list: [lrange $unwired 0 9]"
    lappend nets {*}$unwired
  }
  set file [open $::layout_dir/reports/eco_nets.txt w]
  puts $file [join [lsort -unique $nets] \n]
  close $file
  puts "eco: [llength [lsort -unique $nets]] nets to route, wires of $destroyed signed nets removed,\
    $kept signed nets that only gained pins keep theirs"
}

# REPORTS
# The worst paths to and from the new flops and the redirected pins, per
# scene, and one line of slack each.
proc eco_end_pins {} {
  set pins {}
  foreach flop $::eco_new_flops {
    lappend pins [get_pins [$flop getName]/D] [get_pins [$flop getName]/SI]
  }
  foreach name [dict keys $::eco_redirected] {
    lappend pins [get_pins $name]
  }
  return $pins
}

proc eco_start_pins {} {
  return [lmap flop $::eco_new_flops {get_pins [$flop getName]/CLK}]
}

proc report_eco_paths {stage} {
  set file $::layout_dir/reports/${stage}_eco_paths.rpt
  set stream [open $file w]
  close $stream
  foreach scene [scene_names] {
    foreach delay {max min} {
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      set worst {}
      foreach group [list [list -to [eco_end_pins]] [list -from [eco_start_pins]]] {
        foreach path [find_timing_paths -scenes $scene -path_delay $delay {*}$group -group_path_count 1000 -endpoint_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
        }
        report_checks -scenes $scene -path_delay $delay {*}$group -group_path_count 3 -digits 1 >> $file
      }
      puts [format "eco paths %-6s %-11s %-5s worst %s ps" $stage $scene $kind \
        [expr {$worst eq {} ? "none" : [format %.1f $worst]}]]
    }
  }
}

# REPAIR
# Standing cells, and every standing net that no new cell touches, are
# marked dont-touch for the round, so repair can only resize new cells and
# buffer their nets, and legalization checks that no standing cell changed.
# The held route lays the patch's nets round held wiring, where they came
# out up to 80 ps slower than at global route and broke the slew limit on
# two nets. Slew and capacitance are therefore repaired with a
# margin, and setup with the new cells and their nets made slower by a
# derate, which gives the patch's paths alone a margin: a setup margin would
# also count the standing paths, which repair may not touch. Hold is
# repaired to no margin, which leaves every standing end, all of which meet
# hold, as it is.
proc eco_repair {start_cells} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set open {}
  foreach inst $::eco_new_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set open [[$iterm getNet] getName] 1
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $open [$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin $::eco_slew_margin -cap_margin $::eco_cap_margin
  set slow_cells [get_cells [lmap inst $::eco_new_cells {$inst getName}]]
  set slow_nets [get_nets [dict keys $open]]
  set_timing_derate -late -cell_delay $::eco_repair_derate $slow_cells
  set_timing_derate -late -net_delay $::eco_repair_derate $slow_nets
  repair_timing -setup -setup_margin $::setup_margin {*}$::eco_repair_options
  set_timing_derate -late -cell_delay $::eco_sdc_derate $slow_cells
  set_timing_derate -late -net_delay $::eco_sdc_derate $slow_nets
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin 0 {*}$::eco_repair_options
  set_dont_use $::hold_cells
  foreach net $held {
    $net setDoNotTouch 0
  }
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  eco_legalize $start_cells
}

# HOLD PADS
# The new flops hang on leaves up to the window later than the registers
# beside them, so a scan input fed straight from the chain's previous
# register meets hold by only a few ps at the fast corner, and routing takes
# another 2 to 3 ps. Each such input gets a delay cell of its own when it
# misses the target at placement. Shift paths have over 8 ns of setup; data
# inputs are left to hold repair, since a pad there costs setup.
proc eco_hold_pads {start_cells target} {
  set pads 0
  foreach flop $::eco_new_flops {
    foreach pin {SI} {
      set name [$flop getName]/$pin
      set worst {}
      foreach scene [scene_names] {
        if {![string match fast_* $scene]} {
          continue
        }
        foreach path [find_timing_paths -scenes $scene -path_delay min -to [get_pins $name] -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq {} || $slack < $worst} {
            set worst $slack
          }
        }
      }
      if {$worst ne {} && $worst < $target} {
        insert_buffer -buffer_cell $::hold_pad_cell -load_pins [list [get_pins $name]] \
          -buffer_name eco_hold_pad -net_name eco_hold_pad_net
        puts [format "eco: hold pad on %s (%.1f ps)" [plain_name $name] $worst]
        incr pads
      }
    }
  }
  if {$pads > 0} {
    eco_legalize $start_cells
  }
  return $pads
}

# RECORD
# The new cells, flops and redirected pins, for the stages that follow.
proc eco_write_record {file} {
  set stream [open $file w]
  foreach inst $::eco_new_cells {
    set kind [expr {[lsearch -exact $::eco_new_flops $inst] >= 0 ? "flop" : "cell"}]
    puts $stream "$kind [$inst getName] [[$inst getMaster] getName]"
  }
  foreach pin [dict keys $::eco_redirected] {
    puts $stream "redirected $pin"
  }
  close $stream
}

proc eco_read_record {file} {
  set ::eco_new_cells {}
  set ::eco_new_flops {}
  set ::eco_redirected {}
  set block [ord::get_db_block]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set kind [lindex $line 0]
    set name [lindex $line 1]
    if {$kind eq "redirected"} {
      dict set ::eco_redirected $name 1
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: $name of the record is not in the layout"
    }
    lappend ::eco_new_cells $inst
    if {$kind eq "flop"} {
      lappend ::eco_new_flops $inst
    }
  }
  close $stream
}
