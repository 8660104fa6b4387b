source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scan.tcl
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/common/routed_repair.tcl
source $flow_dir/$level/timing.tcl
source $flow_dir/$level/checks.tcl
source $flow_dir/ilkn_rx_eco/eco.tcl

set other_modes [list shift $::env(SHIFT_SDC_FILE)]
set ::clock_tree_built 1
read_db $::env(START_DB)
load_top_scenes $other_modes
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# START
# The signed layout's own wires give the reference figures, and the leaf
# arrivals that the clock connections are chosen from.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_scenes eco_start
set start_cells [eco_cell_records]
eco_record_pins
set leaves [eco_clock_leaves slow_func]
eco_write_critical_nets $layout_dir/reports/held_critical.txt

remove_fillers
global_route -start_incremental

# NETLIST PATCH
# The generated part copies the cones of the new registers from the
# patched netlist. The read path is written by hand (read_term.tcl).
source $::env(PATCH_FILE)
source $flow_dir/ilkn_rx_eco/read_term.tcl
eco_check_connections

# PLACEMENT
# New cells start beside the registers they watch or at the mean of the
# pins they connect, and are then legalized with every standing cell
# locked.
set anchors {
  {u_top_registers\.lanes_lost\[([0-9]+)\]} {u_aligner.lanes_up[\1]}
  {u_top_registers\.align_lost} {u_egress.egress_aligned}
}
eco_initial_places $anchors
eco_connect_clocks $leaves $anchors
eco_insert_scan $::env(START_CHAINS) $layout_dir/scan_chains.txt
eco_legalize $start_cells
if {[check_scan_chains] > 0} {
  error "eco: scan flops outside the chains"
}
estimate_parasitics -placement
report_eco_paths 1_patch_raw

# REPAIR
# The copied cells carry the sizes that synthesis chose without wires.
# Standing cells are kept as they are, so only new cells are resized and
# only new buffers are added.
eco_repair $start_cells
estimate_parasitics -placement
eco_hold_pads $start_cells $eco_hold_target
check_placement -verbose
estimate_parasitics -placement
report_eco_paths 1_patch
report_scenes 1_patch
eco_write_record $layout_dir/eco_cells.txt

# ROUTE LIST
# Every net whose pins changed loses its wires. The patched database keeps
# the signed wiring of all others, for the held route.
eco_destroy_touched_wires
global_connect
save_stage 1_patch

# GLOBAL ROUTE
# An incremental global route of the patch's nets, to judge timing before
# they are routed in detail.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
global_route -end_incremental
estimate_parasitics -global_routing
report_eco_paths 2_grt
report_scenes 2_grt
save_stage 2_grt
