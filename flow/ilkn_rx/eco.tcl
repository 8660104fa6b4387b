source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routed_repair.tcl
source $flow_dir/$level/timing.tcl
source $flow_dir/$level/checks.tcl

set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1
load_stage final
load_top_scenes $other_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# PARASITICS
# The last sign-off run's extraction is read corner by corner where that run
# judged this layout, so that the round repairs what sign-off saw. Otherwise
# the routed wires are extracted here.
set found 0
set judged [signoff_judged_layout $::env(SIGNOFF_OUT) $layout_dir/final.def]
puts "last sign-off run [expr {$judged ? "judged" : "did not judge"}] this layout"
foreach corner [expr {$judged ? $timing_corners : {}}] {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files [glob -nocomplain $::env(SIGNOFF_OUT)/parasitics/$tag.spef]
  if {[llength $files] != 1} {
    continue
  }
  foreach scene [scene_names] {
    if {[string match ${corner}_* $scene]} {
      read_spef -corner $scene [lindex $files 0]
    }
  }
  puts "parasitics of $corner from [lindex $files 0]"
  incr found
}
if {$found < [llength $timing_corners]} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
report_scenes 7_eco_before

# REPAIR
# A round is run only where some end fails, so that a clean database
# passes through unchanged.
set failing [top_failing_ends]
puts "eco: $failing failing ends"
if {$failing > 0} {
  remove_fillers
  global_route
  repair_routed_design $layout_dir/reports/7_eco_drc.rpt
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}
if {[check_scan_chains] > 0} {
  error "scan flops outside the chains after the round"
}

run_hook eco
save_stage 7_eco
write_verilog -remove_cells $physical_cells $layout_dir/7_eco.v
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_top_clocks 7_eco
report_scenes 7_eco
