# SCENES
# As the partition's scenes, with the macros added to each corner. The SRAM
# has one view, which serves both corners, and each partition corner has a
# timing model of its own.
proc load_top_scenes {other_modes} {
  set group_libs [dict create slow $::env(GROUP_LIB) fast $::env(GROUP_LIB_FF)]
  set macro_libs [dict create]
  foreach corner $::timing_corners {
    set before [lmap lib [get_libs *] {get_name $lib}]
    if {$corner ne [lindex $::timing_corners 0]} {
      foreach file [corner_libraries $corner] {
        read_liberty $file
      }
      read_liberty [dict get $group_libs $corner]
    }
    set names [library_names $corner]
    foreach lib [get_libs *] {
      set name [get_name $lib]
      if {![string match asap7sc7p5t_* $name] && ($name eq $::sram_master
          || [string match $::group_master* $name] && ($corner eq [lindex $::timing_corners 0]
          || $name ni $before))} {
        lappend names $name
      }
    }
    dict set macro_libs $corner $names
  }

  set modes [concat func [dict keys $other_modes]]
  foreach mode $modes {
    set_mode $mode
  }
  foreach corner $::timing_corners {
    foreach mode $modes {
      define_scene ${corner}_$mode -mode $mode -liberty [dict get $macro_libs $corner]
    }
  }
  set_mode func
  finish_setup
  dict for {mode sdc} $other_modes {
    read_sdc -mode $mode $sdc
  }
  set_mode func
}

# PARTITION CLOCK LATENCY
# The partitions' timing models carry the latency of their core tree as
# clock tree path arcs on core_clk. The latency at a given clock slew is
# the mean of the earliest and the latest rising arc, read from the model.
# The trunk gives the partition pins about partition_pin_slew.
proc liberty_pin_table {file pin type} {
  set input [open $file]
  set text [read $input]
  close $input
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $file"
  }
  set at [string first "timing_type : $type;" $text $start]
  set at [string first "cell_rise(" $text $at]
  set template [string range $text [expr {$at + 10}] [expr {[string first ")" $text $at] - 1}]]
  set values [quoted_list $text [string first "values(" $text $at]]
  set index [quoted_list $text [string first "index_1(" $text [string first "lu_table_template($template)" $text]]]
  return [list $index $values]
}

# The comma-separated numbers of the first quoted string from a position.
proc quoted_list {text at} {
  set open [string first "\"" $text $at]
  set close [string first "\"" $text [expr {$open + 1}]]
  return [split [string range $text [expr {$open + 1}] [expr {$close - 1}]] ,]
}

proc table_value {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]]} {
      break
    }
  }
  set i [expr {min($i, $last - 1)}]
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * (min(max($x, $x0), $x1) - $x0) / ($x1 - $x0)}]
}

proc group_clock_latency {corner slew} {
  set file [dict get [dict create slow $::env(GROUP_LIB) fast $::env(GROUP_LIB_FF)] $corner]
  set early [table_value [liberty_pin_table $file $::core_clock_port min_clock_tree_path] $slew]
  set late [table_value [liberty_pin_table $file $::core_clock_port max_clock_tree_path] $slew]
  return [expr {($early + $late) / 2}]
}

# FAILING ENDS
# Ends that fail in some scene. The partitions' scan inputs are left out:
# their timing models capture some of them on a lane clock, which no top
# repair can meet, and the partition times those paths itself.
proc top_failing_ends {} {
  set count 0
  foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port] && [string match */scan_in* [get_full_name $pin]]
          && [get_property [get_cells -of_objects $pin] ref_name] eq $::group_master} {
        continue
      }
      incr count
    }
  }
  return $count
}

# REGISTERS BY NAME
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# CLOCK REPORT
# Insertion at the top's registers and SRAM clock pins, the partitions'
# pins with and without the latency of their own tree, and the spread of
# the decision loop's registers, per scene.
proc spread_line {scene label times} {
  if {[llength $times] == 0} {
    return [format "%-11s %-34s none" $scene $label]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  return [format "%-11s %-34s %5d  %6.1f to %6.1f ps  mean %6.1f  spread %5.1f ps" $scene $label \
    [llength $times] $low $high [expr {$sum / [llength $times]}] [expr {$high - $low}]]
}

proc report_top_clocks {name} {
  set output [open $::layout_dir/reports/${name}_clocks.rpt w]
  set block [ord::get_db_block]
  set decision_pins {}
  set sram_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::sram_master} {
      foreach pin {wclk rclk} {
        lappend sram_pins [get_full_name [get_pins [$inst getName]/$pin]]
      }
    } elseif {[regexp $::decision_loop_registers [plain_name [$inst getName]]]
              && [[$inst getMaster] isSequential]} {
      lappend decision_pins [get_full_name [get_pins [$inst getName]/CLK]]
    }
  }
  foreach scene [scene_names] {
    lassign [split $scene _] corner mode
    set_mode $mode
    foreach clock [get_clocks -quiet *] {
      set clock_name [get_full_name $clock]
      set times {}
      foreach pin [all_registers -clock $clock_name -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in [list $::group_master $::sram_master]} {
          continue
        }
        set time [clock_pin_arrival $pin $clock_name $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
      set lines [list [spread_line $scene "$clock_name registers" $times]]
      if {$clock_name in {core_clk scan_clk}} {
        set times {}
        foreach pin $sram_pins {
          set time [clock_pin_arrival $pin $clock_name $scene]
          if {$time ne ""} {
            lappend times $time
          }
        }
        lappend lines [spread_line $scene "$clock_name SRAM clock pins" $times]
        set pins {}
        set flops {}
        foreach inst [get_cells u_group_*] {
          set pin [get_full_name $inst]/$::core_clock_port
          set time [clock_pin_arrival $pin $clock_name $scene]
          if {$time ne ""} {
            lappend pins $time
            lappend flops [expr {$time + [group_clock_latency $corner $::partition_pin_slew]}]
          }
        }
        lappend lines [spread_line $scene "$clock_name partition pins" $pins]
        lappend lines [spread_line $scene "$clock_name partition registers" $flops]
        set times {}
        foreach pin $decision_pins {
          set time [clock_pin_arrival $pin $clock_name $scene]
          if {$time ne ""} {
            lappend times $time
          }
        }
        lappend lines [spread_line $scene "$clock_name decision loop" $times]
      }
      foreach line $lines {
        puts $line
        puts $output $line
      }
    }
  }
  close $output
  set_mode func
}
