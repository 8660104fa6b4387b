# Placement gate of the CI flow. Sourced at the end of the global placement
# stage; the session exits with 1 when any check fails.
set failures {}

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set unconstrained 0
foreach line [split $setup_report \n] {
  if {[regexp {(\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  }
}
if {$unconstrained > 0} {
  puts $setup_report
  lappend failures "$unconstrained unconstrained endpoints"
}

# CONSTRAINTS THAT MATCH NOTHING
if {[llength $::unmatched_queries] > 0} {
  lappend failures "[llength $::unmatched_queries] constraint queries match nothing"
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  } elseif {$grid > 1 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  } elseif {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$iterm getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "$open_supplies supply pins unconnected"
}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "supply net [$net getName]: $message"
    }
  }
}

# VERDICT
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  exit 1
}
puts "checks passed: constraints, macros and supplies"
