# ENVIRONMENT
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set layout_dir [file normalize $::env(LAYOUT_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $layout_dir/reports

set_thread_count $threads

source $flow_dir/$level/settings.tcl

# Kit-specific or tool-specific lines stay out of the flow scripts and are
# sourced here when the build names a hook folder.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      puts "hook $hook"
      uplevel #0 [list source $hook]
    }
  }
}

# LIBRARIES
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $extra_lefs {
  read_lef $lef
}

set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt $vt_flavours {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    # Some groups ship a second, later release. The first one is the set
    # that the kit's own flow reads.
    set libs [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_2*.lib*]]
    read_liberty [lindex $libs 0]
  }
}
foreach lib $extra_libs {
  read_liberty $lib
}

# CONSTRAINTS
# Every object query of the SDC is counted, so that the checks can fail on a
# constraint that names nothing. Queries with -quiet are the writer's choice
# and are not counted.
set ::unmatched_queries {}
proc read_constraints {sdc} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::flow_QUERY {*}$args]]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        lappend ::unmatched_queries "QUERY $args"
      }
      return $found
    }]
  }
  read_sdc $sdc
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  foreach miss $::unmatched_queries {
    puts "WARNING: constraint query matches nothing: $miss"
  }
}

# NAMES
# The netlist reader keeps the escapes of hierarchical names (g_lane\[0\].x),
# so names are compared without them.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# STAGES
proc load_netlist {netlist top} {
  read_verilog $netlist
  link_design $top
}

proc load_stage {name} {
  read_db $::layout_dir/$name.odb
}

proc finish_setup {} {
  read_constraints $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  run_hook setup
}

proc save_stage {name} {
  write_db $::layout_dir/$name.odb
  write_def $::layout_dir/$name.def
  puts "saved $::layout_dir/$name.odb"
}
