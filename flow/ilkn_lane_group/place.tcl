source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/spares.tcl

set step $::env(PLACE_STEP)

# GLOBAL PLACEMENT
if {$step eq "global"} {
  load_stage 1_floorplan
  finish_setup
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

  # Timing weights the nets, but the netlist is left alone here, because new
  # buffers would join no lane region and find no free rows.
  set global_placement_options {}
  run_hook global_placement_options
  global_placement -timing_driven -density $place_density \
    -keep_resize_below_overflow 0 {*}$global_placement_options

  # The lane regions only guide global placement. They are released here so
  # that repair buffers and lockup latches can be placed anywhere.
  foreach region [$block getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }

  # The chains are stitched on the placed flops, and the lockup latches and
  # scan output gates sit at their flops until detailed placement.
  scan_stitch $layout_dir/scan_chains.txt
  add_scan_enable_driver $scan_enable_buffer
  global_connect

  run_hook global_placement
  report_stage 2_gplace
  save_stage 2_gplace
  source $flow_dir/common/checks.tcl
}

# DETAILED PLACEMENT
if {$step eq "detailed"} {
  load_stage 2_gplace
  finish_setup
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement
  improve_placement

  # SPARE CELLS
  # One grid column a lane, whose flops take that lane's clock, and groups
  # on core_clk at the register block. The core_clk pin's rows stay free
  # for the lane tap buffer.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows $spare_grid_rows
  set targets {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set mux [$block findInst [format $lane_prefix $lane]$clock_mux_name]
    if {$mux eq "NULL"} {
      set mux [$block findInst [string map {[ \\[ ] \\]} [format $lane_prefix $lane]]$clock_mux_name]
    }
    set lane_clock [[[$mux findITerm Y] getNet] getName]
    for {set row 0} {$row < $rows} {incr row} {
      lappend targets [list [expr {([$core xMin] + ($lane + 0.5) * [$core dx] / $lanes) / $dbu}] \
        [expr {([$core yMin] + ($row + 0.5) * [$core dy] / $rows) / $dbu}] standard $lane_clock]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $register_prefix* [plain_name [$inst getName]]]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
      incr count
    }
  }
  for {set group 0} {$group < $spare_register_groups} {incr group} {
    set offset [expr {($group - ($spare_register_groups - 1) / 2.0) * 6.0}]
    lappend targets [list [expr {$sum_x / $count / $dbu + $offset}] [expr {$sum_y / $count / $dbu}] standard \
      $core_clock]
  }
  set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
  set pin_box [[lindex [[$block findBTerm $core_clock] getBPins] 0] getBBox]
  set keepouts [list [list [expr {[$pin_box xCenter] - 3 * $dbu}] [expr {[$core yMax] - 4 * $row_dbu}] \
    [expr {[$pin_box xCenter] + 3 * $dbu}] [$core yMax]]]
  place_spare_groups $targets $spare_templates $keepouts $spare_distance $spare_margin $spare_pad_sites \
    -1
  detailed_placement
  write_spare_list $layout_dir/spares.txt

  global_connect
  check_placement -verbose

  run_hook detailed_placement
  report_stage 3_place
  save_stage 3_place

  # abstract for the top
  write_abstract_lef -bloat_occupied_layers $layout_dir/$top_module.lef

  # congestion, from a global route that is not kept
  global_route -allow_congestion -congestion_report_file $layout_dir/reports/3_place_congestion.rpt
}
