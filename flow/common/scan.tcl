# NETLIST HELPERS
proc master_base {master_name} {
  return [lindex [split $master_name _] 0]
}

proc master_suffix {master_name} {
  return [string range $master_name [string first _ $master_name] end]
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc signal_iterm {inst io_type} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getIoType] eq $io_type} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc excluded_from_scan {name} {
  foreach pattern $::scan_exclude {
    if {[string match $pattern [plain_name $name]]} {
      return 1
    }
  }
  return 0
}

# SCAN SWAP
# Each plain flop is rebuilt as the scan flop of the same drive and
# threshold, under its own name. Flops with an asynchronous reset or set
# have no scan twin and stay as they are, which keeps the reset
# synchronizers off the chains.
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm $::scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set base [master_base $master_name]
    if {![dict exists $::scan_swap $base] || [excluded_from_scan [$inst getName]]} {
      continue
    }
    set scan_name [dict get $::scan_swap $base][master_suffix $master_name]
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
      error "scan swap: no cell $scan_name"
    }

    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    incr swapped
  }
  puts "scan swap: $swapped flops replaced"
  return $swapped
}

# CLOCK TREES
# A flop belongs to the tree of the clocks that reach its clock pin in the
# functional mode, so the SDC must hold the test controls at their
# functional values.
proc clock_tree_of {inst} {
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock_pin [$iterm getName]
      break
    }
  }
  if {$clock_pin eq ""} {
    return none
  }
  set names {}
  foreach clock [get_property [get_pins $clock_pin] clocks] {
    lappend names [get_full_name $clock]
  }
  if {$names eq ""} {
    return none
  }
  return [join [lsort $names] +]
}

# The flop (or port) behind a data input, through buffers and inverters.
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return $inst
    }
    set net [[signal_iterm $inst INPUT] getNet]
  }
  return NULL
}

# Flops fed by this output, through buffers and inverters.
proc data_loads {iterm} {
  set loads {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_repeater $inst]} {
        lappend nets [[signal_iterm $inst OUTPUT] getNet]
      } elseif {[[$load getMTerm] getName] eq "D"} {
        lappend loads $inst
      }
    }
  }
  return $loads
}

# EARLY REGISTERS
# Registers that a level clocks ahead of the rest of their tree: those at
# the given ports, and every register that they feed through one cell at
# most on the ungated part of the same tree, since such short paths cannot
# absorb the lead. The clock tree script hangs them on an early branch, and
# the stitch orders them last in their chains.
proc behind_clock_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return 1
    }
    if {![is_repeater $cell]} {
      return 0
    }
    set net [[signal_iterm $cell INPUT] getNet]
  }
  return 0
}

# Register pins within one cell of a net, downstream or upstream.
proc registers_near {net downstream} {
  set found {}
  set nets [list $net 1]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net depth]
    foreach iterm [$net getITerms] {
      if {$downstream ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[[$cell getMaster] isSequential]} {
        lappend found $iterm
      } elseif {$depth > 0} {
        foreach next [$cell getITerms] {
          if {($downstream ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
            lappend nets [$next getNet] [expr {$depth - 1}]
          }
        }
      }
    }
  }
  return $found
}

proc early_registers {ports} {
  set block [ord::get_db_block]
  set early {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pattern $ports {
      if {[string match $pattern [$bterm getName]]} {
        foreach iterm [registers_near $net [expr {[$bterm getIoType] eq "INPUT"}]] {
          dict set early [$iterm getInst] 1
        }
        break
      }
    }
  }
  set queue [dict keys $early]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    set tree [clock_tree_of $inst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [registers_near [$output getNet] 1] {
        set cell [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && ![dict exists $early $cell]
            && [clock_tree_of $cell] eq $tree && ![behind_clock_gate $cell]} {
          dict set early $cell 1
          lappend queue $cell
        }
      }
    }
  }
  return [dict keys $early]
}

# SCAN STITCH
# One half strip, tree by tree, each tree in order of height.
proc scan_order_leg {flops trees downward} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [dict get $trees $flop] $flop
  }
  set keyed {}
  dict for {tree members} $groups {
    set sum 0
    set items {}
    foreach flop $members {
      set y [lindex [$flop getLocation] 1]
      set sum [expr {$sum + $y}]
      lappend items [list $flop $y]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $items]
  }
  set order [expr {$downward ? "-decreasing" : "-increasing"}]
  set leg {}
  foreach group [lsort -real -index 0 $order $keyed] {
    foreach item [lsort -integer -index 1 $order [lindex $group 1]] {
      lappend leg [lindex $item 0]
    }
  }
  return $leg
}

