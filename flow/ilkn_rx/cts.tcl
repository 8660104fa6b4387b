source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/$level/timing.tcl
source $flow_dir/$level/checks.tcl

load_stage 3_place
set other_modes [list shift $::env(SHIFT_SDC_FILE)]
load_top_scenes $other_modes
set_routing_layers -signal $signal_layers -clock $clock_layers
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The stitcher leaves out flops resized before it, so every chain input
# is checked here, whatever the flop's size.
if {[check_scan_chains] > 0} {
  error "scan flops outside the chains"
}

proc find_inst {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[plain_name [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

# A clock buffer placed by hand, driven by a net, with a new net of its own.
proc add_clock_buffer {name master driver_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $driver_net
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

# CORE CLOCK MUX
# The placer pulls the mux west towards the test ports. It belongs in the
# top row at the core_clk pin, since every branch of the core tree starts
# there.
set pin_box [[lindex [[$block findBTerm $core_clock_port] getBPins] 0] getBBox]
set pin_x [$pin_box xCenter]
set top_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $pin_x && [$box xMax] >= $pin_x && ($top_row eq "" || [$box yMin] > [[$top_row getBBox] yMin])} {
    set top_row $row
  }
}
set mux [find_inst $core_mux]
set select [find_inst $core_mux_select]
set row_y [[$top_row getBBox] yMin]
$mux setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2}] $row_y
$select setLocation [expr {$pin_x - [[$mux getMaster] getWidth] / 2 - [[$select getMaster] getWidth]}] $row_y
puts [format "core clock mux at %.3f %.3f" [expr {double($pin_x) / $dbu}] [expr {double($row_y) / $dbu}]]

# SINKS OFF THE REGISTER TREE
# The partitions' core_clk pins get a trunk of their own, built after the
# register tree. The reg_clk mux's test input is also taken off, or the
# builder would grow the reg_clk tree as a branch of the core tree.
set core_net [[$mux findITerm Y] getNet]
set partition_pins {}
set register_mux_input NULL
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $group_master} {
    lappend partition_pins [list [[$iterm getBBox] xCenter] $iterm]
  } elseif {[plain_name [$inst getName]] eq $register_mux} {
    set register_mux_input $iterm
  }
}
set partition_pins [lmap entry [lsort -integer -index 0 $partition_pins] {lindex $entry 1}]
foreach iterm [concat $partition_pins [list $register_mux_input]] {
  $iterm disconnect
}
puts "taken off $core_clock_port: [llength $partition_pins] partition pins and the reg_clk mux test input"

# The SRAMs' clock gates get a branch of their own too, built after the
# register tree, so that the SRAMs can be clocked ahead of the flops that
# drive their inputs.
set sram_gate_pins {}
foreach iterm [$core_net getITerms] {
  if {[regexp $sram_gate_pattern [plain_name [[$iterm getInst] getName]]] && [$iterm isInputSignal]} {
    lappend sram_gate_pins $iterm
  }
}
foreach iterm $sram_gate_pins {
  $iterm disconnect
}
puts "taken off $core_clock_port: [llength $sram_gate_pins] SRAM clock gates"

# REGISTER TREES
# The bound on skew is an option of the tree builder alone, so the tools'
# hook adds it to clock_tree_options.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options
set register_roots [lmap iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {set iterm} else {continue}
}]

# PARTITION TRUNK
# An H of three levels in the rows between the partitions and the SRAMs:
# one buffer at the centre, one between each pair of partitions and one at
# each partition pin, so that every pin sees the same wire and cells, and
# the inner two need no padding of their own.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set group_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $group_master} {
    set group_top [expr {max($group_top, [[$inst getBBox] yMax])}]
  }
}
set trunk_y [expr {$group_top + $trunk_rows_above_partitions * $row_height}]
set pin_xs [lmap iterm $partition_pins {[$iterm getBBox] xCenter}]
set centre_x [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2}]
set trunk_net [add_clock_buffer core_trunk $trunk_buffer $core_net $centre_x $trunk_y]
set branch_nets {}
for {set side 0} {$side < 2} {incr side} {
  set pair [lrange $partition_pins [expr {2 * $side}] [expr {2 * $side + 1}]]
  set pair_xs [lrange $pin_xs [expr {2 * $side}] [expr {2 * $side + 1}]]
  set branch_x [expr {([lindex $pair_xs 0] + [lindex $pair_xs 1]) / 2}]
  set branch_net [add_clock_buffer core_trunk_$side $trunk_buffer $trunk_net $branch_x $trunk_y]
  lappend branch_nets $branch_net
  foreach iterm $pair x $pair_xs {
    set name core_trunk_[[$iterm getInst] getName]
    set leaf_net [add_clock_buffer $name $trunk_buffer $branch_net $x $trunk_y]
    $iterm connect $leaf_net
  }
}

# REG_CLK MUX TEST INPUT
# In shift mode the reg_clk tree hangs from the west half of the trunk,
# through one buffer beside the mux, so that its registers see scan_clk
# about when the core registers do.
lassign [[$register_mux_input getInst] getLocation] mux_x mux_y
$register_mux_input connect [add_clock_buffer register_tap $register_tap_buffer [lindex $branch_nets 0] $mux_x $mux_y]

