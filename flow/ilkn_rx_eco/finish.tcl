source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routed_repair.tcl
source $flow_dir/$level/timing.tcl
source $flow_dir/$level/checks.tcl
source $flow_dir/ilkn_rx_eco/eco.tcl
source $flow_dir/ilkn_rx_eco/repair.tcl

set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1
load_stage 3_route
load_top_scenes $other_modes
eco_read_record $layout_dir/eco_cells.txt

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_eco_paths 3_route
report_scenes 3_route

# LAST REPAIR
# Paths through the patch that miss the margin on extracted wires get
# faster gates of the same footprint, standing gates on them too, and so do
# the drivers of the patch's nets that come close to the slew limit, which
# needs no new wire. Nothing is routed again here: the detailed router on
# this database would move held wiring, so a miss that is left stays for
# sign-off to judge.
set before [cell_masters]
set swapped [eco_vt_swap $eco_swap_margin 4]
incr swapped [eco_slew_swap $eco_slew_target $eco_slew_limit]
set setup_misses [eco_failing_ends max]
set hold_misses [eco_failing_ends min]
puts "eco: $swapped gates swapped; [llength $setup_misses] setup and [llength $hold_misses] hold misses left"
set changed [write_cell_changes $before [cell_masters] $layout_dir/reports/4_repair_changes.txt]
puts "eco: $changed cells resized after routing"
if {[check_scan_chains] > 0} {
  error "eco: scan flops outside the chains"
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL DATABASE
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog -remove_cells $physical_cells $layout_dir/final.v

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
report_eco_paths final
report_top_clocks final
report_scenes final
report_top_utilization final