# Chains are cut from one path that runs through the core in vertical strips,
# west to east, one strip a chain. Each strip is walked down its west half and
# up its east half, so that both ends of a chain lie at the north edge beside
# its ports. Inside each half the flops go tree by tree.
proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set strip_width [expr {double([$core dx]) / $::scan_chains}]

  # flops and their trees
  set flops {}
  set trees {}
  foreach inst [$block getInsts] {
    set base [master_base [[$inst getMaster] getName]]
    if {$base in [dict values $::scan_swap] && ![excluded_from_scan [$inst getName]]} {
      lappend flops $inst
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
      dict set trees $inst [clock_tree_of $inst]
    }
  }
  set count [llength $flops]
  set chain_length [expr {($count + $::scan_chains - 1) / $::scan_chains}]
  if {$chain_length > $::scan_chain_limit} {
    error "scan stitch: $count flops do not fit $::scan_chains chains of $::scan_chain_limit"
  }

  # synchronizer first stages and the second stage that follows each
  set is_scan {}
  foreach flop $flops {
    dict set is_scan $flop 1
  }
  set first_stage {}
  set second_stage {}
  foreach flop $flops {
    set source [data_source [$flop findITerm D]]
    if {$source eq "NULL" || ![dict exists $trees $source]} {
      continue
    }
    if {[dict get $trees $source] eq [dict get $trees $flop]} {
      continue
    }
    dict set first_stage $flop 1
    set next {}
    foreach load [data_loads [$flop findITerm QN]] {
      if {[dict exists $is_scan $load] && [dict get $trees $load] eq [dict get $trees $flop]} {
        lappend next $load
      }
    }
    if {[llength $next] == 1} {
      dict set second_stage $flop [lindex $next 0]
    } else {
      puts "WARNING: first stage [$flop getName] has no single second stage"
    }
  }
  set followers {}
  foreach follower [dict values $second_stage] {
    dict set followers $follower 1
  }
  puts "scan stitch: $count flops, [dict size $first_stage] synchronizer first stages"

  # one path through all strips
  set legs {}
  foreach flop $flops {
    if {[dict exists $followers $flop]} {
      continue
    }
    set x [lindex [$flop getLocation] 0]
    set position [expr {($x - $x0) / $strip_width}]
    set strip [expr {min($::scan_chains - 1, max(0, int($position)))}]
    set half [expr {($position - $strip) < 0.5 ? 0 : 1}]
    dict lappend legs [expr {2 * $strip + $half}] $flop
  }
  set path {}
  for {set leg 0} {$leg < 2 * $::scan_chains} {incr leg} {
    if {![dict exists $legs $leg]} {
      continue
    }
    foreach flop [scan_order_leg [dict get $legs $leg] $trees [expr {$leg % 2 == 0}]] {
      lappend path $flop
      if {[dict exists $second_stage $flop]} {
        lappend path [dict get $second_stage $flop]
      }
    }
  }

  # cut into chains, never between a first stage and its second stage
  set chains {}
  set chain {}
  set remaining $count
  for {set index 0} {$index < $count} {incr index} {
    set flop [lindex $path $index]
    lappend chain $flop
    set left [expr {$::scan_chains - [llength $chains]}]
    set share [expr {($remaining + $left - 1) / $left}]
    if {$left > 1 && [llength $chain] >= $share && ![dict exists $first_stage $flop]} {
      lappend chains $chain
      set remaining [expr {$remaining - [llength $chain]}]
      set chain {}
    }
  }
  lappend chains $chain
  if {[dict exists $first_stage [lindex $chain end]]} {
    error "scan stitch: the last chain ends on a first stage"
  }

  # Each chain starts with its core_clk flops. Its scan input then needs hold
  # padding only against the core tree, which the functional budget of that
  # port leaves room for; an rx flop's does not. The early registers of a
  # level close each chain, because every other flop of their tree is
  # clocked after them. A second stage stays behind its first stage, since
  # both are on one tree.
  set early {}
  if {[info exists ::scan_early_ports]} {
    foreach flop [early_registers $::scan_early_ports] {
      dict set early $flop 1
    }
    dict for {first second} $second_stage {
      if {[dict exists $early $first]} {
        dict set early $second 1
      }
    }
  }
  set chains [lmap chain $chains {
    set first [lmap flop $chain { expr {[dict get $trees $flop] eq $::scan_start_clock ? $flop : [continue]} }]
    set middle [lmap flop $chain {
      expr {[dict get $trees $flop] ne $::scan_start_clock && ![dict exists $early $flop] ? $flop : [continue]}
    }]
    set last [lmap flop $chain {
      expr {[dict get $trees $flop] ne $::scan_start_clock && [dict exists $early $flop] ? $flop : [continue]}
    }]
    concat $first $middle $last
  }]
  if {[dict size $early] > 0} {
    puts "scan stitch: [dict size $early] early registers close their chains"
  }

  # wire each chain
  set db [ord::get_db]
  set suffix [master_suffix [[[lindex $flops 0] getMaster] getName]]
  set lockup_master [$db findMaster $::lockup_cell$suffix]
  set gate_master [$db findMaster $::scan_out_gate$suffix]
  set mode_net [[$block findBTerm $::scan_mode_port] getNet]
  set lockups 0
  set output [open $chain_file w]
  puts $output "# chain order instance inversion (1: the flop holds the complement of the bit shifted in)"
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    if {[llength $chain] > $::scan_chain_limit} {
      error "scan stitch: chain $c has [llength $chain] flops"
    }
    set previous_net [scan_port_net $block "$::scan_in_port\[$c\]"]
    set previous_flop NULL
    set order 0
    foreach flop $chain {
      if {$previous_flop ne "NULL" && [dict get $trees $previous_flop] ne [dict get $trees $flop]} {
        set previous_net [add_lockup $block $lockup_master $previous_flop $flop $previous_net "scan_lockup_${c}_$order"]
        incr lockups
      }
      [$flop findITerm SI] connect $previous_net
      set previous_net [[$flop findITerm QN] getNet]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_net_${c}_$order"]
        [$flop findITerm QN] connect $previous_net
      }
      set previous_flop $flop
      puts $output "$c $order [plain_name [$flop getName]] [expr {($order + 1) % 2}]"
      incr order
    }
    add_scan_out_gate $block $gate_master $previous_flop $previous_net $mode_net $c
  }
  close $output
  puts "scan stitch: [llength $chains] chains, longest [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]], $lockups lockup latches"
  return $chains
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The latch is open while the launching clock is low, so the next tree
# captures the bit half a cycle after it was launched.
proc add_lockup {block master from to data_net name} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect [[$from findITerm CLK] getNet]
  set net [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $net
  lassign [$from getLocation] x1 y1
  lassign [$to getLocation] x2 y2
  $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $latch setPlacementStatus PLACED
  return $net
}

