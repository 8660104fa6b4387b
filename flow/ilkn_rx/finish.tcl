source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/$level/timing.tcl

set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1
load_stage 6_eco
load_top_scenes $other_modes

# FILL
# Every gap in the rows is filled down to single sites, and the taps stay.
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
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
report_top_clocks 6_final
report_scenes 6_final
report_top_utilization 6_final

# DECISION PATH
set flags [registers_named $decision_flags]
set pointers [registers_named $decision_pointers]
report_checks -scenes slow_func -path_delay max -from $flags -to $pointers -fields {fanout cap slew} -digits 1 \
  > $layout_dir/reports/6_final_decision.rpt
report_checks -scenes slow_func -path_delay max -from $flags -to $pointers -format end
