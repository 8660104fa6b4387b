set eco_swap_margin 10.0             ;# ps of setup slack that a path through the patch keeps after routing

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
