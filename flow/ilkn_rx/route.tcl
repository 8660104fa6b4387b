source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routed_repair.tcl
source $flow_dir/$level/timing.tcl

set step $::env(ROUTE_STEP)
set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1

proc route_setup {stage} {
  load_stage $stage
  load_top_scenes $::other_modes
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::clock_layers
  dict for {layer adjustment} $::routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# GLOBAL ROUTE
# Over the partitions only M6 and M7 are free, since their abstract blocks
# M1 to M5, and M8 and M9 carry the grid alone.
if {$step eq "global"} {
  route_setup 4_cts
  global_route -congestion_report_file $layout_dir/reports/5_1_grt_congestion.rpt
  run_hook global_route

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  detailed_placement
  global_connect
  global_route -end_incremental -congestion_report_file $layout_dir/reports/5_1_grt_congestion.rpt
  check_placement -verbose

  estimate_parasitics -global_routing
  report_top_clocks 5_1_grt
  report_scenes 5_1_grt
  save_stage 5_1_grt
}

# DETAILED ROUTE
if {$step eq "detailed"} {
  route_setup 5_1_grt

  # The guides of the global stage are kept in the database and are used
  # as they are. A fresh global route starts from nothing and ends with
  # more overflow than the incremental one that the stage finished with.
  set guided 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    }
  }
  puts "detailed route: $guided nets with guides"
  if {$guided == 0} {
    global_route -allow_congestion
  }

  # A call that ends with a few violations is followed by up to two more,
  # which go on from its wires.
  set_thread_count $route_threads
  for {set call 0} {$call < 3} {incr call} {
    detailed_route -output_drc $layout_dir/reports/5_2_route_drc.rpt \
      -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set report [open $layout_dir/reports/5_2_route_drc.rpt]
    set violations [regexp -all {violation type:} [read $report]]
    close $report
    puts "detailed route call $call: $violations violations"
    if {$violations == 0} {
      break
    }
  }
  set_thread_count $threads

  # A route that does not close is kept for a look and stops the stage,
  # since extraction refuses shorts.
  if {$violations > 0} {
    write_def $layout_dir/5_2_route_open.def
    error "detailed routing left $violations violations"
  }

  # The kit has no antenna rules, so a violation here means that the
  # technology LEF has changed.
  set antennas [check_antennas -report_file $layout_dir/reports/5_2_route_antenna.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after detailed routing"
  }

  # Repair on extracted wires, a round at a time, while ends fail.
  for {set round 0} {$round < $routed_repair_rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
    set failing [top_failing_ends]
    puts "routed round $round: $failing failing ends"
    if {$failing == 0} {
      break
    }
    repair_routed_design $layout_dir/reports/5_2_route_drc.rpt
  }
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

  run_hook detailed_route
  report_top_clocks 5_2_route
  report_scenes 5_2_route
  save_stage 5_2_route
}
