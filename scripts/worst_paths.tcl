# Worst setup paths of every clock on a routed top, at SS with the
# extracted wires: make worst-paths.
source [file join [file dirname [info script]] .. flow common setup.tcl]
source $flow_dir/common/reports.tcl
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/$level/timing.tcl

set ::clock_tree_built 1
load_stage $::env(STAGE)
load_top_scenes [list shift $::env(SHIFT_SDC_FILE)]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

set count $::env(PATHS)
foreach {scene clocks} [list slow_func [lsearch -all -inline -not [lmap clock [all_clocks] {get_name $clock}] scan_clk] \
    slow_shift {scan_clk}] {
  foreach clock $clocks {
    # A clock that captures nothing in this mode has no paths to list.
    if {[catch {find_timing_paths -scenes $scene -path_delay max -to [get_clocks $clock] \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack} paths] || [llength $paths] == 0} {
      puts "CLOCK $scene $clock: no setup path ends on it"
      continue
    }
    puts "CLOCK $scene $clock"
    foreach path $paths {
      report_checks -scenes $scene -path_delay max -through [get_property $path endpoint] \
        -to [get_clocks $clock] -fields {fanout cap slew} -digits 1
    }
  }
}
