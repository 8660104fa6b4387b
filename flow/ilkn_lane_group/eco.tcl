source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routed_repair.tcl

set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1
load_stage final
load_scenes $timing_corners $other_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# PARASITICS
# The last sign-off run's extraction is read corner by corner (SS.spef for
# the slow corner) where that run judged this layout, so that the round
# repairs what sign-off saw. Otherwise the routed wires are extracted here.
proc read_parasitics {} {
  set found 0
  set judged [signoff_judged_layout $::env(SIGNOFF_OUT) $::layout_dir/final.def]
  puts "last sign-off run [expr {$judged ? "judged" : "did not judge"}] this layout"
  foreach corner [expr {$judged ? $::timing_corners : {}}] {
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
  if {$found < [llength $::timing_corners]} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  }
}
read_parasitics
report_scenes 7_eco_before

# REPAIR
remove_fillers
global_route
repair_routed_design $layout_dir/reports/7_eco_drc.rpt
filler_placement $filler_cells
global_connect
check_placement -verbose

run_hook eco
save_stage 7_eco
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes 7_eco
