# UTILIZATION
# Utilization counts cells, taps and macros over the core, as the
# specification defines it. Fill and decap cells are left out.
proc report_utilization_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set tap_area [expr {$tap_area + $area}]
    } elseif {$type ne "CORE_SPACER" && ![string match DECAP* [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  puts [format "utilization: %.1f%% (cells %d, %.1f um2; taps %.1f um2; macros %.1f um2; core %.1f um2)" \
    $utilization $cells $cell_area $tap_area $macro_area $core_area]
  return $utilization
}

# SLACK BY CLOCK
# One path per endpoint, grouped by the clock that captures it. Clocks
# whose names differ only in a trailing index are also summed as one family
# (rx_clk_0 to rx_clk_5 as rx_clk).
proc report_slack_by_clock {delay} {
  set worst {}
  set total {}
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
    set slack [get_property $path slack]
    foreach key [lsort -unique [list $name [regsub {_[0-9]+$} $name {}]]] {
      dict incr ends $key
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
      if {![dict exists $total $key]} {
        dict set total $key 0.0
      }
      if {$slack < 0} {
        dict set total $key [expr {[dict get $total $key] + $slack}]
      }
    }
  }
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  foreach key [lsort [dict keys $worst]] {
    puts [format "%s %-10s WNS %8.1f ps  TNS %10.1f ps  endpoints %d" $kind $key \
      [dict get $worst $key] [dict get $total $key] [dict get $ends $key]]
  }
  return $worst
}

proc report_stage {name} {
  set report_dir $::layout_dir/reports
  estimate_parasitics -placement
  report_utilization_figures
  report_slack_by_clock max
  report_slack_by_clock min
  report_checks -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} \
    -digits 1 > $report_dir/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
  report_design_area
}
