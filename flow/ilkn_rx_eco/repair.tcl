set eco_swap_margin 10.0             ;# ps of setup slack that a path through the patch keeps after routing
set eco_slew_limit 320.0             ;# ps, the slew limit that sign-off applies
set eco_slew_target 290.0            ;# ps: drivers of patch nets over this get the faster flavour

# THRESHOLD SWAP
# Where a path through the patch misses the margin on extracted wires, its
# RVT gates, standing ones too, become the LVT cell of the same size. The
# two flavours share their footprint and pins, so no cell moves and no wire
# changes. Flops and clock cells are left as they are.
proc eco_vt_swap {margin rounds} {
  set db [ord::get_db]
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set cells {}
    foreach group [list [list -to [eco_end_pins]] [list -from [eco_start_pins]]] {
      foreach path [find_timing_paths -path_delay max {*}$group -slack_max $margin -group_path_count 200 -endpoint_path_count 4] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin is_port]} {
            continue
          }
          set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
          if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
            continue
          }
          dict set cells [$inst getName] $inst
        }
      }
    }
    set count 0
    dict for {name inst} $cells {
      set master [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $master]} {
        continue
      }
      set faster [$db findMaster [string range $master 0 end-1]L]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      incr count
    }
    puts "eco: threshold swap round $round, [dict size $cells] cells on paths under $margin ps, $count swapped"
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

proc eco_failing_ends {delay} {
  set ends {}
  foreach group [list [list -to [eco_end_pins]] [list -from [eco_start_pins]]] {
    foreach path [find_timing_paths -path_delay $delay {*}$group -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  return [lsort -unique $ends]
}

# SLEW SWAP
# A net whose slew on extracted wires is over the target, a little under
# the limit, gets the LVT cell of the same size as its driver, standing
# gates too, which drives harder and moves no wire. Flops are left as they
# are. The target is set on the design for the report alone.
proc eco_slew_swap {target limit} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set_max_transition $target [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition $limit [current_design]
  set swapped 0
  foreach line [split $text \n] {
    if {[llength $line] < 4 || ![string is double -strict [lindex $line 1]]} {
      continue
    }
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_R $master]} {
      continue
    }
    set faster [$db findMaster [string range $master 0 end-1]L]
    if {$faster ne "NULL"} {
      $inst swapMaster $faster
      puts "eco: slew swap of [$inst getName] ($master) for [lindex $line 0] at [lindex $line 2] ps"
      incr swapped
    }
  }
  return $swapped
}
