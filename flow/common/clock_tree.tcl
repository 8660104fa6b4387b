# SLACK BY SCENE
# As report_slack_by_clock, for one scene and with the clock families
# summed the same way.
proc report_slack_in_scene {scene delay} {
  set worst {}
  set total {}
  set ends {}
  foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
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
    puts [format "%-11s %s %-10s WNS %8.1f ps  TNS %10.1f ps  endpoints %d" $scene $kind $key \
      [dict get $worst $key] [dict get $total $key] [dict get $ends $key]]
  }
  return $worst
}

proc report_scenes {name} {
  set report_dir $::layout_dir/reports
  foreach scene [scene_names] {
    report_slack_in_scene $scene max
    report_slack_in_scene $scene min
    report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {slew cap input_pins fanout} \
      -digits 1 > $report_dir/${name}_${scene}_setup.rpt
    report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 1 \
      > $report_dir/${name}_${scene}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${name}_electrical.rpt
  report_utilization_figures
}

# CLOCK TREES
# Insertion is the clock arrival at register clock pins, midway between
# early and late, counted from the clock edge at the port. Skew is the
# spread of that arrival over the registers of one clock.
proc clock_pin_arrival {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {pins clock scene} {
  set times {}
  foreach pin $pins {
    set time [clock_pin_arrival $pin $clock $scene]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [expr {[tcl::mathop::+ 0.0 {*}$times] / max(1, [llength $times])}]
}

# PORT REGISTERS
# Clock pins of the registers that a port reaches or that drive it
# through logic alone: the registers that port budgets count from.
proc port_register_pins {ports} {
  set pins {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  set ends {}
  if {[llength $inputs] > 0} {
    lappend ends {*}[get_fanout -from $inputs -endpoints_only]
  }
  if {[llength $outputs] > 0} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only]
  }
  foreach pin $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      lappend pins $clock_pin
    }
  }
  return [lsort -unique $pins]
}

proc lane_port_names {lane} {
  set names [list [format {serdes_lock[%d]} $lane] [format {serdes_relock[%d]} $lane]]
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend names [format {serdes_data[%d]} [expr {32 * $lane + $bit}]]
  }
  return $names
}

proc report_clock_trees {name} {
  set output [open $::layout_dir/reports/${name}_clocks.rpt w]
  foreach scene [scene_names] {
    set_mode [lindex [split $scene _] end]
    foreach clock [get_clocks -quiet *] {
      set clock_name [get_full_name $clock]
      set times {}
      foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        set time [clock_pin_arrival $pin $clock_name $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {[llength $times] == 0} {
        continue
      }
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set line [format "%-11s %-10s registers %5d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
        $scene $clock_name [llength $times] $low $high [expr {$high - $low}]]
      puts $line
      puts $output $line
    }
  }

  # SerDes registers of each lane
  set_mode func
  foreach scene [scene_names] {
    if {![string match *_func $scene]} {
      continue
    }
    for {set lane 0} {$lane < $::lanes} {incr lane} {
      set clock_name rx_clk_$lane
      if {[llength [get_clocks -quiet $clock_name]] == 0} {
        continue
      }
      set times {}
      foreach pin [port_register_pins [get_ports [lane_port_names $lane]]] {
        set time [clock_pin_arrival $pin $clock_name $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      if {[llength $times] > 0} {
        set line [format "%-11s %-10s port registers %3d  arrival %6.1f to %6.1f ps" $scene $clock_name \
          [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
        puts $line
        puts $output $line
      }
    }
  }
  close $output
  set_mode func
}
