source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routed_repair.tcl

set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1
load_stage 5_2_route
load_scenes $timing_corners $other_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
read_eco_parasitics $timing_corners
report_scenes 6_eco_before

# MARGINS
# By default a round runs where some end misses, and aims at the flow's
# margins. A call can name its own margins (ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN, in ps), and every end within them is then repaired.
set failing [expr {[ends_within max 0] + [ends_within min 0]}]
foreach {variable name} {setup_margin ECO_SETUP_MARGIN hold_margin ECO_HOLD_MARGIN} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set $variable $::env($name)
    set failing [expr {[ends_within max $setup_margin] + [ends_within min $hold_margin]}]
  }
}
puts "eco: $failing ends to repair (setup margin $setup_margin, hold margin $hold_margin ps)"

# REPAIR
# A round runs only where some end misses, so that a clean layout passes
# through unchanged.
set before [cell_masters]
if {$failing > 0} {
  global_route
  repair_routed_design $layout_dir/reports/6_eco_drc.rpt
  global_connect
  check_placement -verbose
}
set changed [write_cell_changes $before [cell_masters] $layout_dir/reports/6_eco_changes.txt]
puts "eco: $changed cells added, removed or resized"

run_hook eco
save_stage 6_eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes 6_eco
