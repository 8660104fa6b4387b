source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl

set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1
load_stage 6_eco
load_scenes $timing_corners $other_modes

# FILL
# Every gap in the rows is filled, down to single sites, and the taps stay.
# The fillers are physical cells, so the list of masters that repairs may
# not use does not apply to them.
filler_placement $filler_cells
global_connect
check_placement -verbose
run_hook finish

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_cells $layout_dir/final.v

# ROUTED TIMING
# The full extraction goes to the timer only through its SPEF file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_clock_trees 6_final
report_scenes 6_final
