# SCENES
# Stages after the clock tree time both modes at the slow and the fast
# corner. setup.tcl has read the slow libraries, and the others are read
# here. Each scene names its own libraries, because a cell that is found in
# two libraries of one scene takes its delays from the later one.
proc corner_libraries {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt $::vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set libs [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]]
      lappend files [lindex $libs 0]
    }
  }
  return $files
}

proc library_names {corner} {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set names {}
  foreach lib [get_libs *] {
    if {[string match *_${tag}_* [get_name $lib]]} {
      lappend names [get_name $lib]
    }
  }
  return $names
}

# Scenes are named CORNER_MODE. The main mode, func, takes the constraints
# of finish_setup, so that a query in them that matches nothing is counted.
# Other modes are given as a list of names and SDC files.
proc load_scenes {corners other_modes} {
  foreach corner [lrange $corners 1 end] {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
  set modes [concat func [dict keys $other_modes]]
  foreach mode $modes {
    set_mode $mode
  }
  foreach corner $corners {
    foreach mode $modes {
      define_scene ${corner}_$mode -mode $mode -liberty [library_names $corner]
    }
  }

  set_mode func
  finish_setup
  dict for {mode sdc} $other_modes {
    read_sdc -mode $mode $sdc
  }
  set_mode func
}

# Constraints read again once the tree is built, so that port budgets
# count from the mean clock arrival of the new tree.
proc reload_constraints {other_modes} {
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  dict for {mode sdc} $other_modes {
    read_sdc -mode $mode $sdc
  }
  set_mode func
}

proc scene_names {} {
  return [lmap scene [sta::scenes] {$scene name}]
}
