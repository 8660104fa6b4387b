source [file join [file dirname [info script]] .. common setup.tcl]

set view $::env(VIEW)
set view_dir [file normalize $::env(VIEW_DIR)]
load_stage final

# ABSTRACT
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top_module.lef
  run_hook views
  exit
}

# TIMING MODEL
# The session holds this view's corner alone. The constraints leave out the
# driving cells, which the model would count into every arc.
set ::clock_tree_built 1
set ::writing_timing_views 1
finish_setup
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${top_module}_$view $view_dir/${top_module}_$view.lib
run_hook views
