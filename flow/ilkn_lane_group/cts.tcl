source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/scan.tcl

load_stage 3_place
set other_modes [list shift $::env(SHIFT_SDC_FILE)]
load_scenes $timing_corners $other_modes
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# TEST CLOCK INPUTS
# Each lane's clock mux takes core_clk on its test input. Left there, the
# tree builder grows every lane tree as a branch of core_clk through that
# input, which makes the lanes late on rx_clk and the core tree deep. The
# test inputs are taken off core_clk while the trees are built and are
# joined again after it (see LANE TAPS).
set db [ord::get_db]
set core_net [[$block findBTerm $core_clock] getNet]
set test_inputs {}
foreach iterm [$core_net getITerms] {
  if {[string match $clock_mux_pattern [plain_name [[$iterm getInst] getName]]]} {
    lappend test_inputs $iterm
  }
}
foreach iterm $test_inputs {
  $iterm disconnect
}
puts "clock muxes: [llength $test_inputs] test inputs taken off $core_clock"

# CLOCK TREES
# Clock wires are estimated on M5, where the router takes the trunks, in
# place of the platform's mean of all layers.
# The bound on skew is an option of the tree builder alone, so the tools'
# hook adds it to clock_tree_options.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
set clock_tree_options {}
run_hook clock_tree_options
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$clock_tree_options

# EARLY PORT REGISTERS
# SerDes hold at the 120 ps minimum input delay needs the input registers
# clocked early, and the lock registers leave with them. They and the
# gearbox registers that they feed directly (the early registers of the scan
# script) are taken off the tree onto a short chain of their own, which
# starts beside the clock mux so that the mux keeps a light load. The chain
# ends in one buffer for each cluster of these registers.
# The mux sits in the middle of the column, where the tree builder puts it,
# so the chain lands the registers only 30 to 40 ps ahead of the lane's
# mean at SS. Each SerDes input therefore still takes one delay cell, which
# also serves as its port buffer.
set port_chains {}
set insts_by_name {}
foreach inst [$block getInsts] {
  dict set insts_by_name [plain_name [$inst getName]] $inst
}
set early_by_clock {}
foreach inst [early_registers $scan_early_ports] {
  dict lappend early_by_clock [clock_tree_of $inst] $inst
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set mux [dict get $insts_by_name [format $lane_prefix $lane]$clock_mux_name]
  set net [[$mux findITerm Y] getNet]
  set stages [lrange $port_clock_buffers 0 end-1]
  for {set stage 0} {$stage < [llength $stages]} {incr stage} {
    set buffer [odb::dbInst_create $block [$db findMaster [lindex $stages $stage]] lane_${lane}_port_buffer_$stage]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block lane_${lane}_port_clock_$stage]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$mux getLocation]
    $buffer setPlacementStatus PLACED
  }

  set registers [lsort -integer -index 1 [lmap inst [dict get $early_by_clock rx_clk_$lane] {
    list $inst [lindex [$inst getLocation] 1]
  }]]
  set clusters [expr {([llength $registers] + $clock_cluster_size - 1) / $clock_cluster_size}]
  set size [expr {([llength $registers] + $clusters - 1) / $clusters}]
  set iterms {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set members [lrange $registers [expr {$cluster * $size}] [expr {($cluster + 1) * $size - 1}]]
    set leaf [odb::dbInst_create $block [$db findMaster [lindex $port_clock_buffers end]] \
      lane_${lane}_port_leaf_$cluster]
    [$leaf findITerm A] connect $net
    set leaf_net [odb::dbNet_create $block lane_${lane}_port_leaf_clock_$cluster]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set iterm [[lindex $member 0] findITerm CLK]
      $iterm disconnect
      $iterm connect $leaf_net
      lappend iterms $iterm
      lassign [[lindex $member 0] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $leaf setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $leaf setPlacementStatus PLACED
  }
  puts "lane $lane: [llength $registers] early registers on $clusters buffers"
  dict set port_chains $lane [list lane_${lane}_port_buffer_0 $iterms]
}

# LANE TAPS
# The test inputs hang from two buffers, one at the core_clk pin and one
# over the muxes at the south edge. In shift mode the lane trees then start
# about 60 ps after the pin, so that their registers land near the core
# registers, and scan and functional paths between them need little hold
# padding.
set pin_box [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]
set pin_x [$pin_box xCenter]
set pin_y [$pin_box yCenter]
set mux_x 0
set mux_y 0
foreach iterm $test_inputs {
  lassign [[$iterm getInst] getLocation] x y
  set mux_x [expr {$mux_x + $x / [llength $test_inputs]}]
  set mux_y [expr {$mux_y + $y / [llength $test_inputs]}]
}
set tap_master [$db findMaster $lane_tap_buffer]
set driver_net $core_net
foreach {name x y} [list lane_tap_north $pin_x [expr {$pin_y - 2 * [$tap_master getHeight]}] lane_tap_south $mux_x $mux_y] {
  set tap [odb::dbInst_create $block $tap_master $name]
  set tap_net [odb::dbNet_create $block ${name}_clk]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $driver_net
  [$tap findITerm Y] connect $tap_net
  $tap setLocation [expr {round($x)}] [expr {round($y)}]
  $tap setPlacementStatus PLACED
  set driver_net $tap_net
}
foreach iterm $test_inputs {
  $iterm connect $driver_net
}

# CORE TREE DELAY
# The core registers are moved later by a short chain ahead of the core
# root, so that in shift mode they land among the lane registers, which
# see the clock through the mux and a lane tree. This is the 200 ps of
# insertion that the top expects inside the partition.
set root_pins {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni {lane_tap_north}} {
    lappend root_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
for {set stage 0} {$stage < $core_delay_stages} {incr stage} {
  set root_pins [get_pins -of_objects [insert_buffer -buffer_cell $core_delay_buffer -load_pins $root_pins \
    -buffer_name core_delay_buffer_$stage -net_name core_delay_clock_$stage] -filter "direction == input"]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sign-off holds port registers within 5% of the period of their clock's
# mean arrival, and the lane trees come out with means some 20 ps apart.
# A lane whose port registers lead its mean by more than the set lead
# gets one more buffer at the head of the chain, until it fits.
dict for {lane chain} $port_chains {
  lassign $chain head iterms
  set clock_name rx_clk_$lane
  set port_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  for {set extra 0} {$extra < 3} {incr extra} {
    set lead [expr {[mean_arrival [all_registers -clock $clock_name -clock_pins -edge_triggered] $clock_name slow_func]
      - [mean_arrival $port_pins $clock_name slow_func]}]
    if {$lead <= $port_clock_lead} {
      break
    }
    insert_buffer -buffer_cell $port_clock_delay_buffer -load_pins [get_pins $head/A] \
      -buffer_name lane_${lane}_port_delay -net_name lane_${lane}_port_delay_clock
    estimate_parasitics -placement
  }
  puts [format "lane %d: early registers lead the mean by %.1f ps after %d added buffers" $lane $lead $extra]
}
report_clock_trees 4_cts_tree

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again first.
reload_constraints $other_modes
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
improve_placement
global_connect
check_placement -verbose

run_hook clock_tree
report_clock_trees 4_cts
report_scenes 4_cts
save_stage 4_cts