# BALANCE
# The partitions' registers see core_clk at the pin arrival plus the
# latency of their own tree, as their timing model gives it. Delay buffers
# go ahead of the trunk while the partitions are early, and ahead of the
# register tree while they are late, until both land within half a stage.
set_propagated_clock [all_clocks]
proc mean_arrival {pins scene} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [clock_pin_arrival $pin $::core_clock_port $scene]
    if {$time ne ""} {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  return [expr {$count > 0 ? $sum / $count : 0.0}]
}

set register_pins {}
foreach pin [all_registers -clock $core_clock_port -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $group_master} {
    lappend register_pins $pin
  }
}
set group_pins [lmap iterm $partition_pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set group_latency [group_clock_latency slow $partition_pin_slew]
set trunk_head [get_pins core_trunk/A]
set register_head [lmap iterm $register_roots {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
lassign [[$block findInst core_trunk] getLocation] head_x head_y
set stage 0
while {$stage < $trunk_max_delay_stages} {
  estimate_parasitics -placement
  set registers [mean_arrival $register_pins slow_func]
  set partitions [expr {[mean_arrival $group_pins slow_func] + $group_latency}]
  puts [format "balance %d: top registers %.1f ps, partition registers %.1f ps (pins and %.1f ps inside)" \
    $stage $registers $partitions $group_latency]
  set gap [expr {$registers - $partitions}]
  if {abs($gap) < 10} {
    break
  }
  if {$gap > 0} {
    set buffer [insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $trunk_head \
      -buffer_name core_trunk_delay -net_name core_trunk_delay \
      -location [list [expr {double($head_x) / $dbu}] [expr {double($head_y) / $dbu}]]]
    set trunk_head [get_pins [get_full_name $buffer]/A]
  } else {
    set buffer [insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $register_head \
      -buffer_name core_tree_delay -net_name core_tree_delay -load_pins_on_diff_nets]
    set register_head [get_pins [get_full_name $buffer]/A]
  }
  incr stage
}

# SRAM BRANCH
# The SRAMs' inputs come from flops beside them and need 50 ps of hold, so
# the SRAMs are clocked sram_clock_lead ahead of the top's registers at the
# slow corner, which keeps them inside the tree's skew bound. The branch
# starts at the core clock mux, with one buffer there and one at each
# cluster of SRAM clock gates, and delay buffers go ahead of it until the
# SRAMs' clock pins land on the lead.
lassign [$mux getLocation] root_x root_y
set sram_head_net [add_clock_buffer sram_clock $trunk_buffer $core_net $root_x $root_y]

set gate_entries [lsort -integer -index 0 [lmap iterm $sram_gate_pins {
  concat [[$iterm getInst] getLocation] [list $iterm]
}]]
set clusters {}
set cluster {}
set last_x {}
foreach entry $gate_entries {
  if {$last_x ne "" && [lindex $entry 0] - $last_x > $sram_cluster_gap * $dbu} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $entry
  set last_x [lindex $entry 0]
}
lappend clusters $cluster
set index 0
foreach cluster $clusters {
  set xs [lmap entry $cluster {lindex $entry 0}]
  set ys [lmap entry $cluster {lindex $entry 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set leaf_net [add_clock_buffer sram_clock_$index $sram_clock_buffer $sram_head_net $x $y]
  foreach entry $cluster {
    set iterm [lindex $entry 2]
    [$iterm getInst] swapMaster [$db findMaster $sram_gate_cell]
    $iterm connect $leaf_net
  }
  incr index
}
puts "SRAM branch: [llength $sram_gate_pins] clock gates in $index clusters"

set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
set sram_head [get_pins sram_clock/A]
set stage 0
while {$stage < $trunk_max_delay_stages} {
  estimate_parasitics -placement
  set registers [mean_arrival $register_pins slow_func]
  set srams [mean_arrival $sram_pins slow_func]
  puts [format "SRAM balance %d: top registers %.1f ps, SRAM clock pins %.1f ps" $stage $registers $srams]
  if {$srams >= $registers - $sram_clock_lead - 8} {
    break
  }
  set buffer [insert_buffer -buffer_cell $trunk_delay_buffer -load_pins $sram_head \
    -buffer_name sram_clock_delay -net_name sram_clock_delay \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]]
  set sram_head [get_pins [get_full_name $buffer]/A]
  incr stage
}

foreach net [$block getNets] {
  if {[regexp {^(core_t.*_delay|sram_clock_delay)} [$net getName]]} {
    $net setSigType CLOCK
  }
}

run_hook clock_tree
report_top_clocks 4_cts_tree

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again first.
reload_constraints $other_modes

# PORT BUFFERS
# Each port that the top drives or reads gets a buffer of its own. The
# SerDes nets abut the partitions and are left alone.
set abutted [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] isDoNotTouch]} {$bterm getName} else {continue}
}]
buffer_ports -inputs -outputs
foreach name $abutted {
  if {[llength [[[$block findBTerm $name] getNet] getITerms]] != 1} {
    error "port $name is no longer wired straight to its partition"
  }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_connect
check_placement -verbose

report_top_clocks 4_cts
report_scenes 4_cts
report_top_utilization 4_cts

# DECISION PATH
set flags [registers_named $decision_flags]
set pointers [registers_named $decision_pointers]
report_checks -scenes slow_func -path_delay max -from $flags -to $pointers -fields {fanout cap slew} -digits 1 \
  > $layout_dir/reports/4_cts_decision.rpt
report_checks -scenes slow_func -path_delay max -from $flags -to $pointers -format end

save_stage 4_cts