# Scan outputs read 0 in functional mode, so each is gated by the test mode
# input in place of the constant that the netlist drives.
proc add_scan_out_gate {block master last_flop data_net mode_net c} {
  set port_net [scan_port_net $block "$::scan_out_port\[$c\]"]
  set driver [net_driver $port_net]
  while {$driver ne "NULL"} {
    set inst [$driver getInst]
    set base [master_base [[$inst getMaster] getName]]
    $driver disconnect
    set input_net NULL
    if {[is_repeater $inst]} {
      set input_net [[signal_iterm $inst INPUT] getNet]
    } elseif {![string match TIE* $base]} {
      error "scan stitch: $::scan_out_port\[$c\] is driven by [$inst getName], not a constant"
    }
    if {[[signal_iterm $inst OUTPUT] getNet] eq "NULL"} {
      odb::dbInst_destroy $inst
    }
    if {$input_net eq "NULL" || [llength [$input_net getITerms]] > 1} {
      break
    }
    set driver [net_driver $input_net]
  }
  set gate [odb::dbInst_create $block $master "scan_out_gate_$c"]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $mode_net
  [$gate findITerm Y] connect $port_net
  lassign [$last_flop getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# SCAN ENABLE DRIVER
# The enable reaches every scan flop. A buffer behind the port gives the
# repair a driver with limits, so that it builds a tree on the enable net
# even where the constraints hold the enable constant.
proc add_scan_enable_driver {buffer_cell} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $::scan_enable_port] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] scan_enable_driver]
  set net [odb::dbNet_create $block scan_enable_tree]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[lindex [[$block findBTerm $::scan_enable_port] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$box xMin] [expr {min([$box yMin], [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
}
