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
set_routing_layers -signal $min_routing_layer-$eco_max_layer -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
eco_read_record $layout_dir/eco_cells.txt

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_eco_paths 3_route
report_scenes 3_route

# LAST REPAIR
# Paths through the patch that miss on extracted wires first get faster
# gates of the same footprint, which needs no new wire. Setup misses that
# remain are repaired on the new cells alone, hold misses get a delay cell
# ahead of their pin, and the changed nets are routed again. No standing
# cell moves, and no end outside the patch is touched.
set before [cell_masters]
for {set round 0} {$round < 2} {incr round} {
  set swapped [eco_vt_swap $eco_swap_margin 4]
  set setup_misses [eco_failing_ends max]
  set hold_misses [eco_failing_ends min]
  puts "eco: round $round, $swapped gates swapped; [llength $setup_misses] setup and [llength $hold_misses] hold misses left"
  if {[llength $setup_misses] + [llength $hold_misses] == 0} {
    break
  }
  eco_routed_round $setup_misses $hold_misses $layout_dir/reports/4_repair_drc.rpt
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
}
set changed [write_cell_changes $before [cell_masters] $layout_dir/reports/4_repair_changes.txt]
puts "eco: $changed cells added, removed or resized after routing"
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
