source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/scenes.tcl
source $flow_dir/common/clock_tree.tcl
source $flow_dir/$level/timing.tcl
source $flow_dir/ilkn_rx_eco/eco.tcl

# STANDING PATHS
# The worst setup path at the slow corner and hold path at the fast corner
# of each mode among the paths that the patch does not touch: no new cell on
# them, and no end at a new register or a redirected pin. On the signed top
# every path is standing.
proc report_standing_paths {file} {
  set touched {}
  foreach inst $::eco_new_cells {
    dict set touched [plain_name [$inst getName]] 1
  }
  set ends {}
  foreach flop $::eco_new_flops {
    foreach pin {D SI SE} {
      dict set ends [plain_name [$flop getName]/$pin] 1
    }
  }
  foreach name [dict keys $::eco_redirected] {
    dict set ends [plain_name $name] 1
  }
  set stream [open $file w]
  foreach {scene delay} {slow_func max fast_func min slow_shift max fast_shift min} {
    set found 0
    set skipped 0
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 400 -endpoint_path_count 1 -sort_by_slack] {
      set end [get_full_name [get_property $path endpoint]]
      set own [dict exists $ends [plain_name $end]]
      if {!$own} {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {![get_property $pin is_port] && [dict exists $touched [plain_name [get_full_name [get_cells -of_objects $pin]]]]} {
            set own 1
            break
          }
        }
      }
      if {$own} {
        incr skipped
        continue
      }
      set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      puts $stream [format "%-10s %-5s %8.1f ps  %s to %s (%d patch paths ahead)" $scene $kind \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] $end $skipped]
      set found 1
      break
    }
    if {!$found} {
      error "standing paths: none among the 400 worst of $scene"
    }
  }
  close $stream
  puts "standing paths -> $file"
}

# STANDING PATHS OF ONE LAYOUT
# A layout without a record of the ECO is the signed top, where every path
# stands.
set ::clock_tree_built 1
read_db $::env(STANDING_DB)
load_top_scenes [list shift $::env(SHIFT_SDC_FILE)]
if {$::env(STANDING_RECORD) ne ""} {
  eco_read_record $::env(STANDING_RECORD)
}
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_standing_paths $::env(STANDING_REPORT)
