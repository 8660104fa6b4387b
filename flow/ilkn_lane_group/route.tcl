source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routed_repair.tcl
source $flow_dir/common/ports.tcl

set step $::env(ROUTE_STEP)
set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1

# GLOBAL ROUTE
if {$step eq "global"} {
  load_stage 4_cts
  load_scenes $timing_corners $other_modes
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

  global_route -congestion_report_file $layout_dir/reports/5_1_grt_congestion.rpt
  run_hook global_route

  # Repair on the routed estimates. The nets that it touches are routed
  # again when the incremental session closes.
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin

  # Hold was padded to its margin at the tree. A margin just under zero
  # here mends only the ends that now miss. With a margin of zero or more
  # the repair also pads every end that meets it narrowly, several hundred
  # of them on a layout where none missed.
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $routed_hold_margin
  set_dont_use $hold_cells

  # Ports that the repairs left without a buffer of their own get one now,
  # once hold and output buffers stand where they are needed.
  buffer_bare_ports $port_buffer_cell $unbuffered_ports
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $layout_dir/reports/5_1_grt_congestion.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_clock_trees 5_1_grt
  report_scenes 5_1_grt
  save_stage 5_1_grt
}

# DETAILED ROUTE
# The guides are made again from the saved placement, which is quick and
# leaves the stage free of state that the database may not keep.
if {$step eq "detailed"} {
  load_stage 5_1_grt
  load_scenes $timing_corners $other_modes
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route

  set_thread_count $route_threads
  detailed_route -output_drc $layout_dir/reports/5_2_route_drc.rpt \
    -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
  set_thread_count $threads

  # The kit has no antenna rules and no diode cell, so a violation here
  # means that the technology LEF has changed, and the stage stops.
  set antennas [check_antennas -report_file $layout_dir/reports/5_2_route_antenna.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after detailed routing"
  }

  # Repair on extracted wires, which the global route estimates only
  # approach. A round reroutes what it changed, which can move other ends,
  # so it is repeated.
  set failing [repair_routed_rounds $routed_repair_rounds $layout_dir/reports/5_2_route_drc.rpt]
  puts "routed repair: $failing ends fail after $routed_repair_rounds rounds at most"
  set antennas [check_antennas -report_file $layout_dir/reports/5_2_route_antenna.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after the routed repair"
  }

  run_hook detailed_route
  save_stage 5_2_route
}
