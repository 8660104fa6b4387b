# HOLD LEFTOVERS
# Hold repair can leave a few ends, and extraction can show a few more than
# it saw. Each gets one delay cell ahead of its pin where its setup slack
# has room for the cell at the slow corner, and the ends are timed again,
# up to three times.
proc pad_hold_leftovers {} {
  for {set round 0} {$round < 3} {incr round} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      set pin [get_property $path endpoint]
      if {![get_property $pin is_port] && [get_property $pin slack_max] > $::hold_pad_setup_room} {
        lappend pins $pin
      }
    }
    set pins [lsort -unique $pins]
    if {[llength $pins] == 0} {
      return
    }
    foreach pin $pins {
      insert_buffer -buffer_cell $::hold_pad_cell -load_pins [list $pin] -buffer_name hold_pad -net_name hold_pad_net
    }
    puts "hold leftovers: [llength $pins] ends padded in round $round"
  }
}

proc failing_ends {delay} {
  return [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
}

# ROUTED REPAIR
# One round of timing repair on a routed design, with the parasitics that
# the caller has read or extracted. Standing cells are locked, so that only
# new and resized cells move, and the wires of every net whose pins were
# added, moved or resized are laid again.
proc repair_routed_design {report} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  # The leftovers are padded first, while the timer still holds the
  # extracted wires, because the repairs time new and changed nets by
  # estimate and can then judge them met.
  global_route -start_incremental
  pad_hold_leftovers
  repair_timing -setup -setup_margin $::setup_margin
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_cells
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set changed 0
  foreach inst [$block getInsts] {
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr changed
      }
    }
  }
  puts "routed repair: wires of $changed nets removed"
  global_connect
  global_route -end_incremental

  set_thread_count $::route_threads
  detailed_route -output_drc $report \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
  set_thread_count $::threads
  return $changed
}

# Rounds of extraction and repair until every scene meets setup and hold,
# at most the given count. Returns the ends that still fail.
proc repair_routed_rounds {rounds report} {
  for {set round 0} {$round < $rounds} {incr round} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    set failing [expr {[failing_ends max] + [failing_ends min]}]
    puts "routed round $round: $failing failing ends"
    if {$failing == 0} {
      return 0
    }
    repair_routed_design $report
  }
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  return [expr {[failing_ends max] + [failing_ends min]}]
}

# ECO PARASITICS
# The routed wires are extracted by default. A sign-off run's parasitics
# folder can be named instead (ECO_PARASITICS), so that the round repairs
# what that run saw. They fit only the layout that the run judged, so the
# run's report must hold the checksum of the present final DEF, and the ECO
# stage that made that DEF must have changed nothing.
proc read_eco_parasitics {corners} {
  if {![info exists ::env(ECO_PARASITICS)] || $::env(ECO_PARASITICS) eq ""} {
    extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
    puts "eco parasitics: extracted"
    return
  }
  set folder [file normalize $::env(ECO_PARASITICS)]
  set report [file join [file dirname $folder] report.json]
  set def_file $::layout_dir/final.def
  if {![file exists $report] || ![file exists $def_file]} {
    error "eco parasitics: $report or $def_file is missing"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  set suffix [file tail [file dirname $::layout_dir]]/[file tail $::layout_dir]/[file tail $def_file]
  if {![regexp "\"\[^\"\]*[string map {. \\.} $suffix]\": *\"(\[0-9a-f\]+)\"" $text -> recorded]
      || $recorded ne [lindex [exec sha256sum $def_file] 0]} {
    error "eco parasitics: the run in $folder did not judge $def_file"
  }
  set changes $::layout_dir/reports/6_eco_changes.txt
  if {![file exists $changes] || [file size $changes] > 0} {
    error "eco parasitics: the judged layout holds changes of an earlier ECO round ($changes)"
  }
  foreach corner $corners {
    set file $folder/[dict get {slow SS typical TT fast FF} $corner].spef
    if {![file exists $file]} {
      error "eco parasitics: $file is missing"
    }
    foreach scene [scene_names] {
      if {[string match ${corner}_* $scene]} {
        read_spef -corner $scene $file
      }
    }
    puts "eco parasitics: $corner from $file"
  }
}

# Ends that miss the given margins, in every scene.
proc ends_within {delay margin} {
  return [llength [find_timing_paths -path_delay $delay -slack_max $margin -group_path_count 1000 -endpoint_path_count 1]]
}

# Cells that the round added, removed or resized, one line each.
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc write_cell_changes {before after file} {
  set stream [open $file w]
  set count 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      puts $stream "added $name $master"
      incr count
    } elseif {[dict get $before $name] ne $master} {
      puts $stream "resized $name [dict get $before $name] $master"
      incr count
    }
  }
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      puts $stream "removed $name $master"
      incr count
    }
  }
  close $stream
  return $count
}
